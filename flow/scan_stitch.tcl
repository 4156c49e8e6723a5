# Scan chains stitched by placement: 0 to 14 on clk, 15 on reg_clk

set block [ord::get_db_block]
set db [ord::get_db]

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A net with no port and no load, and the ties and buffers that drive only it
proc remove_tie_chain {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver [$iterm getInst]
        }
        set input "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set input [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                return
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set source [clock_source $clock_net]
    set group [$inst getName]
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group [$clock_net getName]
    }
    switch $source {
        clk { lappend core_flops [list $inst $x $y $group] }
        reg_clk { lappend register_flops [list $inst $x $y $group] }
        default { error "scan: [$inst getName] is clocked from '$source'" }
    }
}

# Columns of equal count from west to east, one per core chain. Each chain
# runs north along the west half of its column and back south along the
# east half, so both ends sit near the south edge.
#
# The flops behind one clock gate follow each other, the gates' groups in
# the order of their mean height. Stitched by height alone, neighbouring
# flops of the scalar table sat behind different entry gates, and on run
# v5 the shift paths between them took about 5,000 hold buffers, which
# made the patch below the table the densest on the die.
proc by_gate {flops order} {
    set groups {}
    foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
    set heights {}
    dict for {group members} $groups {
        set total 0.0
        foreach member $members { set total [expr {$total + [lindex $member 2]}] }
        lappend heights [list $group [expr {$total / [llength $members]}]]
    }
    set chain {}
    foreach entry [lsort -real $order -index 1 $heights] {
        lappend chain {*}[lsort -real $order -index 2 [dict get $groups [lindex $entry 0]]]
    }
    return $chain
}
proc snake {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [by_gate [lrange $flops 0 [expr {$half - 1}]] -increasing]
    set down [by_gate [lrange $flops $half end] -decreasing]
    return [concat $up $down]
}
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $total / 15}]
    set last [expr {($chain + 1) * $total / 15 - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake $register_flops]

# Stitch, and drive each scan_out through a buffer from its last flop
set report [open $build/scan_chains.txt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_qn"]
    }

    # Synthesis drives each scan_out from a tie, often through a buffer.
    # The port gets a net of its own, and the old driver chain goes, or the
    # netlist would keep a second net under the port's name.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_tie_chain $tied
    set output_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[[lindex $flop 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "$chain [llength [lindex $chains $chain]]"
}
close $report
global_connect
puts "scan: [llength $core_flops] clk flops in 15 chains, [llength $register_flops] reg_clk flops in chain 15"
