# Pin sides, read by the floorplan and again before pins are reordered

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set macro_bottom $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron]))}]
    }
}
set below_stores [expr {$macro_bottom - 8.0}]
set centre [expr {$die_width / 2}]

# grp_ west and tone_ east, both under the stores
set_io_pin_constraint -region left:10-$below_stores -pin_names {grp_valid grp_ready grp_data*}
set_io_pin_constraint -region right:10-$below_stores -pin_names {tone_valid tone_ready tone_last tone_data*}

# south edge: scan to the west, clocks and resets at the centre, register port to the east
set_io_pin_constraint -region bottom:10-[expr {$centre - 30}] -pin_names {scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:[expr {$centre - 8}]-[expr {$centre + 8}] -pin_names {rst_n reg_clk reg_rst_n}
set_io_pin_constraint -region bottom:[expr {$centre + 12}]-[expr {$die_width - 10}] \
    -pin_names {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} -force_to_die_boundary
