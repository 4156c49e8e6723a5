# Timed paths from scan_en to its loads, one corner and mode a session

set build $::env(BUILD)
set corner [string tolower $::env(CORNER)]
set mode $::env(MODE)
set run "$mode $corner"
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$build/6_final.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set failures {}

proc give_up {reason} {
    puts "scan_en_report $::run: FAIL ($reason)"
    exit 1
}

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

foreach file [list $db $sdc] {
    if {![file exists $file]} { give_up "no $file" }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} { give_up "no $parasitics" }
if {$corner ni {ss ff tt}} { give_up "unknown corner $corner" }

read_db $db
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/corner.tcl
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_2*.lib.gz]
if {$parasitics eq "placement"} {
    source flow/linked.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# Port delays count from the tree's mean arrival, as in sign-off, so the
# parasitics come first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# scan_en tree, through buffers and inverters to its loads
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no scan_en net" }
set reached {}
set nets [list [$port getNet]]
set tree_cells 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr tree_cells
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
            continue
        }
        dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
}

# expected loads: SE of every scan flop and clock gate, ce_in of every macro
set classes {scan_flop clock_gate macro}
foreach class $classes { dict set expected $class {} }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
        dict lappend expected scan_flop $name/SE
    } elseif {[string match ICG* $master]} {
        dict lappend expected clock_gate $name/SE
    } elseif {[[$inst getMaster] isBlock]} {
        dict lappend expected macro $name/ce_in
    }
}
foreach class $classes {
    if {![llength [dict get $expected $class]]} { give_up "no $class in $db" }
}

# Flop and gate SE pins have the tree as their only fanin, so their own
# slack is that of the path from scan_en. A macro's ce_in also has the
# functional enable in its fanin, so its path from scan_en is searched.
file mkdir $build/reports
set report [open $build/reports/scan_en_${mode}_$corner.rpt w]
puts $report "Paths from scan_en, $mode mode, [string toupper $corner] corner, $sdc, parasitics from $parasitics (ps)"
puts $report "scan_en tree: $tree_cells buffers and inverters, [dict size $reached] loads"
puts $report [format "%-11s %7s %7s %7s %10s %10s  %s" class pins reached timed setup hold "worst setup pin"]
foreach class $classes {
    set pins [dict get $expected $class]
    set unreached {}
    set untimed {}
    set worst_setup 1e30
    set worst_hold 1e30
    set worst_pin ""
    foreach name $pins {
        set pin [get_pins $name]
        if {$class eq "macro"} {
            # reached through the wrapper's gate; each search frees the paths of the one before
            set path [lindex [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max] 0]
            if {$path eq ""} { lappend unreached $name }
            set setup [expr {$path eq "" ? "INF" : [get_property $path slack]}]
            set path [lindex [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min] 0]
            set hold [expr {$path eq "" ? "INF" : [get_property $path slack]}]
        } else {
            if {![dict exists $reached $name]} { lappend unreached $name }
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
        }
        if {![timed $setup] || ![timed $hold]} {
            lappend untimed $name
            continue
        }
        if {$setup < $worst_setup} {
            set worst_setup $setup
            set worst_pin $name
        }
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    set count [llength $pins]
    set timed_count [expr {$count - [llength $untimed]}]
    if {$timed_count} {
        puts $report [format "%-11s %7d %7d %7d %10.1f %10.1f  %s" $class $count \
            [expr {$count - [llength $unreached]}] $timed_count $worst_setup $worst_hold $worst_pin]
    } else {
        puts $report [format "%-11s %7d %7d %7d %10s %10s" $class $count \
            [expr {$count - [llength $unreached]}] 0 - -]
    }
    if {[llength $unreached]} {
        lappend failures "[llength $unreached] of $count $class pins not reached from scan_en, [lindex $unreached 0] among them"
    }
    if {[llength $untimed]} {
        lappend failures "[llength $untimed] of $count $class pins with no timed path from scan_en, [lindex $untimed 0] among them"
    }
    if {$timed_count && $worst_setup < 0} { lappend failures "$class setup slack [format %.1f $worst_setup] ps at $worst_pin" }
    if {$timed_count && $worst_hold < 0} { lappend failures "$class hold slack [format %.1f $worst_hold] ps" }
}

# worst path in full
set worst [find_timing_paths -from [get_ports scan_en] -path_delay max]
if {[llength $worst]} {
    close $report
    report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1 >> $build/reports/scan_en_${mode}_$corner.rpt
    report_checks -from [get_ports scan_en] -path_delay min -digits 1 >> $build/reports/scan_en_${mode}_$corner.rpt
} else {
    close $report
}

set rpt [open $build/reports/scan_en_${mode}_$corner.rpt]
puts [read $rpt]
close $rpt
if {[llength $failures]} {
    foreach failure $failures { puts "scan_en_report $run: $failure" }
    puts "scan_en_report $run: FAIL"
    exit 1
}
puts "scan_en_report $run: PASS"
