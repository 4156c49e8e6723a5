# Libraries of one corner (CORNER ss or ff), for sessions that time a single corner

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set stem [string toupper $corner]

suppress_message STA 1212
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${stem}_nldm_2*.lib*]] {
        read_liberty $file
    }
}

# The macro has only a typical view, which stands in at both corners.
read_liberty $lib_dir/fakeram_256x128.lib
