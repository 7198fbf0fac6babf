#!/bin/sh
# each sample netlist, with the LEF of its memories or -, and the exit status and verdict that the
# register check must give it
set -u
cd "$(dirname "$0")"

status=0
while read -r sample lef expected verdict; do
    if [ "$lef" = "-" ]; then
        output=$(python3 ../../scripts/check_irq_register.py --clock lite_clk "$sample" 2>&1)
    else
        output=$(python3 ../../scripts/check_irq_register.py --clock lite_clk --lef "$lef" "$sample" 2>&1)
    fi
    result=$?
    printf '%s\n' "$output" | sed "s|^|$sample: |"
    if [ "$result" -ne "$expected" ] || ! printf '%s\n' "$output" | grep -q "^irq register: $verdict"; then
        echo "$sample: exit status $result, expected $expected with 'irq register: $verdict'"
        status=1
    fi
done <<'LIST'
buffer_from_flop.v - 0 pass
two_buffers.v - 0 pass
hold_buffer.v - 0 pass
gate_in_chain.v - 1 FAIL
buffer_loop.v - 1 FAIL
core_clock.v - 1 FAIL
positional_pins.v - 2 can't check
gate_to_memory.v sample_ram.lef 1 FAIL
gate_to_memory.v - 2 can't check
LIST

if [ "$status" -eq 0 ]; then
    echo "irq register samples: pass"
else
    echo "irq register samples: FAIL"
fi
exit "$status"
