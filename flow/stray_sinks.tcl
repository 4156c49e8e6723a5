# Registers left far out on a branch net of the clock tree

# The tree builder can hang a lone register on an upper-level net, far from
# its driver. On run v5 two such clock pins read 103.5 and 63.7 ps of slew
# at TT (limit 60). A register more than STRAY_DISTANCE um from its net's
# driver moves to the nearest leaf net under the same root (the clock port
# or the same gate), if that leaf buffer is less than half as far away.
set STRAY_DISTANCE 30.0

proc clock_root {net} {
    # the first driver above the net that is not a buffer: a gate's
    # instance name, or the port's name
    for {set level 0} {$level < 64} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return "port:[[lindex $bterms 0] getName]" }
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "inst:[$inst getName]" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc is_register_clock {iterm} {
    return [expr {[string match *DF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc stray_sinks {block} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    set leaves {}
    set strays {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffers 0
        set registers {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                incr buffers
            } elseif {[is_register_clock $iterm]} {
                lappend registers $iterm
            } else {
                incr others
            }
        }
        if {!$buffers && !$others && [llength $registers]} {
            lappend leaves [list [$driver getInst] [clock_root $net]]
            continue
        }
        if {!$buffers} continue
        lassign [[$driver getInst] getLocation] dx dy
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$reach / double($dbu) > $::STRAY_DISTANCE} {
                lappend strays [list $iterm [clock_root $net] $reach]
            }
        }
    }
    foreach stray $strays {
        lassign $stray iterm root reach
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf buffer leaf_root
            if {$leaf_root ne $root} continue
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        # A leaf buffer no nearer than half the present driver's distance
        # would not shorten the wire enough to matter.
        if {$best ne "" && $best_distance < $reach / 2} { lappend found [list $iterm $best] }
    }
    return $found
}

proc hang_stray_sinks {block} {
    set moved 0
    foreach pair [stray_sinks $block] {
        lassign $pair iterm buffer
        set leaf [[$buffer findITerm Y] getNet]
        puts "stray_sinks: [[$iterm getInst] getName] moves from [[$iterm getNet] getName] to [$leaf getName]"
        $iterm disconnect
        $iterm connect $leaf
        incr moved
    }
    return $moved
}

# Port registers far from the mean clock arrival

# Sign-off holds every register on a port path within 5% of the period
# (47.05 ps) of the mean clock arrival, at every corner. The ECO round's
# edits can move registers' clocks, and nothing after the tree stage
# balances the port registers again. With the routed parasitics read, a
# port register less than PORT_SLACK inside that window (or outside it) at
# some loaded corner moves to the nearest leaf net under the same root
# whose registers lie at least PORT_GUARD inside the window at every loaded
# corner, if one lies within PORT_REACH. Otherwise it gets a copy of its
# leaf buffer beside it, fed from the net up its branch whose arrival
# brings it nearest the mean, if that gains PORT_GUARD. (Run v5e's
# input-writer registers lay 34 to 37 ps from the mean at SS: inside the
# window, and left where they are.)
set PORT_SLACK 5.0
set PORT_GUARD 15.0
# a leaf net farther than this from the register is not taken (um)
set PORT_REACH 40.0

# The clocks, the scan enable and the resets carry no port budget: the
# reset inputs are asynchronous, bounded by set_max_delay
# -ignore_clock_latency with no hold check (constraints/func.sdc), so their
# synchronizers' first stages are no port registers. Sign-off's clocks check
# passed on run v5e with the core reset's first stage 73.6 ps after the mean.
set PORT_FREE {clk reg_clk scan_en rst_n reg_rst_n}

# the database names of the registers on data-port paths
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $::PORT_FREE || [string match scan_in* $name]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} { lappend outputs $port }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        if {![get_property $pin is_port] && ![get_property $pin is_register_clock]} {
            dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] 1
        }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {![get_property $pin is_port]} { dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] 1 }
    }
    return [dict keys $found]
}

