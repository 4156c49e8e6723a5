#!/bin/sh
# Four-state simulation of the top after reset. Extra arguments go to vvp, for example +skip_reset.
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/control/xcheck}
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck_tb.vvp" tests/xcheck/xcheck_tb.v rtl/*.v \
    tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v || exit 1
vvp -n "$out/xcheck_tb.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" || exit 1
