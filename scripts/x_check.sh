#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# design files from the arguments, else from design.json
if [ $# -gt 0 ]; then
  design_files="$*"
else
  design_files=$(python3 -c 'import json, os; print(" ".join(os.path.expandvars(f) for f in json.load(open("design.json"))["files"]))')
fi

# kit cells that the RTL instantiates, and the macro models
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for model in $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(ls sim/*.v sim/*.sv 2>/dev/null || true); do
  case " $design_files " in
    *" $model "*) ;;
    *) models="$models $model" ;;
  esac
done

# four-state run, with the simulator command that tools/tools.mk names
simulate_top=${SIMULATE_TOP:-$(sed -n 's/^SIMULATE_TOP *= *//p' tools/tools.mk)}
if [ -z "$simulate_top" ]; then
  echo "x_check: FAIL, no SIMULATE_TOP in tools/tools.mk"
  exit 1
fi
log=build/x_check/x_check.log
mkdir -p build/x_check
if $simulate_top x_check_tb $models $design_files tb/x_check_tb.sv > "$log" 2>&1 && grep -q "X CHECK PASS" "$log"; then
  grep "X CHECK PASS" "$log"
  exit 0
fi
cat "$log"
echo "x_check: FAIL, log in $log"
exit 1
