# Global route and antennas

read_db $::env(BUILD)/4_cts.odb
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# No repair on global-route parasitics. Every buffer that repair adds here
# makes the router update its congested neighbourhood, and repair_design
# alone ran for over 25 minutes without an end. Repair happens before the
# tree, after it, and on the extracted routed database.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ASAP7's LEF has no antenna rules, so this finds nothing unless the kit
# gains them.
repair_antennas -iterations 3

write_db $build/5_1_global_route.odb
