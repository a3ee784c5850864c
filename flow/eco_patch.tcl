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
load_design $::env(VSE_ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_extraction "ECO patch"
set before_cells [cell_states]
set before_nets [net_states]
remove_fillers
set repair_dont_use [eco_bar_cells]
eco_hold_clock "ECO patch"

# Patch helpers: each names what it expects, and stops when the database
# does not hold it, so that a patch never applies to another database
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "ECO patch: no instance $name in this database"
  }
  return $inst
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
eco_check_clock_wires "ECO patch"
eco_route_changed "ECO patch"
