# Hand-off views: abstract LEF and netlists, or Liberty and SDC for one corner

set build $::env(BUILD)
set views $build/views
read_db $build/6_final.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/alassio_smi.lef

    # netlists with and without fill, taps and supply connections
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -include_pwr_gnd $views/alassio_smi_pg.v
    write_verilog -remove_cells $physical $views/alassio_smi.v
    exit
}

set corner $::env(VIEW)
set ::env(CORNER) $corner
source flow/corner.tcl

# A timing model counts the port's driving cell and load into every arc,
# and the chip counts its own driver and load again, so the SDC is read
# without them. The clocks are still ideal while it is read, so every port
# delay counts from the clock port; the model sets its own port delays in
# any case.
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

read_spef $build/6_final.spef

report_checks -path_delay max -group_path_count 5 > $build/reports/views_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/views_hold_$corner.rpt
report_clock_latency -clocks {clk reg_clk} -digits 1
foreach clock {clk reg_clk} {
    puts "mean $clock latency at [string toupper $corner]: [format %.1f [mean_clock_arrival $clock]] ps"
}
write_timing_model -library_name alassio_smi_$corner -cell_name alassio_smi $views/alassio_smi_$corner.lib

# Self-contained SDC of each mode. The port delays count from the register
# nearest the mean clock arrival at SS, named here, because the chip has no
# copy of the sign-off helper that finds it.
if {$corner ne "ss"} { exit }
set references {}
foreach clock {clk reg_clk} {
    set pin [sta::get_full_name [lindex [at_mean_arrival $clock] end]]
    lappend references "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts "$clock ports count from $pin"
}
foreach mode {func scan_shift} {
    set file [open constraints/$mode.sdc]
    set text [read $file]
    close $file
    set text [string map [list "source /opt/signoff/sdc.tcl\n\n" ""] $text]
    regsub {\n([^\n]*at_mean_arrival)} $text "\n# port delays count from the register nearest the mean clock arrival at SS\n\\1" text
    set text [string map $references $text]
    if {[regexp {at_mean_arrival|/opt/signoff} $text]} { error "$mode.sdc still needs the sign-off helper" }
    set file [open $views/alassio_smi_$mode.sdc w]
    puts -nonewline $file $text
    puts $file "\n# clocks of the built tree\nset_propagated_clock \[all_clocks\]"
    close $file
}
