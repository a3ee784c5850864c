# Procedures of the ECO scripts on the routed database: the ECO stage
# (flow/eco.tcl), its finishing rounds (flow/eco_finish.tcl), the logic patch
# (flow/eco_patch.tcl) and the long-net trial (flow/eco_paths.tcl). Each
# script sources flow/repair.tcl and then this file, and the procedures
# need ::report (an open channel for the script's report, which
# eco_read_extraction opens) and, from eco_hold_clock on, ::clock_nets.

# Constraints as after the tree (flow/cts.tcl): the committed SDC with the
# propagated clocks, scan_en free so that shift paths get hold repair; then
# the signoff command's extraction of the input, a SPEF for each corner in
# VSE_ECO_SPEF_DIR, and the report VSE_ECO_OUTPUT.rpt with the figures
# before any change. $label opens the script's messages.
proc eco_read_extraction {label} {
  set ::clock_tree_built 1
  read_sdc $::env(VSE_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
  set spef_dir $::env(VSE_ECO_SPEF_DIR)
  foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
    if {![file exists $spef_dir/$file]} {
      utl::error FLW 960 "$label: no parasitics for corner $corner ($spef_dir/$file)"
    }
    log_cmd read_spef -corner $corner $spef_dir/$file
  }
  set ::report [open $::env(RESULTS_DIR)/$::env(VSE_ECO_OUTPUT).rpt w]
  eco_figures "before (extracted)"
}

proc eco_figures {label} {
  set line [repair_figures $label]
  puts $::report $line
  flush $::report
  utl::info FLW 961 $line
}

proc eco_line {line} {
  puts $::report $line
  flush $::report
  utl::info FLW 962 $line
}

# What each cell and net is: master, location and orientation; pins
proc cell_states {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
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

proc net_states {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Legalize the cells that are new or resized since $cells, the others locked
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net that is new, whose pins changed, or with a
# pin on a cell added, resized or moved since $cells and $nets; returns the
# counts
proc unroute_changed {cells nets} {
  set touched [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
      dict set touched $name 1
    } elseif {$now ne [dict get $cells $name]} {
      if {[lindex $now 0] ne [lindex [dict get $cells $name] 0]} { incr resized } else { incr moved }
      dict set touched $name 1
    }
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} {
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
      incr unrouted
    }
  }
  return [list $added $resized $moved $unrouted]
}

# The nets with a slew or capacitance miss, as a dict of names
proc electrical_miss_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 967 "ECO: a slew or capacitance miss on '$name', which is no pin or port"
    }
    if {[$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    }
  }
  return $nets
}

# The cells that the ECO scripts after the ECO stage leave out: the flow's
# and the ECO's barred cells (flow/eco.mk) for good, and the delay cells of
# VSE_ECO_REPAIR_DONT_USE, which are returned so that the script frees them
# for its hold repair
proc eco_bar_cells {} {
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
  return $repair_dont_use
}

# The clock network stays as the tree and routing stages built it: no
# buffer, diode, resize or new route on a clock net or on a cell with a pin
# on one. eco-5's second round rerouted two double-width trunk nets that it
# had given diodes and left them in pieces (signoff-4). The clock nets
# (::clock_nets) are held with dont-touch, and the registers and clock gates
# by a dont-use on every sequential master, since a dont-touch on those
# cells stops the repair at the first data net into one (RSZ-3006 at a
# gate's enable, ecotest-10). The resizer leaves the tree's buffers and
# delay cells alone on its own. Each script lifts the hold again
# (hold_clock_network 0) before its route and antenna repair.
proc eco_hold_clock {label} {
  set ::clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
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
  eco_line "$label: [llength $::clock_nets] clock nets held, [llength $sequential] sequential masters barred from resizing"
  set_dont_use $sequential
  hold_clock_network 1
}

proc hold_clock_network {held} {
  foreach net $::clock_nets {
    $net setDoNotTouch $held
  }
}

# After the global route of what changed: no clock net may have lost its
# wires, since the clock network stays as built
proc eco_check_clock_wires {label} {
  set rerouted_clock {}
  foreach net $::clock_nets {
    if {[$net getWire] eq "NULL"} {
      lappend rerouted_clock [$net getName]
    }
  }
  if {[llength $rerouted_clock]} {
    utl::error FLW 974 "$label: [llength $rerouted_clock] clock nets lost their wires, such as [lrange $rerouted_clock 0 4]"
  }
}

