# alassio_smi, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode, so every scan mux passes its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# grouped-matrix port
set grp_inputs [get_ports {grp_valid grp_data[*]}]
set_input_delay {*}$clk_outside -max 425 $grp_inputs
set_input_delay {*}$clk_outside -min 0 $grp_inputs
set_output_delay {*}$clk_outside -max 425 [get_ports grp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports grp_ready]

# output stream
set_input_delay {*}$clk_outside -max 612 [get_ports tone_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports tone_ready]
set tone_outputs [get_ports {tone_valid tone_last tone_data[*]}]
set_output_delay {*}$clk_outside -max 612 $tone_outputs
set_output_delay {*}$clk_outside -min 0 $tone_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan ports, chain 15 on reg_clk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 376.4 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 376.4 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# The reset inputs are asynchronous and only reach the first stage of their
# synchronizers. Each counts from its own clock, so that the first stage is
# a constrained endpoint, and the max delay of one core period bounds it.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The start request and the busy level cross on two-flop synchronizers, and
# the configuration is copied into clk registers only after the
# synchronized start, while the register side holds it stable. One core
# period bounds every crossing, and hold is meaningless between
# asynchronous clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
