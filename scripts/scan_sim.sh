#!/bin/sh
# Scan shift simulation of a netlist through all 16 chains (Verilator)
set -e
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/scan_chains.txt}
work=${3:-$(dirname "$netlist")/scan_sim}
mkdir -p "$work"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gates come from their Liberty functions. Flops get our own models with a
# small output delay, and the clock gate and macro the bench's models.
libs=""
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz)"
    done
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/gates.v"

: > "$work/flops.v"
for vt in L SL; do
    for size in 1 2 3 4; do
        echo "module SDFHx${size}_ASAP7_75t_$vt (output QN, input D, SE, SI, CLK); SDFH_model m (QN, D, SE, SI, CLK); endmodule" >> "$work/flops.v"
    done
    for size in 1 2 3; do
        echo "module DFFHQNx${size}_ASAP7_75t_$vt (output QN, input D, CLK); DFFHQN_model m (QN, D, CLK); endmodule" >> "$work/flops.v"
    done
    echo "module DFFASRHQNx1_ASAP7_75t_$vt (output QN, input D, RESETN, SETN, CLK); DFFASRHQN_model m (QN, D, RESETN, SETN, CLK); endmodule" >> "$work/flops.v"
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
        echo "module ${cell}_ASAP7_75t_$vt (); endmodule" >> "$work/flops.v"
    done
done

# The C++ is compiled without optimization. At 330,000 cells Verilator's
# own conversion takes about 27 minutes, the build 3 and the shift 4.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb -Mdir "$work/obj" -o scan_tb \
    tests/scan/scan_tb.v tests/scan/seq_cells.v "$work/flops.v" "$work/gates.v" \
    tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v "$netlist" > "$work/build.log" 2>&1
lengths=$(awk '{printf " +length%d=%d", $1, $2}' "$chains")
"$work/obj/scan_tb" $lengths | tee "$work/scan.log"
grep -q "^SCAN PASS" "$work/scan.log"
