#!/bin/sh
set -e
reference=$1
top=$2
output=$3
shift 3

libraries=""
for library in "$@"; do
    libraries="$libraries read_liberty -lib $library;"
done

# An x of the reference is tied to 0, because a gate netlist may not carry one.
yosys -q -p "$libraries read_verilog -icells $reference; hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $output"
cp $reference.boxes $output.boxes
