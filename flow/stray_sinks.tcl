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
