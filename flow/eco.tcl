# ECO round on the routed database: repair slew, capacitance, setup and
# hold on parasitics extracted from the routed layout, then route only what
# changed. Run by 'make eco' through the flow's 'run' target, so the flow's
# settings and libraries are loaded.
#
# In:  5_3_fillcell.odb (the routed, filled database), and the SPEF of each
#      corner in VSE_ECO_SPEF_DIR, extracted from that database
# Out: 5_4_eco.odb, and the figures before and after in 5_4_eco.rpt
#
# Cells that the repair neither adds nor resizes are locked while the new
# and resized cells are legalized, so only those move; every net with a
# pin on a new, resized or moved cell loses its wires and is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]

# Constraints as after the tree (flow/cts.tcl): the committed SDC with the
# propagated clocks, scan_en free so that shift paths get hold repair
set ::clock_tree_built 1
read_sdc $::env(VSE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]

set spef_dir $::env(VSE_ECO_SPEF_DIR)
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 960 "ECO: no parasitics for corner $corner ($spef_dir/$file)"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}

set report [open $::env(RESULTS_DIR)/5_4_eco.rpt w]
proc eco_figures {label} {
  set line [repair_figures $label]
  puts $::report $line
  flush $::report
  utl::info FLW 961 $line
}
eco_figures before
report_checks -path_delay max -fields {slew cap} -digits 3 > $::env(REPORTS_DIR)/5_4_eco_before.rpt
report_checks -path_delay min -fields {slew cap} -digits 3 >> $::env(REPORTS_DIR)/5_4_eco_before.rpt

# What each cell and net is before the repair
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  set loc [$inst getLocation]
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}$loc [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

remove_fillers
log_cmd global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd repair_design -verbose
log_cmd repair_timing -setup -verbose -setup_margin $::env(VSE_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(VSE_ECO_SETUP_ITERATIONS)
remove_rebuffer_runs
log_cmd repair_timing -hold -verbose -hold_margin $::env(VSE_ECO_HOLD_MARGIN)
eco_figures repaired

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Antenna diodes on the routed wires, before the route, so that the nets
# that get one are routed again with the repaired ones in this stage's one
# incremental route. A repair round after a detailed route costs most of a
# new route of the block (route-3, route-4). The nets that the timing repair
# changed are judged on their old wires, which they lose below.
if {$::env(VSE_ECO_ANTENNAS)} {
  set antenna_nets [check_antennas]
  repair_antennas
  set line "ECO: $antenna_nets antenna nets on the routed wires before the repair"
  puts $report $line
  utl::info FLW 964 $line
}
check_placement

# Nets to route again: new nets, nets whose pins changed, and nets with a
# pin on a cell that was added, resized or moved
set touched_cells [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name]} {
    incr added
    dict set touched_cells $name 1
  } elseif {$now ne [dict get $before_cells $name]} {
    if {[lindex $now 0] ne [lindex [dict get $before_cells $name] 0]} { incr resized } else { incr moved }
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set line "ECO: $added cells added, $resized resized, $moved moved; $rerouted nets to route again"
puts $report $line
utl::info FLW 962 $line
log_cmd global_route -end_incremental

# Detailed routing of the changed nets, as the flow routes (detail_route.tcl)
# A report every five rounds, so that a route that does not converge shows
# where its violations lie (eco-1 stopped at 575 with no report)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "ECO: nets left unrouted"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
