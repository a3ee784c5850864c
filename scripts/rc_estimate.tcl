# Global-route estimate of every net's parasitics, written as SPEF, for the
# correlation with an extraction (scripts/rc_fit.py, doc/correlation.rst).
# Run through the flow's 'run' target, from the repository root:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     run RUN_SCRIPT=$PWD/scripts/rc_estimate.tcl RUN_LOG_NAME_STEM=rc_estimate \
#     VSE_RC_ODB=5_1_grt.odb VSE_RC_SPEF=/tmp/estimate [VSE_RC_FIT=wires|cuts VSE_RC_R=1]
# The database must hold global routes. The flow's layer RC is loaded by
# load_design (LAYER_PARASITICS_FILE); VSE_RC_FIT=wires sets every cut to
# nothing (give it VSE_RC_R=1, the kit's wire resistance) and VSE_RC_FIT=cuts every wire to nothing and every cut to 1 ohm,
# for the fit of wire and cut resistance. Writes VSE_RC_SPEF_CORNER.spef.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_RC_ODB) [file rootname $::env(VSE_RC_ODB)].sdc
source [file join [file dirname [info script]] .. flow route_layers.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(VSE_RC_FIT)]} {
  foreach corner $::env(CORNERS) {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      switch $::env(VSE_RC_FIT) {
        wires {}
        cuts { set_layer_rc -corner $corner -layer $layer -resistance 1e-12 }
        default { error "VSE_RC_FIT is wires or cuts" }
      }
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$::env(VSE_RC_FIT) eq "cuts" ? 1e-3 : 1e-12}]
    }
  }
}
estimate_parasitics -global_routing -spef_file $::env(VSE_RC_SPEF)
puts [format "estimate: setup WNS %.3f ns, slew %d, capacitance %d misses" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
