# Floorplan and scan targets, checked on a placed database and the flow scripts

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {passed what} {
    if {$passed} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
verdict [expr {$aspect <= 1.3}] [format "aspect %.3f (at most 1.3)" $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        regexp {(gs|xs)_ram(\d)} [$inst getName] -> store index
        dict set macros $store$index $inst
    } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
        # A scan flop counts at the size of the plain flop that synthesis gave.
        if {[regexp {^SDFHx\d} [$master getName]]} {
            set area [expr {$area - 0.27 * 0.27}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 53.0) <= 2.0}] [format "utilization %.1f%% (53 within 2)" $utilization]

# macros: grouped store north-west, expanded store north-east, facing pairs
verdict [expr {[dict size $macros] == 6}] "six macros named gs_ram0..3 and xs_ram0..1"
set orientation {gs0 MY gs1 R0 gs2 MY gs3 R0 xs0 MY xs1 R0}
dict for {name inst} $macros {
    verdict [expr {[$inst getOrient] eq [dict get $orientation $name]}] "$name orientation [$inst getOrient]"
    verdict [expr {[[$inst getBBox] yMax] == [$core yMax]}] "$name top on the core's north edge"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
}
verdict [expr {[[[dict get $macros gs0] getBBox] xMin] == [$core xMin]}] "grouped store on the west edge"
verdict [expr {[[[dict get $macros xs1] getBBox] xMax] == [$core xMax]}] "xs_ram1 flush with the east edge"
foreach {left right} {gs0 gs1 gs2 gs3 xs0 xs1} {
    set channel [um [expr {[[[dict get $macros $right] getBBox] xMin] - [[[dict get $macros $left] getBBox] xMax]}]]
    verdict [expr {$channel >= 14.0 + 2 * 2.16}] [format "%s/%s pin channel %.2f um" $left $right $channel]
}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set a [[dict get $macros [lindex $names $i]] getBBox]
        set b [[dict get $macros [lindex $names $j]] getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        verdict $apart "[lindex $names $i] and [lindex $names $j] do not overlap"
    }
}

# keep-outs: no row inside a macro's halo, no row under 14 um, soft blockages at the channel mouths
set halo [expr {round(2.16 * $dbu) - 1}]
set crowded 0
set narrow 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14.0} { incr narrow }
    dict for {name inst} $macros {
        set macro [$inst getBBox]
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
            && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr crowded
        }
    }
}
verdict [expr {$crowded == 0}] "no row within 2.16 um of a macro ($crowded found)"
verdict [expr {$narrow == 0}] "no row shorter than 14 um ($narrow found)"
set mouths 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach {left right} {gs0 gs1 gs2 gs3 xs0 xs1} {
        set x0 [[[dict get $macros $left] getBBox] xMax]
        set x1 [[[dict get $macros $right] getBBox] xMin]
        set bottom [[[dict get $macros $left] getBBox] yMin]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] < $bottom && [$box yMax] > $bottom} { incr mouths }
    }
}
verdict [expr {$mouths == 3}] "soft blockages over the three channel mouths ($mouths found)"

# pin sides
set grouped_bottom [[[dict get $macros gs0] getBBox] yMin]
set expanded_bottom [[[dict get $macros xs1] getBBox] yMin]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[string match grp_* $name]} {
        set right [expr {[$box xMin] == [$die xMin] && [$box yMax] < $grouped_bottom}]
    } elseif {[string match tone_* $name]} {
        set right [expr {[$box xMax] == [$die xMax] && [$box yMax] < $expanded_bottom}]
    } else {
        set right [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$right} { lappend misplaced $name }
}
verdict [expr {[llength $misplaced] == 0}] "signal pins on their sides ([lrange $misplaced 0 5])"
set clock [[$block findBTerm clk] getBBox]
set offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
verdict [expr {$offset <= 1.0}] [format "clk %.2f um from the centre of the south edge" $offset]

# supply pins on M8 and M9 only
set layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
}
set layers [lsort -unique $layers]
verdict [expr {[llength $layers] > 0 && [lsearch -not -inline -all $layers M\[89\]] eq ""}] "supply pins on M8 and M9 ($layers)"

# scan chains, traced from scan_in through SI and QN to scan_out
proc next_stage {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $found
}

proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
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

set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain == 15 ? "reg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set ending ""
    while {$net ne "NULL"} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            set ending "a fork or a break after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        incr length
        if {[clock_source [[$object findITerm CLK] getNet]] ne $expected} { incr foreign }
        set net [[$object findITerm QN] getNet]
    }
    verdict [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: $length flops to $ending"
    verdict [expr {$foreign == 0}] "chain $chain: every flop on $expected ($foreign not)"
    incr on_chains $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQN* $master]} { incr plain_flops }
}
verdict [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the 16 chains"
puts "INFO $plain_flops plain flops left (synchronizers)"

# flow settings: routing layers and supply pins
proc file_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}
set route [file_text flow/route.tcl]
verdict [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $route] "signals and clocks routed on M2 to M7"
set detail [file_text flow/detail_route.tcl]
verdict [expr {![regexp -- {-top_routing_layer M[89]} $detail] && [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $detail] && [regexp {detailed_route} $detail]}] "detailed route keeps the layers of set_routing_layers"
verdict [regexp -- {define_pdn_grid -name core .*-pins \{M8 M9\}} [file_text flow/pdn.tcl]] "grid pins on M8 and M9"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
