# Libraries and corners for every flow session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

suppress_message STA 1212
set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)

# The RVT buffers are loaded only because the port drivers are named after
# them. The macro has one typical view, which serves both corners, and a
# copy of it under another library name stands in at the fast corner.
set fast_macro $build/fakeram_256x128_ff.lib
set file [open $lib_dir/fakeram_256x128.lib]
set text [read $file]
close $file
set file [open $fast_macro w]
puts -nonewline $file [regsub {library\s*\(\s*fakeram_256x128\s*\)} $text {library (fakeram_256x128_ff)}]
close $file

define_corners ss ff
foreach {corner stem} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${stem}_nldm_2*.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_2*.lib.gz]
}
read_liberty -corner ss $lib_dir/fakeram_256x128.lib
read_liberty -corner ff $fast_macro
