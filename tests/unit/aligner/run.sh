#!/bin/sh
# Arithmetic block and aligner unit benches (Icarus)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/aligner
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/aligner/unit}
seed=${SEED:-1}

mkdir -p "$build"
cd "$build" || exit 1

if ! python3 "$here/gen_vectors.py" . "$seed"; then
    echo "FAIL vector generation"
    exit 1
fi

# The aligner's clock gate wraps a kit cell, so the bench uses a plain latch
# and AND in its place.
cat > clock_gate_model.v <<'MODEL'
module clock_gate (
    input  clk,
    input  en,
    input  scan_en,
    output gclk
);
    reg enable_latched;
    always @(clk or en or scan_en)
        if (!clk)
            enable_latched = en | scan_en;
    assign gclk = clk & enable_latched;
endmodule
MODEL

failed=0

run_bench() {
    name=$1
    shift
    if ! iverilog -g2005 -I . -o "$name.vvp" "$here/tb_$name.v" "$@" > "$name.compile.log" 2>&1; then
        echo "FAIL $name: compile error, see $build/$name.compile.log"
        failed=$((failed + 1))
        return
    fi
    vvp -n "$name.vvp" > "$name.log" 2>&1
    result=$(grep '^RESULT' "$name.log")
    echo "${result:-FAIL $name: no result line, see $build/$name.log}"
    case "$result" in
        *" errors 0") ;;
        *) failed=$((failed + 1)) ;;
    esac
}

run_bench smi_aligner_normalize "$rtl/smi_aligner_normalize.v"
run_bench smi_aligner_cmul "$rtl/smi_aligner_cmul.v"
run_bench smi_aligner_rsqrt "$rtl/smi_aligner_rsqrt.v" "$rtl/smi_rsqrt_table.v"
run_bench smi_aligner "$rtl/smi_aligner.v" "$rtl/smi_aligner_cmul.v" "$rtl/smi_aligner_normalize.v" \
    "$rtl/smi_aligner_rsqrt.v" "$rtl/smi_rsqrt_table.v" clock_gate_model.v

if [ "$failed" -ne 0 ]; then
    echo "aligner unit benches: $failed failed"
    exit 1
fi
echo "aligner unit benches: all passed"
