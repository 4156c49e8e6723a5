# Repair round on the routed database, timed with extracted parasitics

read_db $::env(BUILD)/5_route.odb
# Sign-off checks hold at TT as well, so the round times all three corners.
set ::flow_corners {ss ff tt}
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# The repair estimates the nets that it makes or changes; an earlier
# estimate_parasitics here leaves the edits below with EST-0104.
foreach corner $::flow_corners { read_spef -corner $corner $build/5_route.spef }

# worst slack over all three corners
proc report_corners {} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance
}
report_corners

# Only the cells that the repair adds or resizes to another footprint may
# move, and only their nets are routed again. A swap between the LVT and
# SLVT twin of a cell keeps its outline and pins, so its wires stay.
proc footprint {master} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
}
proc pins_of {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set connections [$net getName] [pins_of $net] }
}

global_route -start_incremental

# Registers that the tree builder left far out on a branch net move to a
# leaf net (flow/stray_sinks.tcl); both nets lose their wires below.
source flow/stray_sinks.tcl
puts "eco: [hang_stray_sinks $block] registers move to a leaf net"

# Setup is repaired by resizing alone, which tries the cell's other Vt
# first: that keeps its footprint, so its wires stay. Slew, capacitance and
# hold need new cells.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 5

proc moved {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} { return 1 }
    lassign [dict get $::before $name] shape location
    return [expr {$shape ne [footprint [$inst getMaster]] || $location ne [$inst getLocation]}]
}
foreach inst [$block getInsts] {
    if {[moved $inst]} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets of new, resized or moved cells, and nets whose pins changed (a
# buffer removed or a load moved to a clone), lose their wires.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set redo [expr {![dict exists $connections $name] || [pins_of $net] ne [dict get $connections $name]}]
    foreach iterm [$net getITerms] {
        if {$redo} break
        set redo [moved [$iterm getInst]]
    }
    if {$redo} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets lose their wires"

global_route -end_incremental

report_corners

# The detailed route of the touched nets runs in a session of its own
# (flow/eco_route.tcl): the router holds a quarter of the die's workers at
# once, and with this session's timing data beside it the machine's memory
# would not suffice.
write_db $build/5_eco_grt.odb
