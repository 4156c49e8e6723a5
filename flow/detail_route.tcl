# Detailed route, from the global route's guides

read_db $::env(BUILD)/5_1_global_route.odb
source flow/setup.tcl
source flow/linked.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas

write_db $build/5_route.odb
