# Final die outline and standard-cell utilization of the core

set build $::env(BUILD)
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
if {![file exists $db]} {
    puts "utilization: FAIL (no $db)"
    exit 1
}
read_db $db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# die
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]

# cell area by kind
set area [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
set count [dict create logic 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller]} {
        set kind fill
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind logic
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - [dict get $area macro]}]
if {[dict get $count logic] == 0 || $free_area <= 0} {
    puts "utilization: FAIL (no logic cells or no core outside the macros)"
    exit 1
}

# Utilization counts the core outside the macros, so the macros leave
# both the cell area and the core area.
set logic [expr {100.0 * [dict get $area logic] / $free_area}]
set with_taps [expr {100.0 * ([dict get $area logic] + [dict get $area tap]) / $free_area}]
set rows_used [expr {100.0 * ([dict get $area logic] + [dict get $area tap] + [dict get $area fill]) / $free_area}]
set flow [expr {100.0 * [rsz::utilization]}]

file mkdir $build/reports
set report [open $build/reports/utilization.rpt w]
puts $report "Die and utilization of $db"
puts $report [format "die %.3f x %.3f um, %.1f um2, aspect %.3f" $width $height [expr {$width * $height}] $aspect]
puts $report [format "core %.3f x %.3f um, %.1f um2, of which macros %.1f um2 and the rest %.1f um2" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area [dict get $area macro] $free_area]
foreach kind {logic tap fill macro} {
    puts $report [format "%-6s %7d cells %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "utilization outside the macros: logic %.1f%%, logic and taps %.1f%%, with fill %.1f%%" $logic $with_taps $rows_used]
puts $report [format "utilization as report_design_area gives it: %.1f%%" $flow]

set figures [format "die %.2f x %.2f um (%.0f um2), aspect %.3f, logic %.1f%% and with taps %.1f%% of the core outside the macros" \
    $width $height [expr {$width * $height}] $aspect $logic $with_taps]
if {$aspect > 1.3} {
    puts $report "FAIL aspect over 1.3"
    close $report
    puts "utilization: FAIL $figures, aspect over 1.3"
    exit 1
}
close $report
puts "utilization: PASS $figures"
