# Instance boxes for the layout picture: DB=... OUT=... openroad scripts/layout_dump.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    puts $out "[$inst getName]\t$master\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
