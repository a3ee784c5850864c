# Procedures of the ECO's finishing round (flow/eco_finish.tcl), copies of
# those of flow/eco.tcl, which still defines its own: flow/eco.tcl is an
# input of the ECO stage, and moving them there reruns that stage. One
# differs: buffer_slew_misses here puts the buffer of loads beyond
# VSE_ECO_DRIVE_REACH beside the nearest of them, where flow/eco.tcl's puts
# every buffer beside the driver. Each
# needs ::report (an open channel for the round's report) and, for
# hold_clock_network, ::clock_nets.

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

proc hold_clock_network {held} {
  foreach net $::clock_nets {
    $net setDoNotTouch $held
  }
}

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

proc buffer_slew_misses {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(VSE_ECO_DRIVE_REACH) * $dbu}]
  set count 0
  foreach name [lsort [dict keys [electrical_miss_nets]]] {
    set net [$block findNet $name]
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
    set driver_iterm [lindex $drivers 0]
    set driver_pin [lindex [get_lib_pins */[[[$driver_iterm getInst] getMaster] getName]/[[$driver_iterm getMTerm] getName]] 0]
    set buffer_pin [lindex [get_lib_pins */$::env(VSE_ECO_DRIVE_BUFFER)/X] 0]
    set strong [expr {[get_property $driver_pin drive_resistance] <= [get_property $buffer_pin drive_resistance]}]
    set far {}
    set nearest ""
    foreach load [expr {$strong ? $loads : {}}] {
      lassign [iterm_xy $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance > $reach} {
        lappend far [get_pins [$load getName]]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $lx $ly]
        }
      }
    }
    incr count
    set where [list -net [get_nets $name]]
    if {[llength $far]} {
      lassign $nearest distance x y
      set where [list -load_pins $far]
      eco_line [format "ECO finish: net %s, %d of %d loads beyond %s um of the driver, buffered beside the nearest of them, %.0f um away, at (%.1f, %.1f)" \
        $name [llength $far] [llength $loads] $::env(VSE_ECO_DRIVE_REACH) [expr {double($distance) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    log_cmd insert_buffer -buffer_cell $::env(VSE_ECO_DRIVE_BUFFER) {*}$where \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_finish_drive_$count -net_name eco_finish_drive_net_$count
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
