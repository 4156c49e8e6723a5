# Detailed route of the nets that the repair round touched

read_db $::env(BUILD)/5_eco_grt.odb
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# A net with two or more pins and no wire is one that the repair touched.
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr open_nets
}
puts "eco_route: $open_nets nets without wires"

# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that the repair did not touch. That net loses its wires as well and
# the route runs again, at most five times.
if {$open_nets > 0} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1} message]} break
        if {$attempt == 5 || ![regexp {No access point for (\S+)/([^/\s]+) } $message -> inst_name pin_name]} {
            error $message
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "eco_route: no access to $inst_name/$pin_name, net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    check_antennas
}
write_db $build/5_eco.odb
