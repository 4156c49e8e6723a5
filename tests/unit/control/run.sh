#!/bin/sh
# Unit benches of the register block, the start and busy crossing, the input writer and the grouped store
set -e
cd "$(dirname "$0")/../../.."
out=build/control/unit
mkdir -p "$out"
status=0

verdict() {
    grep -q "^PASS" "$1" && ! grep -q "^FAIL" "$1"
}

iverilog -g2012 -o "$out/control_tb.vvp" tests/unit/control/control_tb.v \
    rtl/smi_regs.v rtl/smi_core_ctrl.v rtl/sync_2ff.v rtl/reset_sync.v
vvp -n "$out/control_tb.vvp" > "$out/control_tb.log"
verdict "$out/control_tb.log" || status=1
grep -E "^(PASS|FAIL)" "$out/control_tb.log"

iverilog -g2012 -o "$out/writer_tb.vvp" tests/unit/control/writer_tb.v \
    rtl/smi_input_writer.v rtl/smi_group_store.v rtl/sram_256x128.v rtl/clock_gate.v \
    rtl/reset_sync.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
for seed in 1 2 3 4; do
    vvp -n "$out/writer_tb.vvp" +seed=$seed > "$out/writer_tb_$seed.log"
    verdict "$out/writer_tb_$seed.log" || status=1
    grep -E "^(PASS|FAIL)" "$out/writer_tb_$seed.log" | sed "s/^/seed $seed: /"
done

exit $status