# the largest distance from the mean over the loaded corners, in seconds
proc off_mean {corners means} {
    set off 0.0
    dict for {corner time} $corners {
        if {[dict exists $means $corner]} { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    }
    return $off
}

proc port_sink_moves {block clock} {
    set dbu [$block getDbUnitsPerMicron]
    set window [sta::time_ui_sta [expr {0.05 * [get_property [get_clocks $clock] period]}]]
    set guard [sta::time_ui_sta $::PORT_GUARD]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return {} }
    set arrival {}
    # keyed by the database's names
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corners
    }

    # leaf nets and their registers' mean arrival at each corner
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set sums {}
        set count 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![is_register_clock $iterm]} { set leaf 0; break }
            set pin_name "[[$iterm getInst] getName]/CLK"
            if {![dict exists $arrival $pin_name]} { set leaf 0; break }
            dict for {corner time} [dict get $arrival $pin_name] {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
            }
            incr count
        }
        if {!$leaf || !$count} continue
        set corners [dict map {corner sum} $sums { expr {$sum / $count} }]
        lappend leaves [list [$driver getInst] [clock_root $net] $corners]
    }

    set found {}
    foreach register [port_registers] {
        set pin_name "$register/CLK"
        if {![dict exists $arrival $pin_name]} continue
        set off [off_mean [dict get $arrival $pin_name] $means]
        if {$off <= $window - [sta::time_ui_sta $::PORT_SLACK]} continue
        set inst [$block findInst $register]
        if {$inst eq "NULL"} { error "port_sinks: no instance $register in the database" }
        set iterm [$inst findITerm CLK]
        set root [clock_root [$iterm getNet]]
        lassign [$inst getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf buffer leaf_root corners
            if {$leaf_root ne $root} continue
            set leaf_off [off_mean $corners $means]
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$leaf_off > $window - $guard} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
                set best_off $leaf_off
            }
        }
        set off_ps [format %.1f [sta::time_sta_ui $off]]
        if {$best ne "" && $best_distance / double($dbu) <= $::PORT_REACH} {
            puts "port_sinks: $register is $off_ps ps from the mean; leaf [$best getName], [format %.1f [sta::time_sta_ui $best_off]] ps from the mean, is [format %.1f [expr {$best_distance / double($dbu)}]] um away"
            lappend found [list $iterm leaf $best]
            continue
        }
        # No leaf near enough: a buffer of its own beside the register, fed
        # from the net up its branch whose arrival brings it nearest the mean.
        set branch [branch_tap $iterm $arrival $means]
        if {$branch ne ""} {
            lassign $branch net tap_off
            if {$tap_off < $off - $guard} {
                puts "port_sinks: $register is $off_ps ps from the mean; a buffer of its own on [$net getName] brings it to about [format %.1f [sta::time_sta_ui $tap_off]] ps"
                lappend found [list $iterm tap $net]
                continue
            }
        }
        puts "port_sinks: $register is $off_ps ps from the mean, and no leaf net within $::PORT_REACH um nor any net up its branch gains $::PORT_GUARD ps"
    }
    return $found
}

# The nets up the branch above a register's leaf buffer, each with the
# arrival that the register would get from a buffer of its own beside it,
# fed from that net: the net driver's output arrival, the wire from that
# driver to the register, and the present leaf buffer's delay to the
# register. The wire's delay grows with the square of its length (Elmore),
# scaled from the wire that feeds the present leaf buffer. Returns the net
# that brings the register nearest the mean, and that offset.
proc branch_tap {iterm arrival means} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set at_register [dict get $arrival "[$register getName]/CLK"]
    set leaf_driver [[$iterm getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} { return "" }
    set leaf_buffer [$leaf_driver getInst]
    set input [$leaf_buffer findITerm A]
    if {$input eq "NULL"} { return "" }
    set leaf_input [pin_corners $input]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} { return "" }
    # calibration: the wire from the parent buffer to the leaf buffer
    lassign [[$parent getInst] getLocation] px py
    lassign [$leaf_buffer getLocation] lx ly
    set reach [expr {max(1.0, (abs($px - $lx) + abs($py - $ly)) / $dbu)}]
    set at_parent [pin_corners $parent]
    set per_square [dict map {corner time} $leaf_input { expr {max(0.0, $time - [dict get $at_parent $corner]) / ($reach * $reach)} }]
    set best ""
    set driver $parent
    for {set level 0} {$level < 64} {incr level} {
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lassign [[$driver getInst] getLocation] dx dy
        set length [expr {(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        set at_driver [pin_corners $driver]
        set estimate [dict map {corner time} $at_register {
            expr {$time - [dict get $leaf_input $corner] + [dict get $at_driver $corner] + [dict get $per_square $corner] * $length * $length}
        }]
        set estimate_off [off_mean $estimate $means]
        if {$best eq "" || $estimate_off < $best_off} {
            set best [$driver getNet]
            set best_off $estimate_off
        }
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$best eq ""} { return "" }
    return [list $best $best_off]
}

# {corner seconds} of the rising clock edge at a buffer's pin
proc pin_corners {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [lindex [dict values $found] 0]
}

# A new clock buffer NAME of the same cell as BUFFER, fed from INPUT_NET
# and placed on top of NEAR (legalized later); returns its output net.
proc clock_buffer_copy {block buffer name input_net near} {
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $net
    lassign [$near getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $net
}

proc hang_port_sinks {block} {
    set moved 0
    set copies 0
    foreach clock {clk reg_clk} {
        foreach entry [port_sink_moves $block $clock] {
            lassign $entry iterm kind target
            set register [$iterm getInst]
            if {$kind eq "leaf"} {
                set net [[$target findITerm Y] getNet]
            } else {
                # a copy of the leaf buffer beside the register
                set leaf_buffer [[[$iterm getNet] getFirstOutput] getInst]
                set name portclkbuf_[incr copies]
                while {[$block findInst $name] ne "NULL"} { set name portclkbuf_[incr copies] }
                set net [clock_buffer_copy $block $leaf_buffer $name $target $register]
                puts "port_sinks: $name on [$target getName] beside [$register getName]"
            }
            puts "port_sinks: [$register getName] moves from [[$iterm getNet] getName] to [$net getName]"
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
    return $moved
}
