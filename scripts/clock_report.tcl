# Clock insertion delay, skew, port-register spread and clock-pin slew, one corner and mode a session

set build $::env(BUILD)
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set run "$mode $corner"
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build/6_final.spef"}]
set failures {}

proc give_up {reason} {
    puts "clock_report $::run: FAIL ($reason)"
    exit 1
}

foreach file [list $db constraints/$mode.sdc] {
    if {![file exists $file]} { give_up "no $file" }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} { give_up "no $parasitics" }
if {$corner ni {ss ff tt}} { give_up "unknown corner $corner" }

# libraries of this corner only
read_db $db
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set stem [string toupper $corner]
suppress_message STA 1212
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${stem}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_2*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib

# The SDC is read before the clocks are propagated, so its port delays stay
# on the ideal clock. They play no part in the arrivals measured here.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# A database without extraction is tried with placement parasitics.
if {$parasitics eq "placement"} {
    source flow/linked.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# port registers
# Scan ports are data ports only in shift, where scan_en is free. The
# reset inputs carry no port budget: they are asynchronous, bounded by
# set_max_delay -ignore_clock_latency with no hold check, so their
# synchronizers' first stages are no port registers, as in sign-off's
# clocks check (which passed on run v5e, where this script, counting
# them, put u_core_reset/meta_n 73.6 ps from the mean at SS).
set data_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk reg_clk scan_en rst_n reg_rst_n}} continue
    if {$mode eq "func" && [string match scan_in* $name]} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    if {$mode eq "func" && [string match scan_out* [get_name $port]]} continue
    lappend data_outputs $port
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
    if {![get_property $pin is_port] && ![get_property $pin is_register_clock]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Macros are left out of the mean, as the port budgets leave them out.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}

# Each arrival is taken midway between the early and the late arrival of
# the rising edge, which removes the OCV derate of the constraints.
file mkdir $build/reports
set report [open $build/reports/clock_${mode}_$corner.rpt w]
puts $report "Clock arrival at register and macro clock pins, $mode mode, $stem corner, parasitics from $parasitics (ps)"
foreach clock {clk reg_clk} {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $sinks]} { give_up "no clock pins on $clock" }

    set arrivals {}
    set slews {}
    set unclocked {}
    set macro_pins {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        set measured 1
        foreach value [list $early $late $slew] {
            if {![string is double -strict $value] || abs($value) > 1e6} { set measured 0 }
        }
        if {!$measured} {
            lappend unclocked $name
            continue
        }
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
        lappend slews [list $name $slew]
        if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} { dict set macro_pins $name 1 }
    }
    if {![llength $arrivals]} { give_up "no rising edge reaches any clock pin of $clock" }
    if {[llength $unclocked]} {
        lappend failures "[llength $unclocked] of [llength $sinks] $clock pins get no rising edge, [lindex $unclocked 0] among them"
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set slews [lsort -real -decreasing -index 1 $slews]

    set total 0.0
    set counted 0
    set on_ports {}
    foreach entry $arrivals {
        lassign $entry name time
        set cell [string range $name 0 [string last / $name]-1]
        if {![dict exists $macro_pins $name]} {
            set total [expr {$total + $time}]
            incr counted
        }
        if {[dict exists $port_registers $cell]} { lappend on_ports $entry }
    }
    set first [lindex $arrivals 0 1]
    set last [lindex $arrivals end 1]
    set mean [expr {$total / $counted}]
    set figures [format "%s: %d clock pins, insertion min %.1f mean %.1f max %.1f, skew %.1f" \
        $clock [llength $arrivals] $first $mean $last [expr {$last - $first}]]

    # port registers against the mean of the clock's registers
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    if {[llength $on_ports]} {
        set spread 0.0
        set widest ""
        set over 0
        foreach entry $on_ports {
            set offset [expr {abs([lindex $entry 1] - $mean)}]
            if {$offset > $limit} { incr over }
            if {$offset >= $spread} {
                set spread $offset
                set widest [lindex $entry 0]
            }
        }
        append figures [format ", %d port registers within %.1f of the mean (%d over %.2f)" [llength $on_ports] $spread $over $limit]
        if {$spread > $limit} { lappend failures [format "%s port register %s is %.1f ps from the mean" $clock $widest $spread] }
    } else {
        lappend failures "no port register on $clock measured"
    }

    # clock-pin slew, held to its limit at TT
    lassign [lindex $slews 0] worst_pin worst_slew
    set steep 0
    foreach entry $slews {
        if {[lindex $entry 1] >= 60.0} { incr steep }
    }
    append figures [format ", slew max %.1f (%d pins at 60 or more)" $worst_slew $steep]
    if {$corner eq "tt" && $steep} { lappend failures [format "%s slew %.1f ps at %s" $clock $worst_slew $worst_pin] }

    puts $figures
    puts $report "\n$figures"
    if {[llength $unclocked]} {
        puts $report "no rising edge at [llength $unclocked] clock pins, for example"
        foreach name [lrange $unclocked 0 9] { puts $report "  $name" }
    }
    puts $report "\nearliest"
    foreach entry [lrange $arrivals 0 9] { puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts $report "latest"
    foreach entry [lrange $arrivals end-9 end] { puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts $report "port registers, offset from the mean"
    foreach entry $on_ports {
        puts $report [format "  %8.1f  %+7.1f  %s" [lindex $entry 1] [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]]
    }
    puts $report "highest slew"
    foreach entry [lrange $slews 0 9] { puts $report [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
}

foreach failure $failures { puts $report "FAIL $failure" }
close $report
if {[llength $failures]} { give_up [join $failures "; "] }
puts "clock_report $run: PASS"
