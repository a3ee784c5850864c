# Worst setup endpoints of a stage's database, grouped by unit and by kind,
# with the flow's layer RC and the stage's own parasitic estimate. Run
# through the flow, from the repository root:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#     VSE_WORST_DB=3_place.odb VSE_WORST_SDC=3_place.sdc VSE_WORST_PARASITICS=placement \
#     run RUN_SCRIPT=scripts/worst_endpoints.tcl RUN_LOG_NAME_STEM=worst_3_place
# VSE_WORST_PARASITICS is placement or global_routing; VSE_WORST_COUNT
# endpoints are listed (50 unless set).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_WORST_DB) $::env(VSE_WORST_SDC)
if {[string match 3_* $::env(VSE_WORST_DB)]} {
  puts "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
}
if {$::env(VSE_WORST_PARASITICS) eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
}
estimate_parasitics -$::env(VSE_WORST_PARASITICS)

set count 50
if {[info exists ::env(VSE_WORST_COUNT)]} {
  set count $::env(VSE_WORST_COUNT)
}
# find_timing_paths gives up to $count endpoints a path group; each is read
# into a record at once (a later timing command frees the path objects),
# and the records of all groups are sorted together and cut to $count
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  utl::error FLW 990 "No setup paths found"
}
# Kind of an endpoint: a clock gate's enable, an SRAM pin, or a register;
# unit: the first level of the endpoint's name, or of the startpoint's for
# a clock gate, whose flat name says nothing
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    if {$unit eq "u_search" && [regexp {^u_search\.(u_[a-z0-9_]+)[./]} $name -> inner]} {
      return "u_search.$inner"
    }
    return $unit
  }
  return top
}
set records {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set master [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]
  set start_master [get_property [get_cells -of_objects [get_property $path startpoint]] ref_name]
  if {[string match RM_IHPSG13* $start_master]} {
    set kind sram_read
    set unit [unit_of $start]
  } elseif {[string match *gcp* $master]} {
    set kind gate_enable
    set unit [unit_of $start]
  } elseif {[string match RM_IHPSG13* $master]} {
    set kind sram_pin
    set unit [unit_of $end]
  } else {
    set kind register
    set unit [unit_of $end]
  }
  lappend records [list $slack $kind $unit $start $end]
}
set records [lrange [lsort -real -index 0 $records] 0 [expr {$count - 1}]]

set groups {}
puts [format "%8s  %-11s  %-24s  %s" slack kind unit "start -> end"]
foreach record $records {
  lassign $record slack kind unit start end
  puts [format "%8.3f  %-11s  %-24s  %s -> %s" $slack $kind $unit $start $end]
  set key "$kind $unit"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] number worst
  dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
}
puts "\nGroups of the worst [llength $records] endpoints:"
puts [format "%6s  %8s  %-11s  %s" count worst kind unit]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] number worst
  lassign $key kind unit
  puts [format "%6d  %8.3f  %-11s  %s" $number $worst $kind $unit]
}
puts "\nWorst path:"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
