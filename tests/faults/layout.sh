#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

# the layout tool's command line, as tools/tools.mk gives it to make
layout=$(make -s --no-print-directory --eval 'layout-command: ; @echo $(LAYOUT)' layout-command)
exec $layout "$@"
