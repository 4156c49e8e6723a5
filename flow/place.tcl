# Design repair and legal placement

read_db $::env(BUILD)/3_1_place_global.odb
source flow/setup.tcl
source flow/linked.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Every data port gets a buffer of its own next to its pin.
buffer_ports
estimate_parasitics -placement
repair_design

# ABC's buffer chains on wide selects only show once wires are estimated.
repair_timing -setup -setup_margin 10 -max_utilization 78
detailed_placement
optimize_mirroring
check_placement -verbose

report_worst_slack -max
report_tns
report_design_area
write_db $build/3_place.odb
