# Detailed route of the nets that the repair round touched

read_db $::env(BUILD)/5_eco_grt.odb
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ECO_REROUTE names pins (instance/pin) that stopped an earlier attempt
# with DRT-1231; their nets lose their wires before the first attempt.
if {[info exists ::env(ECO_REROUTE)]} {
    foreach pin [split [string trim $::env(ECO_REROUTE)]] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "ECO_REROUTE: no instance for $pin" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco_route: net [$net getName] of $pin is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# A net with two or more pins and no wire is one that the repair touched.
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
# Run v5e2's route reached no violation after 2 h 37 min, and was lost
# because its build folder had no reports folder for the marker file: the
# router's error came after the route, and the database was not written.
# The folder is made here, and a route that ends in any error other than
# DRT-1231 still writes its database, as 5_eco_failed.odb, before stopping.
file mkdir $build/reports
if {$open_nets > 0} {
    for {set attempt 1} {1} {incr attempt} {
        # The error names only its code, so the pin is read from the router's messages.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 5 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
            write_db $build/5_eco_failed.odb
            error $message
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "eco_route: no access to $inst_name/$pin_name, net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    check_antennas
}
write_db $build/5_eco.odb
