# Delay cells of their own for endpoints that repair_timing leaves short of the hold margin

# repair_timing -hold can stop with RSZ-0064 and leave endpoints. In the
# second ECO round on run v5e (run v5e2) it found 242 endpoints under the
# 8 ps margin, and left 69 of them, the worst at -7.7 ps, on the input
# ports' paths (tone_ready into the output stage's head register, grp_data
# into the input writer). Each endpoint still short of the margin gets a
# delay cell at its D pin, sized by its shortfall (the smallest where its
# setup slack is under 10 ps). Where the endpoint's setup slack then falls
# under 5 ps, the cell is swapped for the next smaller one, down to the
# smallest. Up to ROUNDS rounds; each reports what it did and left.
#
# Narrow windows: on some tone_ready paths into the head register even the
# smallest delay cell takes setup below zero (run v6i at global route:
# -7.1 ps; run c11's ECO round: -8.60 ps at head_last and -4.29 ps at
# head_data[27], with hold then at +8 ps). There the window between the
# two checks is narrower than both margins together. Such an endpoint
# keeps whichever of the smallest delay cell, a plain buffer (LVT or
# SLVT, both faster than the delay cell) or no cell at all leaves the
# larger of the worse slack, each slack counted above its margin:
# min(setup - 5 ps, hold - MARGIN). The shortfall is then shared between
# both checks instead of falling on setup alone. The balance without a
# cell is read before the cell goes in. An endpoint that still ends below
# a margin is reported.
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# buffers tried below the smallest delay cell at a narrow window
set NARROW_CELLS {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set SETUP_MARGIN 5.0

# the worse of an endpoint's setup and hold slack, each above its margin
proc window_balance {pin margin} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    return [expr {min($setup - $::SETUP_MARGIN, $hold - $margin)}]
}

# Take a cell that hold_cells inserted out again: the pin goes back to the
# cell's input net, and the cell and its output net go.
proc remove_hold_cell {cell pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    set in_net [[$cell findITerm A] getNet]
    set out_net [$db_pin getNet]
    $db_pin disconnect
    $db_pin connect $in_net
    odb::dbInst_destroy $cell
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} { odb::dbNet_destroy $out_net }
}

proc hold_cells {margin rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set names 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The path ends go stale with the first edit, so the endpoints and
        # their shortfalls are read first.
        set ends {}
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [list [[$end vertex] pin] [expr {$margin - [sta::time_sta_ui [$end slack]]}]]
        }
        set inserted 0
        set smaller 0
        set narrow 0
        set removed 0
        set skipped {}
        foreach end $ends {
            lassign $end pin short
            set name [get_full_name $pin]
            if {[get_property $pin is_port]} {
                lappend skipped "$name (a port)"
                continue
            }
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup]} {
                lappend skipped "$name (setup slack $setup)"
                continue
            }
            # the balance with no cell, read before the cell goes in
            set bare [window_balance $pin $margin]
            set size [expr {$setup < 10.0 || $short <= 10.0 ? 0 : $short <= 18.0 ? 1 : $short <= 25.0 ? 2 : 3}]
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr names
            insert_buffer -buffer_cell [lindex $::HOLD_CELLS $size] -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name holdcell_$names -net_name holdcell_net_$names
            # the new cell drives the pin now (insert_buffer may add a suffix to its name)
            set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            while {$size > 0 && [get_property $pin slack_max] < $::SETUP_MARGIN} {
                incr size -1
                $cell swapMaster [[ord::get_db] findMaster [lindex $::HOLD_CELLS $size]]
                incr smaller
            }
            if {[get_property $pin slack_max] >= $::SETUP_MARGIN} {
                incr inserted
                continue
            }
            # a narrow window: the smallest delay cell, a plain buffer or no cell
            incr narrow
            set best [lindex $::HOLD_CELLS 0]
            set best_balance [window_balance $pin $margin]
            foreach master $::NARROW_CELLS {
                $cell swapMaster [[ord::get_db] findMaster $master]
                set balance [window_balance $pin $margin]
                if {$balance > $best_balance} {
                    set best $master
                    set best_balance $balance
                }
            }
            if {$bare >= $best_balance} {
                remove_hold_cell $cell $pin
                set best "no cell"
                incr removed
            } else {
                $cell swapMaster [[ord::get_db] findMaster $best]
                incr inserted
            }
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$setup < $::SETUP_MARGIN || $hold < $margin} {
                lappend skipped "$name (narrow window: $best, setup slack $setup ps, hold slack $hold ps)"
            }
        }
        incr added $inserted
        puts "hold_cells: round $round, [llength $ends] endpoints under $margin ps, $inserted cells, $smaller swaps to a smaller cell, $narrow narrow windows ($removed left without a cell), [llength $skipped] left or noted"
        foreach entry [lrange $skipped 0 19] { puts "hold_cells: $entry" }
        if {!$inserted} break
    }
    return $added
}
