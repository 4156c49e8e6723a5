# Delay cells of their own for endpoints that repair_timing leaves short of the hold margin

# repair_timing -hold can stop with RSZ-0064 and leave endpoints. In the
# second ECO round on run v5e (run v5e2) it found 242 endpoints under the
# 8 ps margin, and left 69 of them, the worst at -7.7 ps, on the input
# ports' paths (tone_ready into the output stage's head register, grp_data
# into the input writer). Each endpoint still short of the margin gets a delay cell at its
# D pin, sized by its shortfall. Where the endpoint's setup slack then
# falls under 5 ps, the cell is swapped for the next smaller one, down to
# the smallest; an endpoint with under 10 ps of setup slack is left alone.
# Up to ROUNDS rounds; each reports what it did and left.
# Weakness: where even the smallest cell leaves the setup slack under 5 ps,
# or under zero, the cell stays and the endpoint is only reported. In the
# global-route stage of run v6i that left 8 head-register endpoints at up
# to -7.1 ps of setup, and the stage no longer calls this procedure.
# In run v5e2's ECO round no endpoint was left so.
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_cells {margin rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The path ends go stale with the first edit, so the endpoints and
        # their shortfalls are read first.
        set ends {}
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [list [[$end vertex] pin] [expr {$margin - [sta::time_sta_ui [$end slack]]}]]
        }
        set inserted 0
        set smaller 0
        set skipped {}
        foreach end $ends {
            lassign $end pin short
            set name [get_full_name $pin]
            if {[get_property $pin is_port]} {
                lappend skipped "$name (a port)"
                continue
            }
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup < 10.0} {
                lappend skipped "$name (setup slack $setup ps)"
                continue
            }
            set size [expr {$short <= 10.0 ? 0 : $short <= 18.0 ? 1 : $short <= 25.0 ? 2 : 3}]
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr added
            insert_buffer -buffer_cell [lindex $::HOLD_CELLS $size] -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name holdcell_$added -net_name holdcell_net_$added
            incr inserted
            # the new cell drives the pin now (insert_buffer may add a suffix to its name)
            set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            while {$size > 0 && [get_property $pin slack_max] < 5.0} {
                incr size -1
                $cell swapMaster [[ord::get_db] findMaster [lindex $::HOLD_CELLS $size]]
                incr smaller
            }
            set setup [get_property $pin slack_max]
            if {$setup < 5.0} { lappend skipped "$name (setup slack $setup ps with [lindex $::HOLD_CELLS 0])" }
        }
        puts "hold_cells: round $round, [llength $ends] endpoints under $margin ps, $inserted delay cells, $smaller swaps to a smaller cell, [llength $skipped] left or noted"
        foreach entry [lrange $skipped 0 19] { puts "hold_cells: $entry" }
        if {!$inserted} break
    }
    return $added
}
