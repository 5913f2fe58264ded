#!/usr/bin/env bash
set -u

if [ $# -lt 4 ] || { [ "$1" != rtl ] && [ "$1" != netlist ]; }; then
    echo "usage: $0 rtl|netlist TOP LOG FILE... [+PLUSARG...]" >&2
    exit 2
fi
kind=$1
top=$2
log=$3
shift 3
work=$(dirname "$log")
mkdir -p "$work"
files=()
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) files+=("$argument") ;;
    esac
done

for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing" | tee "$log"
        exit 2
    fi
done

# CELL MODELS
# The kit models its cells in RVT only, so each is copied under its LVT and SLVT names as well.
# Cells that the project models itself are left out of the copies. Register and latch outputs
# get a delay of 10 ps. Without one, a flop behind a clock gate or clock buffer can take the
# value that a flop on the ungated clock has launched on the same edge.
if [ "$kind" = netlist ]; then
    stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    own=$(sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' "${files[@]}" | sort -u | tr '\n' ' ')
    mkdir -p "$work/cells"
    for vt in R L SL; do
        for model in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v; do
            copy=$work/cells/$(basename "$model" .v)_$vt.v
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
                -e 's/^\(\s*\)buf\s*(\s*\(Q\|QN\)\s*,/\1buf #(0.01) (\2,/' "$model" |
                awk -v own="$own" '
                    BEGIN { split(own, names, " "); for (i in names) skip[names[i]] = 1 }
                    /^module / { name = $2; sub(/[ (;].*/, "", name); dropping = (name in skip) }
                    !dropping { print }
                    /^endmodule/ { dropping = 0 }' > "$copy"
            files=("$copy" "${files[@]}")
        done
    done
fi

# RUN
"${SIM_TOOL:-poppy}" sim --top "$top" -nospecify --timescale 1ns/1ps --threads 2 --seed 1 "${files[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|BENCH|cycle|chain)' "$log"
if [ $status -ne 0 ]; then
    grep -iE 'error|fatal' "$log" | head -5
    echo "FAIL: the simulator ended with status $status, see $log"
    exit 1
fi
if ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL: the bench printed no BENCH PASS"
    exit 1
fi
