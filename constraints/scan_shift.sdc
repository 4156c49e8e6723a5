# alassio_smi, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# grouped-matrix port, 45% of the period
set grp_inputs [get_ports {grp_valid grp_data[*]}]
set_input_delay {*}$clk_outside -max 4500 $grp_inputs
set_input_delay {*}$clk_outside -min 0 $grp_inputs
set_output_delay {*}$clk_outside -max 4500 [get_ports grp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports grp_ready]

# output stream, 65% of the period
set_input_delay {*}$clk_outside -max 6500 [get_ports tone_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports tone_ready]
set tone_outputs [get_ports {tone_valid tone_last tone_data[*]}]
set_output_delay {*}$clk_outside -max 6500 $tone_outputs
set_output_delay {*}$clk_outside -min 0 $tone_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan ports, chain 15 on reg_clk. scan_en is left free: its own paths to
# the scan flops' SE pins, the clock gates' test enables and the macro
# wrappers' enables are timed from its input delay, and both inputs of each
# scan mux are timed at the shift period.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
# scan_en also enables chain 15, so it is counted from reg_clk as well
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# The reset inputs are asynchronous and only reach the first stage of their
# synchronizers. Each counts from its own clock, so that the first stage is
# a constrained endpoint, and the max delay of one shift period bounds it.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The two clocks stay asynchronous in shift, and no chain crosses between
# them. The synchronizer and configuration paths keep a bound of one
# period, without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
