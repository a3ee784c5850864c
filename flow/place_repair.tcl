# Setup repair at placement, ahead of legalization. The flow itself repairs
# timing only after the clock tree; repairing here shows placed timing with
# the sizing and buffering that the later stages will keep, and gives the
# clock tree a netlist that is already near the period. Clocks are ideal
# here, with the uncertainty of the constraints standing in for skew.
estimate_parasitics -placement
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns_before [expr {[sta::total_negative_slack_cmd max] * 1e9}]
source [file join [file dirname $::env(PRE_DETAIL_PLACE_TCL)] repair.tcl]
repair_timing_helper -setup -setup_margin $::env(VSE_PLACE_SETUP_MARGIN)
remove_rebuffer_chains
estimate_parasitics -placement
set file [open $::env(REPORTS_DIR)/3_vse_repair.rpt w]
puts $file [format "setup WNS %.3f ns TNS %.1f ns before repair, %.3f ns TNS %.1f ns after (margin %s ns)" \
  $setup_before $tns_before [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] $::env(VSE_PLACE_SETUP_MARGIN)]
close $file
puts [exec cat $::env(REPORTS_DIR)/3_vse_repair.rpt]
