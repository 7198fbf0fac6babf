#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [CHAIN_LIST]"
  exit 2
fi
netlist=$1
chain_list=${2:-$(dirname "$netlist")/global_place_chains.tsv}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
for file in "$netlist" "$chain_list"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, $file not found"
    exit 1
  fi
done
mkdir -p "$work/cells"

# The kit models the RVT cells only. The LVT and SLVT cells behave the same, so run-time copies under their
# names are made outside the repository. The last file holds the empty tap, filler and decap cells.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for file in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
    asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
  models="$models $cells/$file.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/$file.v" > "$work/cells/${file}_$vt.v"
    models="$models $work/cells/${file}_$vt.v"
  done
done
models="$models $(ls sim/*.sv)"

# Length and polarity of each chain from the list that the stitching wrote. Every stage has only QN, so a
# chain with an odd number of stages inverts.
plusargs=$(awk -F '\t' 'NR > 1 { length_of[$1]++ }
  END {
    for (chain in length_of) {
      printf "+chain_length_%d=%d +chain_inverted_%d=%d ", chain, length_of[chain], chain, length_of[chain] % 2
    }
  }' "$chain_list")

# every scan flop of the netlist on a chain, but the free spare flops, which stay out of the chains (a spare
# flop that a metal-only patch takes is stitched in and listed)
listed=$(awk 'NR > 1' "$chain_list" | wc -l)
flops=$(grep -c '^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* ' "$netlist" || true)
spares=$(grep -c '^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* spare_' "$netlist" || true)
spares_listed=$(awk -F '\t' 'NR > 1 && $3 ~ /^spare_/' "$chain_list" | wc -l)
spares=$((spares - spares_listed))
flops=$((flops - spares))
echo "scan_shift: $netlist, $flops scan flops and $spares spare flops, $listed on the chains of $chain_list"
if [ "$listed" -ne "$flops" ]; then
  echo "scan_shift: FAIL, the chain list and the netlist disagree"
  exit 1
fi

# four-state run without the cells' timing, with the simulator command that tools/tools.mk names
simulate_netlist=${SIMULATE_NETLIST:-$(sed -n 's/^SIMULATE_NETLIST *= *//p' tools/tools.mk)}
if [ -z "$simulate_netlist" ]; then
  echo "scan_shift: FAIL, no SIMULATE_NETLIST in tools/tools.mk"
  exit 1
fi
log=$work/scan_shift.log
if $simulate_netlist scan_shift_tb $models "$netlist" tb/scan_shift_tb.sv $plusargs > "$log" 2>&1 \
    && grep -q "SCAN SHIFT PASS" "$log"; then
  grep "^scan_shift:\|SCAN SHIFT PASS" "$log"
  exit 0
fi
tail -40 "$log"
echo "scan_shift: FAIL, log in $log"
exit 1
