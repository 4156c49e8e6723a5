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
# Registers that the tree builder left far out on a branch net move to a
# leaf net (flow/stray_sinks.tcl).
source flow/stray_sinks.tcl
puts "cts: [hang_stray_sinks $block] registers move to a leaf net"
detailed_placement
estimate_parasitics -placement

# port registers at the mean arrival
# The budgets of the data ports count from the mean arrival of every clk
# register, and sign-off holds the registers on port paths within 5% of the
# period (47.05 ps) of it. The ungated registers, the input writer's among
# them, hang below the delay buffers that balance the ungated tree against
# the gated branches, and came 61 to 68 ps after the mean at SS on run v4.
set port_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    # the resets carry no port budget (flow/stray_sinks.tcl, PORT_FREE)
    if {$name in {clk reg_clk scan_en rst_n reg_rst_n} || [string match scan_in* $name]} continue
    lappend port_inputs $port
}
set port_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} { lappend port_outputs $port }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
                    [get_fanin -to $port_outputs -flat -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

proc port_offsets {port_cells} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means ss]
    set offsets {}
    dict for {pin corners} $pins {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        lappend offsets [list $pin [expr {([dict get $corners ss] - $mean) * 1e12}]]
    }
    return [lsort -real -index 1 $offsets]
}

proc report_offsets {label offsets} {
    set late 0
    foreach entry $offsets {
        if {abs([lindex $entry 1]) > 30.0} { incr late }
    }
    puts [format "cts: %s, %d clk port registers from %+.1f to %+.1f ps of the mean at SS, %d beyond 30" \
        $label [llength $offsets] [lindex $offsets 0 1] [lindex $offsets end 1] $late]
}

proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Leaf buffers of late port registers are grouped by the buffer that feeds
# them. Each group gets a copy of that buffer beside it, fed from the net up
# the branch whose arrival is earlier by the group's mean offset, so the
# nets above take one load more and no other register moves. On run v4's
# tree this took the port registers from -17.2..+59.0 ps of the mean to
# -25.2..+22.4 in two rounds.
set offsets [port_offsets $port_cells]
report_offsets "tree as built" $offsets
foreach round {1 2 3} {
    set leaves {}
    foreach entry $offsets {
        lassign $entry pin offset
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        dict lappend leaves [$leaf getName] $offset
    }
    set groups {}
    dict for {name leaf_offsets} $leaves {
        set late [expr {[tcl::mathop::+ {*}$leaf_offsets] / [llength $leaf_offsets]}]
        if {$late <= 15.0} continue
        set parent_output [[[$block findInst $name] findITerm A] getNet]
        set parent_output [$parent_output getFirstOutput]
        if {$parent_output eq "NULL" || ![string match BUF* [[[$parent_output getInst] getMaster] getName]]} continue
        dict lappend groups [[$parent_output getInst] getName] [list $name $late]
    }
    set copies 0
    dict for {parent_name members} $groups {
        set parent [$block findInst $parent_name]
        set late 0.0
        foreach member $members { set late [expr {$late + [lindex $member 1] / [llength $members]}] }
        set parent_input [$parent findITerm A]
        set now [pin_arrival $parent_input]
        set best ""
        set best_error $late
        set net [$parent_input getNet]
        while {1} {
            set upper [$net getFirstOutput]
            if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
            set upper_input [[$upper getInst] findITerm A]
            set net [$upper_input getNet]
            set error [expr {abs($late - ($now - [pin_arrival $upper_input]))}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} continue

        incr copies
        set name ${parent_name}_port$round
        set copy_net [clock_buffer_copy $block $parent $name $best $parent]
        foreach member $members {
            set input [[$block findInst [lindex $member 0]] findITerm A]
            $input disconnect
            $input connect $copy_net
        }

        # buffers left without a load go, up to the branch they hang on
        set old_net [[$parent findITerm Y] getNet]
        while {[llength [$old_net getITerms]] == 1} {
            set old_driver [$old_net getFirstOutput]
            if {$old_driver eq "NULL" || ![string match BUF* [[[$old_driver getInst] getMaster] getName]]} break
            set next_net [[[$old_driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$old_driver getInst]
            odb::dbNet_destroy $old_net
            set old_net $next_net
        }
    }
    puts "cts: round $round, [dict size $groups] groups of leaf buffers, $copies fed from further up"
    if {!$copies} break
    detailed_placement
    estimate_parasitics -placement
    set offsets [port_offsets $port_cells]
    report_offsets "after round $round" $offsets
}

# the budgets' reference register after the moves
read_sdc constraints/flow.sdc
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
