# Global route and antennas

read_db $::env(BUILD)/4_cts.odb
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry most pin access, so the global router may fill them less
# than the layers above. With 0.25 on every layer it used 45% of M2 and M3
# against 4 to 24% of M4 to M7, and 41,352 of the detailed router's 76,310
# first-pass violations were on M2 (runs/route_v3.rst).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# No repair on global-route parasitics. Every buffer that repair adds here
# makes the router update its congested neighbourhood, and repair_design
# alone ran for over 25 minutes without an end. Repair happens before the
# tree, after it, and on the extracted routed database.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# No antenna repair. ASAP7's LEF has no antenna rules and no diode cell
# (GRT-0246), so repair_antennas found nothing after 19 minutes of pin
# access in run v3.

write_db $build/5_1_global_route.odb
