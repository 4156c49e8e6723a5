# Fill, supply connections and the final database, DEF and netlist

read_db $::env(BUILD)/$::env(FINAL_INPUT).odb
source flow/setup.tcl
source flow/linked.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain filler.
# Each implant needs its own filler: LVT and SLVT.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
