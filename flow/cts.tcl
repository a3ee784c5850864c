# After the trees: the constraints again, now that at_mean_arrival sees the
# propagated clocks, then repair of the nets that the tree script loaded and
# setup and hold repair at both corners.
set ::clock_tree_built 1
read_sdc $::env(VSE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
estimate_parasitics -placement

# The gate copies add loads to the enable nets and to test_mode. Repair
# leaves a net under case analysis alone, so test_mode, which is constant
# in every timed mode, is freed for the repair.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Setup with the real clock arrivals, keeping a little margin for the
# routed wires
estimate_parasitics -placement
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
source [file join [file dirname $::env(POST_CTS_TCL)] repair.tcl]
repair_timing_helper -setup -setup_margin $::env(VSE_CTS_SETUP_MARGIN)
remove_rebuffer_runs
detailed_placement

# Hold, twice: legalizing the first round's buffers moves wires enough to
# reopen a few endpoints by some tens of picoseconds
estimate_parasitics -placement
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
foreach round {1 2} {
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}

# Slack after repair, beside the flow's own report, which is written
# before this hook
set file [open $::env(REPORTS_DIR)/4_vse_timing.rpt w]
puts $file [format "setup WNS %.3f ns TNS %.1f ns (%.3f ns before repair), hold WNS %.3f ns TNS %.1f ns (%.3f ns before repair)" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] $setup_before \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] $hold_before]
close $file
report_checks -path_delay max -fields {slew cap} -digits 3 >> $::env(REPORTS_DIR)/4_vse_timing.rpt
report_checks -path_delay min -fields {slew cap} -digits 3 >> $::env(REPORTS_DIR)/4_vse_timing.rpt
puts [exec head -1 $::env(REPORTS_DIR)/4_vse_timing.rpt]
