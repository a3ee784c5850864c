# Placement gates: every endpoint constrained and timed, every cell legal.
# The setup summary goes beside the flow's own reports.
if {![check_setup -verbose]} {
  utl::error FLW 940 "Constraints leave paths unchecked (see check_setup above)"
}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 941 "Placement is not legal: $message"
}

# Slack over both corners (setup binds at slow, hold at fast), and the worst
# endpoints with the number of cells on their paths
set file [open $::env(REPORTS_DIR)/3_vse_timing.rpt w]
puts $file [format "setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $file "\n   slack cells  start -> end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%8.3f %5d  %s -> %s" [get_property $path_end slack] \
    [expr {[llength [get_property $path_end points]] / 2}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# The worst path into each unit, to show where the RTL needs another stage
puts $file "\n   slack cells  worst path into each unit"
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  set unit [expr {[regexp {^((?:u_[a-z0-9_]+\.)*u_[a-z0-9_]+)\.} $end -> prefix] ? $prefix : "vse"}]
  if {[dict exists $units $unit]} continue
  dict set units $unit 1
  puts $file [format "%8.3f %5d  %s: %s -> %s" [get_property $path_end slack] \
    [expr {[llength [get_property $path_end points]] / 2}] $unit \
    [get_full_name [get_property $path_end startpoint]] $end]
}
close $file
report_checks -path_delay max -fields {fanout slew cap} -digits 3 >> $::env(REPORTS_DIR)/3_vse_timing.rpt
puts [exec head -1 $::env(REPORTS_DIR)/3_vse_timing.rpt]
