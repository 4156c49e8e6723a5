#!/bin/sh
# Scalar unit bench. Usage: run.sh [seed ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/scalar
mkdir -p "$out"

# The kit clock gate's model is a latch by design.
printf '`verilator_config\nlint_off -rule LATCH -file "*/tb/models/*"\n' > "$out/lint.vlt"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -I"$root/rtl" -I"$root/tb/models" \
    "$out/lint.vlt" "$root/rtl/smi_scalar_unit.v"

iverilog -g2005 -Wall -Wno-timescale -s tb_smi_scalar_unit -o "$out/tb_smi_scalar_unit.vvp" \
    "$root/tests/unit/scalar/tb_smi_scalar_unit.v" \
    "$root/rtl/smi_scalar_unit.v" \
    "$root/rtl/smi_scalar_sum4.v" \
    "$root/rtl/smi_scalar_mult.v" \
    "$root/rtl/smi_scalar_round.v" \
    "$root/rtl/smi_scalar_shape.v" \
    "$root/rtl/smi_scalar_normalize.v" \
    "$root/rtl/smi_scalar_rsqrt.v" \
    "$root/rtl/smi_rsqrt_table.v" \
    "$root/rtl/clock_gate.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.v"

status=0
for seed in ${*:-1 2 3}; do
    mkdir -p "$out/seed$seed"
    python3 "$root/tests/unit/scalar/gen_scalar_vectors.py" --seed "$seed" --out "$out/seed$seed"
    (cd "$out/seed$seed" && vvp -n ../tb_smi_scalar_unit.vvp) | tee "$out/seed$seed/bench.log"
    grep -q "^PASS" "$out/seed$seed/bench.log" || status=1
done
exit $status
