#!/bin/sh
# the patch window lists on a routed DEF and its base, with two lists that must fail
# usage: tests/patch_windows/run.sh PATCHED.def BASE.def OUT_FOLDER...
set -u
cd "$(dirname "$0")/../.."
if [ $# -lt 3 ]; then
    echo "usage: $0 PATCHED.def BASE.def OUT_FOLDER..."
    exit 2
fi
patched=$1
base=$2
shift 2

status=0
expect() {
    expected=$1
    says=$2
    shift 2
    output=$(python3 scripts/patch_windows.py "$@" 2>&1)
    result=$?
    printf '%s\n' "$output"
    if [ "$result" -ne "$expected" ] || ! printf '%s\n' "$output" | grep -q "$says"; then
        echo "exit status $result, expected $expected with '$says'"
        status=1
    fi
}

expect 0 "patch windows run" --def "$patched" --nets tests/patch_windows/register_bank_nets.txt "$@"
expect 0 "patch windows run" --def "$patched" --base "$base" --nets tests/patch_windows/eco_nets.txt "$@"
expect 1 "no net irq_status_missing" --def "$patched" --nets tests/patch_windows/missing_net.txt "$@"
expect 1 "net _013474_ has no routing" --def "$patched" --nets tests/patch_windows/unrouted_net.txt "$@"

if [ "$status" -eq 0 ]; then
    echo "patch windows lists: pass"
else
    echo "patch windows lists: FAIL"
fi
exit "$status"
