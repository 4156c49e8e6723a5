# Detailed route of the nets that the repair round touched

read_db $::env(BUILD)/5_eco_grt.odb
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# A net with two or more pins and no wire is one that the repair touched.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr open_nets
}
puts "eco_route: $open_nets nets without wires"

if {$open_nets > 0} {
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1
    check_antennas
}
write_db $build/5_eco.odb
