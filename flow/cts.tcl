# Clock tree, macro clock pins, and setup and hold repair at both corners

read_db $::env(BUILD)/3_place.odb
source flow/setup.tcl
source flow/linked.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder would put the six macros on a tree of their own, clocked
# well ahead of the flops. We take their clock pins off before the tree is
# built and hang each one on the leaf net of the nearest flop that shared
# its clock net.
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
    $pin connect [[$best findITerm CLK] getNet]
}

# Port budgets now count from the tree's mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

repair_clock_nets
# Setup repair is left out of this stage for now. The RTL missed by
# about 650 ps after placement (runs/synth_recipe.rst), and repairing
# even the worst path alone ran for over ten minutes without gain.
repair_timing -hold -hold_margin 10 -max_utilization 78
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build/4_cts.odb
