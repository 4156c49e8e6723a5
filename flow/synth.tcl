# Yosys synthesis of alassio_smi, run by ORFS as its SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every module keeps its boundary, so flops keep their RTL path and the
# cells can be counted by unit.
synth -run :fine
keep_hierarchy
synth -flatten -booth -run coarse:fine

# The default carry chain ripples through 33 bits, which alone takes about a
# cycle at SS. Map every carry-lookahead unit to a Kogge-Stone prefix tree.
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run fine: -noabc

chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ABC's default script. The stock area and speed scripts met timing with
# two to three times the cells, which the planned size does not allow.
# ABC times only the logic between flops, so its delay target is the
# period less the uncertainty, clock to Q, setup and the 5% derate (800 ps
# of 941). The second -D overrides the clock period that ORFS passes.
set abc_default_args [lrange $abc_args 2 end]
abc {*}$abc_default_args -D 800

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
