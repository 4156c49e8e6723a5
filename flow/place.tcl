# Design repair and legal placement

read_db $::env(BUILD)/3_1_place_global.odb
source flow/setup.tcl
source flow/linked.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# ABC drives a wide select through a ladder of buffers, each feeding about
# nine multiplexer inputs and the next buffer. Placed and routed, each rung
# drove 30 to 40 fF, and eight rungs took 360 ps of the aligner's worst path
# (run v4: u_aligner/reference_pick[1] to operand_a_diff[49], -72.7 ps at
# SS). Every rung of a ladder three or more deep is fed straight from the
# ladder's root net, which turns the chain into one level of buffers that
# repair can size. Removing the ladders instead left repair_design on the
# unbuffered selects for over 40 minutes.
proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}
proc buffer_loads {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
    }
    return $buffers
}
set block [ord::get_db_block]
set ladders 0
set rungs 0
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set root [[$inst findITerm A] getNet]
    if {$root eq "NULL" || [llength [$root getBTerms]] > 0} continue
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} continue

    set chain [list $inst]
    set current $inst
    set skip 0
    while {1} {
        set out_net [[$current findITerm Y] getNet]
        if {$out_net eq "NULL"} break
        if {[llength [$out_net getBTerms]] > 0} { set skip 1 }
        set buffers [buffer_loads $out_net]
        if {[llength $buffers] != 1} {
            if {[llength $buffers] > 1} { set skip 1 }
            break
        }
        set current [lindex $buffers 0]
        lappend chain $current
    }
    if {$skip || [llength $chain] < 3} continue

    incr ladders
    foreach rung [lrange $chain 1 end] {
        set input [$rung findITerm A]
        $input disconnect
        $input connect $root
        incr rungs
    }
}
puts "place: $ladders buffer ladders of three or more rungs, $rungs rungs moved to their root"

# Every data port gets a buffer of its own next to its pin.
buffer_ports
estimate_parasitics -placement
# The margins leave room for the routed wires: without them, run v4 had
# 172 pins over the 320 ps slew limit and one over its capacitance limit at
# SS once extracted.
repair_design -slew_margin 20 -cap_margin 20

# ABC's buffer chains on wide selects only show once wires are estimated.
repair_timing -setup -setup_margin 10 -max_utilization 78
detailed_placement
optimize_mirroring
check_placement -verbose

report_worst_slack -max
report_tns
report_design_area
write_db $build/3_place.odb
