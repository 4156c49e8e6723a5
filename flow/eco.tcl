# Repair round on the routed database, timed with extracted parasitics

read_db $::env(BUILD)/5_route.odb
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Nets that the repair makes or changes get placement estimates; every
# other net keeps its extracted parasitics.
estimate_parasitics -placement
read_spef -corner ss $build/5_route.spef
read_spef -corner ff $build/5_route.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Only the cells that the repair adds or resizes may move, and only their
# nets are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# new or resized cells lose their wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# The detailed route of the touched nets runs in a session of its own
# (flow/eco_route.tcl): the router holds a quarter of the die's workers at
# once, and with this session's timing data beside it the machine's memory
# would not suffice.
write_db $build/5_eco_grt.odb
