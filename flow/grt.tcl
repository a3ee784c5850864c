# Global routing with repair, the block's own step in place of the flow's
# (run by 'make grt' through the flow's 'run' target). The flow's step
# reroutes changed nets incrementally, and with some overflow left that
# either ran for over 20 minutes without an end or stopped with GRT-0116
# (grt-8, grt-9). Here the nets are repaired on global-route parasitics,
# the cells legalized, and the whole block routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] repair.tcl]

proc route_block {report} {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/$report {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

proc figures {label} {
  utl::info FLW 909 [repair_figures "Global route, $label"]
}

log_cmd pin_access
set_propagated_clock [all_clocks]
route_block congestion.rpt
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
figures "before repair"

# Slew and capacitance, then setup bounded: on the RTL before the expander
# change, 834 rounds took 17 minutes for 0.12 ns (grt-5). What is left goes
# to the ECO on the routed database.
repair_design_helper
estimate_parasitics -global_routing
log_cmd repair_timing -setup -verbose \
  -setup_margin $::env(VSE_GRT_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(VSE_GRT_SETUP_ITERATIONS)
remove_rebuffer_runs

estimate_parasitics -global_routing
log_cmd repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN)
log_cmd detailed_placement
check_placement -verbose

route_block congestion_post_repair.rpt
figures "after repair"

# Hold once more on the second route's parasitics. That route lays every
# net afresh, the clock nets too, and moves the arrivals that the first
# hold repair balanced (grt-11: hold -0.24 ns before it, -0.80 ns and a TNS
# of -529 ns after it). The round is bounded, the new cells legalized and
# the block routed a third time, so that every net has a guide.
log_cmd repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_iterations $::env(VSE_GRT_HOLD_ITERATIONS)
log_cmd detailed_placement
check_placement -verbose
route_block congestion_final.rpt
figures "after the second hold repair"

# Antennas: repair_antennas reroutes its nets incrementally, which on a route
# with overflow left ran for over 15 minutes (grt-10), so with
# VSE_GRT_ANTENNA_ITERATIONS at 0 they are left to the diodes at the start of
# detailed routing
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
if {$::env(VSE_GRT_ANTENNA_ITERATIONS) > 0} {
  repair_antennas -iterations $::env(VSE_GRT_ANTENNA_ITERATIONS)
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
