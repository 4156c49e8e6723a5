# Detailed route, from the global route's guides

read_db $::env(BUILD)/5_1_global_route.odb
source flow/setup.tcl
source flow/linked.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# DRT_END_ITER is the router's last pass, counted from 0 (empty: the
# router's default).
set passes {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set passes [list -droute_end_iter $::env(DRT_END_ITER)]
}
# Every pass writes its markers, so that the first pass can be read by region.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$passes
check_antennas

write_db $build/5_route.odb
