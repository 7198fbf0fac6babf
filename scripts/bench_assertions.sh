#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# every testbench run of design.json in the four-state simulator, with the design's assertions checked
simulate_top=$(sed -n 's/^SIMULATE_TOP *= *//p' tools/tools.mk)
if [ -z "$simulate_top" ]; then
  echo "bench_assertions: FAIL, no SIMULATE_TOP in tools/tools.mk"
  exit 1
fi
files=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + ["tb/clock_gate_probe.sv"] + d["bench"]["files"]))')

# The clock gate probe is bound into every clock gate cell and the bench is built with its gated clock
# check, so each run also checks when every gated clock runs. The sign-off bench leaves both out because
# it must not reach inside the design. The probe's own check of the memory and register bank gates prints
# its summary after the bench's verdict.
probe=+define+CLOCK_GATE_PROBE

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p build/bench_assertions
failed=0
passed=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/bench_assertions/runs.txt
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=build/bench_assertions/$name.log
  if $simulate_top zstd_decoder_tb --timescale 1ns/1ps $probe $models $files $run +period_ns=1.25 > "$log" 2>&1 \
      && [ "$(grep -v -e '^- ' -e '^$' -e '^new clock gates: ' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$log" \
      && grep -q "^gated clocks: 9 cells" "$log" \
      && grep -q "^new clock gates: 34 checked" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $run (log $log)"
    grep -e "gated clock edge: " "$log" | head -6 | sed 's/^/  /'
    grep -e "^new clock gates: " -e "gated clock check: " "$log" | head -6 | sed 's/^/  /'
  fi
done < build/bench_assertions/runs.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
