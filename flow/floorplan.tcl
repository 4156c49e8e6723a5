# Floorplan, pins, taps, scan flops and power grid

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
source flow/setup.tcl
read_verilog $build/synth.v
link_design alassio_smi
source flow/linked.tcl
read_sdc constraints/flow.sdc

# Outline (um), derived in doc/flow.rst. Synthesis gives 31,748 um2 of
# cells and macros, so the core is 59,901 um2 for 53%: 245.43 um (4,545
# sites) by 244.08 um. The core starts 2.16 um inside the die. The macros
# stand at y = 0.24 + 2.16k, which puts their M4 pins on tracks and their
# tops on a row boundary, and the core ends there.
set die_width 249.75
set die_height 248.4
set core_margin 2.16
set macro_y 162.24
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$macro_y + 84.0}]]
source $platform_dir/openRoad/make_tracks.tcl

# tie cells, one per load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set macro_width 16.72
set channel 18.576
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {(gs|xs)_ram(\d)} [$inst getName] -> store index]} {
        error "macro [$inst getName] belongs to no store"
    }
    set macro($store$index) [$inst getName]
}

# Grouped store, north-west. Each pair faces its pins into a shared
# channel, and the two pairs stand back to back.
set x $core_x0
foreach {left right} {gs0 gs1 gs2 gs3} {
    place_macro -macro_name $macro($left) -location [list $x $macro_y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name $macro($right) -location [list $x $macro_y] -orientation R0
    set x [expr {ceil(($x + $macro_width - $core_x0) / 0.054) * 0.054 + $core_x0}]
}
set grouped_east $x

# Expanded store, north-east, R0 macro flush with the core's east edge
set x [expr {$core_x1 - $macro_width}]
place_macro -macro_name $macro(xs1) -location [list $x $macro_y] -orientation R0
set x [expr {$x - $channel - $macro_width}]
place_macro -macro_name $macro(xs0) -location [list $x $macro_y] -orientation MY
set expanded_west $x

# The placer crowds the channel mouths, where every macro pin's wire
# leaves. Soft blockages keep global placement out and let buffers in.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
foreach left {gs0 gs2 xs0} {
    set inst [$block findInst $macro($left)]
    set x0 [expr {[[$inst getBBox] xMax] / double($dbu)}]
    soft_blockage $x0 [expr {$macro_y - 6.0}] [expr {$x0 + $channel}] [expr {$macro_y + 12.0}]
}

source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.384

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 -halo_width_y 2.16

source flow/scan_replace.tcl
source flow/pdn.tcl

write_db $build/2_floorplan.odb