# The hold is lifted for antenna repair, which cannot connect a diode to a
# dont-touch net (ODB-0373). A diode that it puts on a clock net whose wire
# it left is taken out again; one whose wire it took stays, since that net
# is routed again anyway.
proc remove_clock_diodes {cells} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]]} continue
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# A slew miss that repair_design leaves on the extraction lies on a routed
# wire far longer than the placement's Steiner estimate that the repair
# buffers by: on eco-8's result item_word[7]'s D net ran 2,249 um, over the
# SRAMs on Metal4 and Metal5 and down a channel between them, for a
# half-perimeter of 803 um, and its sg13g2_mux2_2 driver gave 1.8 ns into
# 0.51 pF (signoff-6). Such a net gets a VSE_ECO_DRIVE_BUFFER, named
# ${name}_N on the net ${name}_net_N; a net of a port, a clock net or a held
# net gets none. The buffer stands beside the driver and takes every load,
# unless $reach (um, Manhattan; empty for none) is given and loads lie
# beyond it (below). Returns the number of buffers.
proc buffer_slew_misses {label name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net_name [lsort [dict keys [electrical_miss_nets]]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1} continue
    lassign [iterm_xy [lindex $drivers 0]] x y
    # Loads beyond the reach of the driver take the buffer, which stands
    # beside the nearest of them, so that the driver's wire ends there and
    # the buffer's own wire runs on from there to the others; the loads
    # within reach stay on the driver. With none beyond reach the buffer
    # stands beside the driver and takes every load. So does a driver that
    # is weaker than the buffer: in diodes-2 an sg13g2_inv_1 drove 447 um
    # of wire to the buffer at its far load, whose input slew then missed
    # the limit (1.139 ns).
    set far {}
    set nearest ""
    if {$reach ne ""} {
      set driver_iterm [lindex $drivers 0]
      set driver_pin [lindex [get_lib_pins */[[[$driver_iterm getInst] getMaster] getName]/[[$driver_iterm getMTerm] getName]] 0]
      set buffer_pin [lindex [get_lib_pins */$::env(VSE_ECO_DRIVE_BUFFER)/X] 0]
      set strong [expr {[get_property $driver_pin drive_resistance] <= [get_property $buffer_pin drive_resistance]}]
      foreach load [expr {$strong ? $loads : {}}] {
        lassign [iterm_xy $load] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance > $reach * $dbu} {
          lappend far [get_pins [$load getName]]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $lx $ly]
          }
        }
      }
    }
    incr count
    set where [list -net [get_nets $net_name]]
    if {[llength $far]} {
      lassign $nearest distance x y
      set where [list -load_pins $far]
      eco_line [format "%s: net %s, %d of %d loads beyond %s um of the driver, buffered beside the nearest of them, %.0f um away, at (%.1f, %.1f)" \
        $label $net_name [llength $far] [llength $loads] $reach [expr {double($distance) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    log_cmd insert_buffer -buffer_cell $::env(VSE_ECO_DRIVE_BUFFER) {*}$where \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
  }
  return $count
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# design_is_routed passed a clock net that the eco-4 trial left open, so
# every signal net with two or more pins must also have a wire
# (scripts/eco_wire_check_test.tcl shows this check failing on a database
# with one wire taken off)
proc eco_check_wires {label} {
  set wireless {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend wireless [$net getName]
    }
  }
  if {[llength $wireless]} {
    utl::error FLW 966 "$label: [llength $wireless] nets with two or more pins have no wire, such as [lrange $wireless 0 4]"
  }
}

# Detailed routing of the nets without wires, as the flow routes
# (detail_route.tcl), with a report every five rounds, so that a route that
# does not converge shows where its violations lie (eco-1 stopped at 575
# with no report); then up to VSE_ECO_ANTENNA_ROUNDS antenna rounds, each
# an incremental route of the nets that get a diode, the checks for
# unrouted nets and nets without wires, fill, and VSE_ECO_OUTPUT.odb with
# the report closed
proc eco_route_changed {label} {
  set output $::env(VSE_ECO_OUTPUT)
  set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1 -drc_report_iter_step 5]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd detailed_route {*}$route_args
  set rounds 0
  while {$rounds < $::env(VSE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {
    set diode_cells [cell_states]
    repair_antennas -ratio_margin $::env(VSE_ECO_ANTENNA_MARGIN)
    eco_line "$label: antenna round [incr rounds], [remove_clock_diodes $diode_cells] diodes on clock nets taken out"
    log_cmd detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 963 "$label: nets left unrouted"
  }
  eco_check_wires $label
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  close $::report
  write_db $::env(RESULTS_DIR)/$output.odb
}
