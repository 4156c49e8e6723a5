# Global route and antennas

read_db $::env(BUILD)/4_cts.odb
# Sign-off checks hold at TT as well, where run v5 missed it after routing.
set ::flow_corners {ss ff tt}
source flow/setup.tcl
source flow/linked.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry most pin access, so the global router may fill them less
# than the layers above. With 0.25 on every layer, 41,352 of the detailed
# router's 76,310 first-pass violations were on M2 (run v3). With 0.5 on
# M2 and 0.4 on M3 there were 48,276, still 30,361 of them on M2 and most
# of those end-of-line keep-outs (run v4), so M2 and M3 give up more.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
# The SDC picks the port budgets' reference register from the arrivals
# that it finds: read before any parasitics, it picked one on unannotated
# clock wires (the ECO round of run v5e saw +5.02 ps of hold on the input
# ports that way, where the right reference gave -9.5 ps at FF). It is
# read again on global-route parasitics, and those are estimated again,
# since a set_load after them is timed wrongly until then.
read_sdc constraints/flow.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics, whose wires come closer to the routed
# ones than the placement estimates (run v4: setup -17.4 ps after the tree,
# -52.0 at global route, -72.7 extracted). The repair runs outside the
# router's incremental mode, since with it open every buffer made the router
# update its neighbourhood and repair_design had not ended after 25 minutes.
# Only the nets that repair and legalization touched are routed again.
# The margins are the gaps that run v5 showed between this stage and
# sign-off's extraction: setup +7.7 ps here and -21.8 at SS (the aligner's
# select paths), hold +7.1 here and -10.3 at FF (a lane's write data into
# the expanded store).
# Those hold misses were on input-port paths, and came from the reference
# register picked before any parasitics (above), not from the wires. With
# 30 and 20 ps on run v6b's tree (run v6g), the setup repair worked 65 min
# and ended at -0.9 ps, short of its margin, and the hold repair then found
# 19,178 endpoints under 20 ps at the three corners; it had not ended after
# 3 h on run v6b. The margins are now 10 ps for setup and 8 for hold, as
# in the ECO round; the ECO round repairs what extraction then shows.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin 10 -max_utilization 78
repair_timing -hold -hold_margin 8 -max_utilization 78
# The hold repair stops with RSZ-0064 on the input ports' paths (run v6h:
# -15.3 ps left on tone_ready into the output stage's head register). Delay
# cells of their own there (flow/hold_cells.tcl, run v6i) met hold but left
# setup at -14.7 ps on the same endpoints: at global route the window of
# those paths is too narrow for both, so they are left to the ECO round.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# No antenna repair. ASAP7's LEF has no antenna rules and no diode cell
# (GRT-0246), so repair_antennas found nothing after 19 minutes of pin
# access in run v3.

write_db $build/5_1_global_route.odb
