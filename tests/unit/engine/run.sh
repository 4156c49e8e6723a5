#!/bin/sh
# Tone engine unit bench. Usage: tests/unit/engine/run.sh [extra Verilog files]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/engine
mkdir -p "$build"

python3 "$root/tests/unit/engine/gen_engine_cases.py" --out "$build/cases" \
    "$root/tests/cases/workload" "$root/tests/cases/dims_8x1_g16" "$root/tests/cases/dims_4x3" \
    "$root/tests/cases/dims_1x4" "$root/tests/cases/dims_8x4_g16" "$root/tests/cases/last1" \
    "$root/tests/cases/last63" "$root/tests/cases/small_3x2" "$root/tests/cases/single" \
    "$root/tests/cases/edge_values" "$root/tests/cases/backpressure"

# Modules not named on the command line come from rtl/ and the cell models.
iverilog -g2005 -Wall -Wno-timescale -o "$build/tb_smi_tone_engine" -s tb_smi_tone_engine \
    "$root/tests/unit/engine/tb_smi_tone_engine.v" "$@" -y "$root/rtl" -y "$root/tb/models"

log=$build/results.log
: > "$log"
passed=0
failed=0

simulate() {
    name=$1
    shift
    if (cd "$build/cases/$name" && vvp -n "$build/tb_smi_tone_engine" "$@") > "$build/last.log" 2>&1 &&
        grep -q '^PASS' "$build/last.log"; then
        passed=$((passed + 1))
        status=pass
    else
        failed=$((failed + 1))
        status=FAIL
        grep '^FAIL' "$build/last.log" | head -5 >> "$log"
    fi
    figure=$(grep '^FIGURE' "$build/last.log" || true)
    echo "$status $name $* $figure" | tee -a "$log"
}

# ready held high, then random ready with long drops
for name in workload dims_8x1_g16 dims_4x3 dims_1x4 dims_8x4_g16 last1 last63 small_3x2 single edge_values; do
    simulate $name +ready=100 +grant=70 +seed=1
    simulate $name +ready=70 +grant=50 +seed=2
done

# heavy backpressure, and an aligner slower than the lanes
simulate backpressure +ready=30 +grant=70 +seed=3
simulate backpressure +ready=85 +grant=20 +seed=4
simulate workload +ready=90 +grant=70 +ramp=22 +seed=5
simulate dims_8x4_g16 +ready=60 +grant=70 +ramp=90 +seed=6
simulate last1 +ready=50 +grant=30 +ramp=40 +seed=7

# core reset in mid-report, with ready low at times, then two clean reports
simulate workload +ready=60 +grant=70 +abort=700 +seed=8
simulate dims_4x3 +ready=80 +grant=70 +abort=333 +seed=9

echo "engine bench: $passed passed, $failed failed" | tee -a "$log"
[ "$failed" -eq 0 ]
