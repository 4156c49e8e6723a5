# Liberty view of one corner against flat timing of the routed block

set build $::env(BUILD)
set corner $::env(CORNER)
set view [expr {[info exists ::env(LIB)] ? $::env(LIB) : "$build/views/alassio_smi_$corner.lib"}]
set sdc $build/views/alassio_smi_func.sdc
set report $build/reports/view_timing_[file rootname [file tail $view]].rpt

# A view is written from this same timing graph, and only its load tables
# and its model of the port drivers part the two, by up to 1.2 ps. 2 ps is
# under 1% of the tightest port budget (301 ps on the output stream).
set tolerance 2.0

# view arcs
proc read_view {file} {
    set arcs {}
    set port ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} continue
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set index {}
        }
        regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]
            && $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "$file: no comparison for timing_type $type of $port"
        }
        if {[regexp {index_[23]\(} $line]} { error "$file: table of more than one axis at $port" }
        regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table
        if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        }
        if {[regexp {values\("([^"]+)"\)} $line -> numbers] && $table ne ""} {
            set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
            dict set arcs [list $port $type $edge] [list $related $index [split [string map {" " ""} $numbers] ,]]
            set table ""
        }
    }
    close $channel
    return $arcs
}

# A table of one row is over the output load, read between its points.
proc lookup {index values load} {
    if {[llength $values] == 1} { return [lindex $values 0] }
    set last [expr {[llength $index] - 2}]
    set i 0
    while {$i < $last && $load > [lindex $index $i+1]} { incr i }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set arcs [read_view $view]
if {![dict size $arcs]} { error "no timing arcs read from $view" }

# flat block
read_db $build/6_final.odb
source flow/corner.tcl

# The SDC is read as the views read it, without driving cells. Each port
# delay is replaced by zero on its own clock, so that a port's worst path
# is its own arc, as write_timing_model measures it.
rename set_input_delay sdc_input_delay
rename set_output_delay sdc_output_delay
rename set_load sdc_set_load
set delayed {}
proc set_input_delay {args} { lappend ::delayed input [lindex $args [lsearch -exact $args -clock]+1] [lindex $args end] }
proc set_output_delay {args} { lappend ::delayed output [lindex $args [lsearch -exact $args -clock]+1] [lindex $args end] }
proc set_load {load ports} {
    set ::load $load
    sdc_set_load $load $ports
}
proc set_driving_cell {args} {}
read_sdc $sdc

set expected {}
foreach {direction clock ports} $delayed {
    foreach port $ports {
        set name [get_full_name $port]
        sdc_${direction}_delay 0 -clock $clock $port
        set types [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
        foreach type $types {
            foreach edge {rise fall} { dict set expected [list $name $type $edge] 1 }
        }
    }
}

# The resets have no port delay in the SDC, so they take one on the clock
# that the view relates them to.
dict for {key arc} $arcs {
    lassign $key port type
    set related [lindex $arc 0]
    if {$related ne "" && ![dict exists $expected $key] && $type in {setup_rising hold_rising}} {
        sdc_input_delay 0 -clock $related [get_ports $port]
    }
    dict set expected $key 1
}

# The SPEF goes after the SDC, so that the port loads are seen.
read_spef $build/6_final.spef

proc ps {time} { return [sta::time_sta_ui $time] }

# The worst figure over the paths from or to a port, as the view defines
# it: setup and clock-to-output from the latest paths, hold from the
# earliest. The second item is 1 where the path meets a macro, whose model
# is typical only.
proc flat {port type edge side} {
    set through [expr {$type eq "rising_edge" ? "-${edge}_to" : "-${edge}_from"}]
    set worst ""
    set macro 0
    foreach path_end [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1] {
        set arrival [ps [$path_end data_arrival_time]]
        if {$type eq "rising_edge"} {
            set figure $arrival
        } elseif {$side eq "max"} {
            set figure [expr {$arrival - [ps [$path_end target_clk_delay]] + [ps [$path_end margin]]}]
        } else {
            set figure [expr {[ps [$path_end target_clk_delay]] - $arrival + [ps [$path_end margin]]}]
        }
        set better [expr {$type eq "rising_edge" && $side eq "min" ? $figure < $worst : $figure > $worst}]
        if {$worst eq "" || $better} {
            set worst $figure
            set macro 0
            foreach pin [[$path_end path] pins] {
                if {[[[$pin instance] cell] name] eq "fakeram_256x128"} { set macro 1 }
            }
        }
    }
    return [list $worst $macro]
}

# early and late latency over the registers, from report_clock_latency
proc flat_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 3
    set text [sta::redirect_string_end]
    set found {}
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\\S+)\\s+(\\S+) latency\\n" $text -> early late]} {
            error "no $edge latency for $clock in report_clock_latency"
        }
        dict set found min_clock_tree_path $edge $early
        dict set found max_clock_tree_path $edge $late
    }
    return $found
}

