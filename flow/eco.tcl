# Repair round on the routed database, timed with extracted parasitics

read_db $::env(BUILD)/5_route.odb
# Sign-off checks hold at TT as well, so the round times all three corners.
set ::flow_corners {ss ff tt}
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# The repair estimates the nets that it makes or changes; an earlier
# estimate_parasitics here leaves the edits below with EST-0104.
# The SDC picks the port budgets' reference register from the arrivals
# that it finds, so the SPEF is read first. Run v5e's round read the SDC
# before the SPEF: its reference was picked on unannotated wires, and the
# round saw +5.02 ps of hold where this order sees -9.5 ps at FF on the
# input ports (sign-off: -9.75). set_load after a SPEF is timed wrongly
# until the SPEF is read again, so it is read once more after the SDC.
foreach corner $::flow_corners { read_spef -corner $corner $build/5_route.spef }
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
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
# leaf net, and port registers far from the mean clock arrival then move to
# a leaf net nearer the mean (flow/stray_sinks.tcl); the nets lose their
# wires below.
source flow/stray_sinks.tcl
puts "eco: [hang_stray_sinks $block] registers move to a leaf net"
puts "eco: [hang_port_sinks $block] port registers move to a leaf net nearer the mean arrival"

# Setup is repaired by resizing alone, which tries the cell's other Vt
# first: that keeps its footprint, so its wires stay. Slew, capacitance and
# hold need new cells.
# Margins: run v5e's round repaired to +0.10 ps of setup on extracted and
# estimated parasitics, and its routed layout then read -2.2 ps at SS, in
# this flow's timing as in sign-off's; 5 ps covers that shift. Its hold
# repair, with the reference picked before the SPEF (above), left -9.5 ps
# at FF; with the reference right, 8 ps of hold margin leaves room for the
# new cells' routed wires. The hold repair stops with RSZ-0064 on the
# input ports' paths (run v5e2: -7.7 ps left of -9.5), and
# flow/hold_cells.tcl gives each endpoint it leaves a delay cell of its own.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 8
source flow/hold_cells.tcl
puts "eco: [hold_cells 8 3] delay cells at endpoints that the hold repair left"
report_worst_slack -min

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
# The resizer's own edits (new buffers and delay cells, resized cells)
# already take the wires off the nets they change; this count is of the
# rest, and the route stage counts every net without wires.
puts "eco: $touched more nets lose their wires"

global_route -end_incremental

report_corners

# The detailed route of the touched nets runs in a session of its own
# (flow/eco_route.tcl): the router holds a quarter of the die's workers at
# once, and with this session's timing data beside it the machine's memory
# would not suffice.
write_db $build/5_eco_grt.odb
