# Hand-off views: abstract LEF, or Liberty for one corner

read_db $::env(BUILD)/6_final.odb
set view $::env(VIEW)
set build $::env(BUILD)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/alassio_smi.lef
    write_verilog $build/views/alassio_smi.v
    exit
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stem [string toupper $view]
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${stem}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
suppress_message STA 1212
read_spef $build/6_final.spef

# A timing model counts the port's driving cell into every arc, which the
# chip's own drivers would then count again, so the SDC is read without it.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 > $build/reports/final_setup_$view.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/final_hold_$view.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
write_timing_model -library_name alassio_smi_$view -cell_name alassio_smi $build/views/alassio_smi_$view.lib