proc figures {} {
    set found {}
    dict for {key unused} $::expected {
        lassign $key port type edge
        if {[string match *clock_tree_path $type]} continue
        set side [expr {$type eq "hold_rising" ? "min" : "max"}]
        dict set found $key [flat $port $type $edge $side]
        if {$type eq "rising_edge"} { dict set found [list $port earliest $edge] [flat $port $type $edge min] }
    }
    foreach clock [all_clocks] {
        dict for {type edges} [flat_latency [sta::get_name $clock]] {
            dict for {edge time} $edges { dict set found [list [sta::get_name $clock] $type $edge] [list $time 0] }
        }
    }
    return $found
}

# write_timing_model leaves the SDC's derates out, so the view is held to
# flat timing without them. The figures with them are reported beside it,
# since the chip must add that margin of its own.
set with_ocv [figures]
unset_timing_derate
set plain [figures]

# comparison
set file [open $report w]
puts $file [format "%-16s %-20s %-4s %10s %10s %10s %8s %s" port arc edge view flat flat_ocv diff note]
set failures 0
set compared 0
set worst {}
dict for {key unused} $expected {
    lassign $key port type edge
    lassign [dict get $plain $key] flat macro
    set ocv [lindex [dict get $with_ocv $key] 0]
    set note [expr {$macro ? "estimate (macro)" : ""}]
    if {![dict exists $arcs $key]} {
        if {$flat eq ""} continue
        puts $file [format "%-16s %-20s %-4s %10s %10.2f %10.2f %8s %s" $port $type $edge none $flat $ocv - "missing from the view"]
        incr failures
        continue
    }
    lassign [dict get $arcs $key] related index values
    set figure [lookup $index $values $load]
    if {$flat eq ""} {
        puts $file [format "%-16s %-20s %-4s %10.2f %10s %10s %8s %s" $port $type $edge $figure none none - "no flat path"]
        incr failures
        continue
    }
    set diff [expr {$figure - $flat}]
    incr compared
    if {abs($diff) > $tolerance} {
        incr failures
        set note [string trim "$note over $tolerance ps"]
    }
    if {![dict exists $worst $type] || abs($diff) > abs([lindex [dict get $worst $type] 0])} {
        dict set worst $type [list $diff $port $edge [expr {$ocv - $flat}]]
    }
    puts $file [format "%-16s %-20s %-4s %10.2f %10.2f %10.2f %8.2f %s" $port $type $edge $figure $flat $ocv $diff $note]
}

# A view has one clock-to-output delay, which the chip also takes as the
# earliest, so the gap to the flat earliest arrival is reported.
set gap {0 ""}
dict for {key figure} $plain {
    lassign $key port type edge
    if {$type ne "earliest" || [lindex $figure 0] eq ""} continue
    set arc [list $port rising_edge $edge]
    if {![dict exists $arcs $arc]} continue
    lassign [dict get $arcs $arc] related index values
    set difference [expr {[lookup $index $values $load] - [lindex $figure 0]}]
    if {$difference > [lindex $gap 0]} { set gap [list $difference "$port $edge"] }
}
close $file

puts "view $view at [string toupper $corner], load $load fF, tolerance $tolerance ps"
dict for {type figure} $worst {
    lassign $figure diff port edge ocv
    puts [format "worst %-20s %8.2f ps at %s %s (OCV moves the flat figure by %.2f ps)" $type $diff $port $edge $ocv]
}
puts [format "largest clock-to-output over the flat earliest: %.2f ps at %s" {*}$gap]
puts "$compared arcs compared, $failures over the tolerance or missing, report in $report"
if {$failures} {
    puts "VIEW TIMING FAIL"
    exit 1
}
puts "VIEW TIMING PASS"
