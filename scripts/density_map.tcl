# Standard-cell density of a database in 10 um bins
#
# DB names the database. The script prints the densest bins of the die,
# then the bins of the patch from x = 40 to 160 um and y = 0 to 80 um
# (rows from the top), then the spread of the scalar table's registers
# (5th to 95th percentile of their origins) and the clock cells in the
# patch of the table (x 70-120, y 10-50 um) by master. A bin's figure is the
# area of the standard cells whose centre lies in it over the bin's area;
# macros are left out. Run with
#   DB=build/flow/4_cts.odb openroad -exit -no_init scripts/density_map.tcl

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "density_map: FAIL (no database; set DB)"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin [expr {round(10 * $dbu)}]

set area [dict create]
set table_x {}
set table_y {}
set clock_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {$cx / $bin}] [expr {$cy / $bin}]"
    set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell_area}]

    set name [$inst getName]
    if {[string match {u_tone_engine/scalar/table_entry*} $name] && [$master isSequential]
        && ![string match ICG* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend table_x [expr {$x / $dbu}]
        lappend table_y [expr {$y / $dbu}]
    }
    if {([string match clkbuf* $name] || [string match ICG* [$master getName]])
        && $cx >= 70 * $dbu && $cx < 120 * $dbu && $cy >= 10 * $dbu && $cy < 50 * $dbu} {
        set m [$master getName]
        dict set clock_area $m [expr {([dict exists $clock_area $m] ? [dict get $clock_area $m] : 0.0) + $cell_area}]
    }
}
if {[dict size $area] == 0 || [llength $table_x] == 0} {
    puts "density_map: FAIL (no standard cells or no table registers in $::env(DB))"
    exit 1
}
set bin_area [expr {100.0}]

set rows {}
dict for {key cell_area} $area { lappend rows [list $key [expr {$cell_area / $bin_area}]] }
set top {}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    lassign $row key density
    lassign $key x y
    lappend top [format "(%d,%d) %.2f" [expr {$x * 10}] [expr {$y * 10}] $density]
}
puts "densest bins (lower-left corner um, density): [join $top {, }]"

set header "y\\x  "
for {set x 4} {$x < 16} {incr x} { append header [format " %4d" [expr {$x * 10}]] }
puts $header
for {set y 7} {$y >= 0} {incr y -1} {
    set line [format "%-5d" [expr {$y * 10}]]
    for {set x 4} {$x < 16} {incr x} {
        set density [expr {[dict exists $area "$x $y"] ? [dict get $area "$x $y"] / $bin_area : 0.0}]
        append line [format " %4.2f" $density]
    }
    puts $line
}

proc spread {values} {
    set values [lsort -real $values]
    set n [llength $values]
    return [format "%.1f..%.1f" [lindex $values [expr {$n / 20}]] [lindex $values [expr {$n * 19 / 20}]]]
}
puts "table registers: [llength $table_x], x [spread $table_x] um, y [spread $table_y] um"
set clocks {}
dict for {m a} $clock_area { lappend clocks [format "%s %.1f um2" $m $a] }
puts "clock cells in x 70-120, y 10-50 um: [expr {[llength $clocks] ? [join $clocks {, }] : {none}}]"
