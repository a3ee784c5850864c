# Routes again the nets that the signoff command's extraction found open or
# partly routed ("no or partial parasitics"), after the ECO rounds. The
# second round of eco-5 left two clock trunk nets, each with a diode that
# the round had put in, with pieces of wire that did not join the driver
# (clkbuf_node_1553_net, clkbuf_node_3169_net; signoff-4).
#
# In:  VSE_ECO_INPUT, VSE_ECO_OPEN_NETS (net names)
# Out: VSE_ECO_OUTPUT.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set nets {}
foreach name $::env(VSE_ECO_OPEN_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 978 "ECO opens: no net $name"
  }
  lappend nets $net
}
remove_fillers
log_cmd global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 968 "ECO opens: [llength $nets] nets to route again: $::env(VSE_ECO_OPEN_NETS)"
log_cmd global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(VSE_ECO_OUTPUT)_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 969 "ECO opens: nets left unrouted"
}
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(VSE_ECO_OUTPUT).odb
