# Swap every plain flop for its scan twin, except the synchronizers

# Synchronizer instances, found in the hierarchical netlist
set netlist [open $build/synth.v]
set text [read $netlist]
close $netlist
set children {}
foreach chunk [lrange [split [string map {"\nmodule " \x01} $text] \x01] 1 end] {
    regexp {^\s*(\S+?)\s*\(} $chunk -> module
    dict set children $module {}
    foreach {line type name} [regexp -all -inline -line {^\s+(\S+)\s+(\S+)\s+\($} $chunk] {
        dict lappend children $module [list $type [string trimleft $name \\]]
    }
}
set pending [list [list alassio_smi ""]]
set synchronizers {}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
        lassign $child type name
        set type [string trimleft $type \\]
        if {[regexp {^(\$paramod\\)?(sync_2ff|reset_sync)\M} $type]} {
            lappend synchronizers "$path$name/"
        }
        lappend pending [list $type "$path$name/"]
    }
}
puts "scan: [llength $synchronizers] synchronizers kept out of the chains"

proc synchronizer_flop {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> size]} continue
    if {[synchronizer_flop $name]} continue

    # SDFH has pins the plain flop lacks, so the flop is rebuilt under its
    # own name rather than swapped in place.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH"
