# Libraries and corners for every flow session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

suppress_message STA 1212
set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)

# The RVT buffers are loaded only because the port drivers are named after
# them. The macro has one typical view, which serves every corner, and a
# copy of it under another library name stands in at each corner after the
# first.
#
# The flow times the slow and the fast corner. The ECO round sets
# flow_corners to {ss ff tt} before sourcing this file, since sign-off also
# checks hold at TT, where run v5 missed it by 4.9 ps.
if {![info exists ::flow_corners]} { set ::flow_corners {ss ff} }
set file [open $lib_dir/fakeram_256x128.lib]
set text [read $file]
close $file
set macro_views [dict create ss $lib_dir/fakeram_256x128.lib]
foreach corner {ff tt} {
    set copy $build/fakeram_256x128_$corner.lib
    set file [open $copy w]
    puts -nonewline $file [regsub {library\s*\(\s*fakeram_256x128\s*\)} $text "library (fakeram_256x128_$corner)"]
    close $file
    dict set macro_views $corner $copy
}
set fast_macro [dict get $macro_views ff]

define_corners {*}$::flow_corners
foreach corner $::flow_corners {
    set stem [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${stem}_nldm_2*.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_2*.lib.gz]
    read_liberty -corner $corner [dict get $macro_views $corner]
}
