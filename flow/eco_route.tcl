# Detailed route of the nets that the repair round touched
#
# One attempt per process. An attempt that the router stops with DRT-1231
# (a pin with no access point) writes 5_eco_retry.odb, in which the nets of
# every pin that the router named have lost their wires, and exits with
# status 3; the Makefile then starts the next attempt in a new process on
# that database (ECO_ROUTE_INPUT), at most five attempts in all. Run c9's
# retries within one process stopped four times, on a new pin each time,
# and its violations after the first pass rose from attempt to attempt
# (5,183, 6,623, 8,063; runs/runs.rst), while run v5e's second attempt, in
# a new process, ran to the end.

if {[info exists ::env(ECO_ROUTE_INPUT)]} {
    read_db $::env(ECO_ROUTE_INPUT)
} else {
    read_db $::env(BUILD)/5_eco_grt.odb
}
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
# the route runs again in a new process (see the top of this file).
# Run v5e2's route reached no violation after 2 h 37 min, and was lost
# because its build folder had no reports folder for the marker file: the
# router's error came after the route, and the database was not written.
# The folder is made here, and a route that ends in any error other than
# DRT-1231 still writes its database, as 5_eco_failed.odb, before stopping.
file mkdir $build/reports

# A detailed route cut short (DRT_END_ITER) left violations, which this
# route clears as well.
set route_cut [expr {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""}]
if {$open_nets > 0 || $route_cut} {
    # The error names only its code, so the pins are read from the router's
    # messages. One attempt can name several pins (run c9's second attempt
    # named two), and the nets of all of them lose their wires.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output]
        if {[llength $pins] == 0} {
            write_db $build/5_eco_failed.odb
            error $message
        }
        foreach {all inst_name pin_name} $pins {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            puts "eco_route: no access to $inst_name/$pin_name, net [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        write_db $build/5_eco_retry.odb
        exit 3
    }
    check_antennas
}
write_db $build/5_eco.odb
