#!/bin/sh
# Lockstep runs of the top bench on the RTL against a copy with one surviving mutant
set -e
cd "$(dirname "$0")/../.."
out=build/mutants
mkdir -p "$out"
jobs=${JOBS:-3}
status=0

python3 tests/mutants/make_copies.py rtl "$out/copies"

# mutant 27 over every root that the squarer can get
mkdir -p "$out/square"
iverilog -g2012 -o "$out/square/square.vvp" tests/mutants/square_tb.v rtl/smi_scalar_mult.v \
    "$out/copies/mut/smi_scalar_mult.v"
vvp -n "$out/square/square.vvp" +mutant=27 > "$out/square/square.log"
grep -E "^(square|PASS|FAIL)" "$out/square/square.log"
grep -q "^PASS" "$out/square/square.log" || status=1

# X assignments, such as the macro model's output while it is idle, become 0 in both copies,
# so that outputs that nothing drives compare equal.
if [ ! -x "$out/obj/bench" ] || [ -n "$(find tests/mutants tb rtl -newer "$out/obj/bench" -name '*.*v' | head -1)" ]; then
    rm -rf "$out/obj"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign 0 \
        --output-split 20000 --output-split-cfuncs 1000 \
        --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module alassio_smi_tb -o bench \
        tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
        "$out"/copies/ref/*.v "$out"/copies/mut/*.v tests/mutants/lockstep.v tb/alassio_smi_tb.sv \
        > "$out/build.log" 2>&1
    make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1
fi

# The runs of design.json, all from a start of zeros, because the two copies would otherwise
# start from different random values.
runs=$(python3 -c 'import json; print("\n".join("|".join(a for a in p.split() if not a.startswith("+verilator")) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

for mutant in ${MUTANTS:-0 27 28 96 97 101 105}; do
    for run in $runs; do
        name=$(echo "$run" | tr '|' ',' | tr -d '+')
        log="$out/m$mutant.$name.log"
        "$out/obj/bench" $(echo "$run" | tr '|' ' ') +mutant=$mutant +period_ns=0.941 > "$log" 2>&1 || true
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
        lockstep=$(grep -E "^LOCKSTEP [0-9]+ differences" "$log" | tail -1)
        echo "mutant $mutant $name: ${verdict:-no verdict}; ${lockstep:-no comparison}"
        if [ "$mutant" = 0 ] && ! echo "$lockstep $verdict" | grep -q "^LOCKSTEP 0 differences.*BENCH PASS"; then
            status=1
        fi
    done
done
exit $status
