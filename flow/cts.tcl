# Clock tree, macro clock pins, and setup and hold repair at both corners

read_db $::env(BUILD)/3_place.odb
source flow/setup.tcl
source flow/linked.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder would put the six macros on a tree of their own, clocked
# well ahead of the flops. We take their clock pins off before the tree is
# built and join them to the register tree afterwards.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set neighbours {}
    foreach sink [[$pin getNet] getITerms] {
        if {[$sink isInputSignal] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
            lappend neighbours [$sink getInst]
        }
    }
    lappend macro_pins [list $pin $neighbours]
    $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Each macro gets a leaf buffer of its own, fed two levels above the leaf
# buffer of its nearest flop. Hung on that flop's leaf net, the macro's
# 25 fF clock pin came 100 to 190 ps after the flops at SS and missed its
# 50 ps hold by up to 218 ps. Fed one level above, it still came 40 to
# 60 ps late.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_pins {
    lassign $entry pin neighbours
    lassign [[$pin getInst] getLocation] macro_x macro_y
    set best ""
    foreach inst $neighbours {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop shares the clock of [[$pin getInst] getName]" }
    set leaf_driver [[[$best findITerm CLK] getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        error "the clock of [$best getName] comes from no tree buffer"
    }
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
    set upper_driver [$feed getFirstOutput]
    if {$upper_driver ne "NULL" && [string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
        set feed [[[$upper_driver getInst] findITerm A] getNet]
    }

    set name [string map {/ _} [[$pin getInst] getName]]_clk
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    set macro_box [[$pin getInst] getBBox]
    if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
        set x [expr {[$macro_box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Port budgets now count from the tree's mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin 10 -max_utilization 78

# Hold repair may use the kit's LVT delay cells, which the general
# list of cells leaves out. With BUFx2 alone it stopped at -80 ps on scan
# paths that cross from a gated to the ungated tree at FF.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_timing -hold -hold_margin 10 -max_utilization 78
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build/4_cts.odb
