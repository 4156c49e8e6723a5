# Global placement, pin order and scan stitching

read_db $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl
source flow/linked.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Pins move within their sides once a quick initial placement has given the
# cells a place to pull them to.
global_placement -skip_io -skip_nesterov_place
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.384

# The scalar table's 4,608 registers, on 128 gated clocks, land in one
# patch near (90, 30) um at the placer's density of 0.72. The clock tree
# then adds a root and four leaf buffers for each gated clock among them
# and moves the 128 clock gates into their middle, which took the patch
# to 0.80-0.90 of its area (run c10, 10 um bins) and held the detailed
# route's last passes there (run c9). A partial blockage caps the patch at
# 79% of the placer's density, about 0.57 of its area, leaving the room
# that the tree takes. The blockage goes once the cells are spread: the
# legalizer would take it for a hard one.
set table_blockage [create_blockage -region {55 2.16 130 65} -max_density 79]

# Timing-driven placement is left out. At 330,000 cells one round of its
# net reweighting ran for over 25 minutes without an end in sight.
global_placement -routability_driven -density 0.72 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $table_blockage

source flow/scan_stitch.tcl
set unchecked $build/3_1_place_global.unchecked.odb
write_db $unchecked

# Gates for CI: every endpoint timed, macros legal, every supply pin
# joined. The database takes its stage name only once they pass.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set seen [$other getBBox]
        if {[$box xMin] < [$seen xMax] && [$seen xMin] < [$box xMax] && [$box yMin] < [$seen yMax] && [$seen yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

file rename -force $unchecked $build/3_1_place_global.odb
