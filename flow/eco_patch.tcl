# Logic patch on the routed database after the finishing rounds: the two
# gates that merge the clock-gate enable of _76134_ and its copies are
# cloned south of the tree column, next to their inputs, and the five gates
# south of the column move to the clones' output; then hold repair and a
# route of only what changed. Run by 'make eco-patch' through the flow's
# 'run' target; the patch itself is VSE_ECO_PATCH (flow/eco_patch_16.tcl).
#
# In:  VSE_ECO_INPUT (the finishing rounds' result), the SPEF of each corner
#      in VSE_ECO_SPEF_DIR, extracted from that database, VSE_ECO_PATCH
# Out: VSE_ECO_OUTPUT.odb, and the figures of each step in VSE_ECO_OUTPUT.rpt
#
# Why (runs/signoff-16.rst, design review R35): both inputs of _75585_ come
# from logic south of the column of u_tree0 and u_tree1, each over a wire
# that goes round the column (net9778, net9832), and the merged enable goes
# back south to five of its seven gates over a third (net18193). The macros
# block Metal2 and Metal4, and neither buffers on those wires nor a route
# with TopMetal1 allowed made them shorter (flow/eco_paths.tcl). A copy of
# the two gates on the south side takes the south gates' enable from the
# south inputs directly: the same function (the wires between are buffers),
# with no crossing on the path to those gates. The originals stay for the
# loads north of the column.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_output $::env(VSE_ECO_OUTPUT)
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

# Constraints as after the tree, and as the ECO stage takes them
set ::clock_tree_built 1
read_sdc $::env(VSE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]

set spef_dir $::env(VSE_ECO_SPEF_DIR)
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 996 "ECO patch: no parasitics for corner $corner ($spef_dir/$file)"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}
set ::report [open $::env(RESULTS_DIR)/$eco_output.rpt w]
eco_figures "before (extracted)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty VSE_ECO_DONT_USE]} {
  set_dont_use $::env(VSE_ECO_DONT_USE)
}
set repair_dont_use {}
if {[env_var_exists_and_non_empty VSE_ECO_REPAIR_DONT_USE]} {
  set repair_dont_use [get_lib_cells $::env(VSE_ECO_REPAIR_DONT_USE)]
  set_dont_use $repair_dont_use
}

# The clock network stays as built: clock nets dont-touch, sequential
# masters and clock gates barred from resizing
set ::clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend ::clock_nets $net
  }
}
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential] || [string match *gcp* [$master getName]]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use $sequential
hold_clock_network 1

# Patch helpers: each names what it expects, and stops when the database
# does not hold it, so that a patch never applies to another database
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "ECO patch: no instance $name in this database"
  }
  return $inst
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 991 "ECO patch: no net $name in this database"
  }
  return $net
}

proc patch_pin_net {inst pin} {
  set iterm [[patch_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 992 "ECO patch: $inst/$pin is not connected"
  }
  return [$iterm getNet]
}

# A new cell of the given master at (x, y) um, its pins joined to the nets
# given as {pin net ...}
proc patch_add {name master x y pins} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 993 "ECO patch: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  eco_line "ECO patch: $name ($master) at ($x, $y) um"
  return $inst
}

# Move the listed load pins {inst pin ...} from the net they share to net
proc patch_move_loads {loads from to} {
  foreach {inst pin} $loads {
    set iterm [[patch_inst $inst] findITerm $pin]
    if {[$iterm getNet] ne $from} {
      utl::error FLW 994 "ECO patch: $inst/$pin is not on [$from getName]"
    }
    $iterm disconnect
    $iterm connect $to
  }
  eco_line "ECO patch: [expr {[llength $loads] / 2}] loads moved from [$from getName] to [$to getName]"
}

# Remove a buffer that drives nothing any more, and its output net
proc patch_remove_idle_buffer {name} {
  set inst [patch_inst $name]
  set out [[$inst findITerm X] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
    utl::error FLW 995 "ECO patch: $name still drives [expr {[llength [$out getITerms]] - 1}] loads"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  eco_line "ECO patch: $name removed"
}

log_cmd global_route -start_incremental
source $::env(VSE_ECO_PATCH)
global_connect
eco_figures "patched (extracted; the new nets unestimated)"
if {[llength $repair_dont_use]} {
  unset_dont_use $repair_dont_use
}
log_cmd repair_timing -hold -verbose -hold_margin $::env(VSE_ECO_FINISH_HOLD_MARGIN)
eco_figures "hold repaired (extracted; the new nets at the wire-load model)"
legalize_changed $before_cells
hold_clock_network 0
check_placement
lassign [unroute_changed $before_cells $before_nets] added resized moved unrouted
eco_line "ECO patch: $added cells added, $resized resized, $moved moved; $unrouted nets to route again"
log_cmd global_route -end_incremental
set rerouted_clock {}
foreach net $::clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend rerouted_clock [$net getName]
  }
}
if {[llength $rerouted_clock]} {
  utl::error FLW 997 "ECO patch: [llength $rerouted_clock] clock nets lost their wires, such as [lrange $rerouted_clock 0 4]"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args
set rounds 0
while {$rounds < $::env(VSE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  set diode_cells [cell_states]
  repair_antennas -ratio_margin $::env(VSE_ECO_ANTENNA_MARGIN)
  eco_line "ECO patch: antenna round [incr rounds], [remove_clock_diodes $diode_cells] diodes on clock nets taken out"
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 998 "ECO patch: nets left unrouted"
}
set wireless {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend wireless [$net getName]
  }
}
if {[llength $wireless]} {
  utl::error FLW 999 "ECO patch: [llength $wireless] nets with two or more pins have no wire, such as [lrange $wireless 0 4]"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $::report
write_db $::env(RESULTS_DIR)/$eco_output.odb
