# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Run from the repository root:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with RESULTS set to the flow's results folder. Prints one line a check and
# exits non-zero when any fails.
set results $::env(RESULTS)
set settings [join [lmap file [lsort [glob flow/*.mk]] {read [open $file]}] \n]
set failed 0
set passed 0
proc verdict {name ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc setting {name} {
  global settings
  if {![regexp -line "^export $name \\??= *(.*)$" $settings -> value]} {
    error "flow/*.mk do not set $name"
  }
  return [string trim $value]
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization of the floorplan: synthesized cells (without the mapper's
# buffers) plus macros over the core, measured on the netlist in a session
# of its own
set probe [file tempfile probe_file .tcl]
puts $probe [string map [list RESULTS $results] {
  read_db RESULTS/1_synth.odb
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts "SYNTH_AREA $area"
}]
close $probe
regexp {SYNTH_AREA (\S+)} [exec openroad -no_init -exit $probe_file 2>@1] -> synth_area
file delete $probe_file

read_db $results/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set target [setting VSE_UTILIZATION]
set utilization [expr {$synth_area / $core_area}]
# The outline is the strap-pitch combination nearest the target
# (flow/core_size.tcl): one point either side, as scripts/utilization.tcl
verdict utilization [expr {abs($utilization - $target) <= 0.01}] \
  [format "cells and macros fill %.1f%% of the core at the floorplan, target %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - [setting VSE_ASPECT]) < 0.05}] \
  [format "core %.1f x %.1f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
verdict placed_utilization [expr {$placed_area / $core_area < 0.70}] \
  [format "%.1f%% of the core after placement, at most 70%%" [expr {100 * $placed_area / $core_area}]]

# Macros: each where the data flow puts it, facing its logic
set halo [setting VSE_HALO]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro [lindex [split [$inst getName] ./] 0] $inst
  }
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
# unit, orientation, where: west, north, south, spine_upper, spine_lower, east
set expected {
  u_score0 R90 west_upper   u_score1 R90 west_lower
  u_model0 R0 north   u_list0a R0 north   u_list0b R0 north
  u_model1 MX south   u_list1a MX south   u_list1b MX south
  u_tree0 MX spine_upper   u_trace MX spine_upper
  u_tree1 R0 spine_lower   u_bigram R0 spine_lower
  u_words R270 east
}
foreach {unit orient where} $expected {
  if {![dict exists $macro $unit]} {
    verdict macro_$unit 0 "not found"
    continue
  }
  set inst [dict get $macro $unit]
  lassign [box $inst] x0 y0 x1 y1
  switch $where {
    west_upper { set ok [expr {$x0 - $core_x0 < 1 && $y1 > $middle && $core_y1 - $y1 < 1}] }
    west_lower { set ok [expr {$x0 - $core_x0 < 1 && $y0 < $middle && $y0 - $core_y0 < 1}] }
    north { set ok [expr {$core_y1 - $y1 < 1}] }
    south { set ok [expr {$y0 - $core_y0 < 1}] }
    spine_upper { set ok [expr {$y0 > $core_y0 + 200 && $y1 < $core_y1 - 200 && $y0 >= $middle - 1}] }
    spine_lower { set ok [expr {$y0 > $core_y0 + 200 && $y1 < $core_y1 - 200 && $y1 <= $middle + 1}] }
    east { set ok [expr {$core_x1 - $x1 < 1 && $y1 < $middle}] }
  }
  set ok [expr {$ok && [$inst getOrient] eq $orient && [$inst isFixed]}]
  verdict macro_$unit $ok [format "%s at (%.1f, %.1f), %s, expected %s %s" \
    [$inst getOrient] $x0 $y0 [$inst getPlacementStatus] $orient $where]
}

# Keep-outs: no row and no cell within a halo of a macro
set intruders 0
set macro_boxes {}
foreach inst [dict values $macro] {
  lassign [box $inst] x0 y0 x1 y1
  lappend macro_boxes [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
    [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
foreach row [$block getRows] {
  set b [$row getBBox]
  set row_box [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  foreach keep_out $macro_boxes {
    if {[overlaps $row_box $keep_out]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [box $inst]
  foreach keep_out $macro_boxes {
    if {[overlaps $cell $keep_out]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders rows or cells within $halo um of a macro"

# Macro spacing: abutted macros break the kit's well and Metal4 spacing rules
# (NW.b1 asks 1.8 um of PWell between wells on different nets)
set closest ""
foreach a [dict values $macro] {
  foreach b [dict values $macro] {
    if {[$a getName] >= [$b getName]} continue
    lassign [box $a] ax0 ay0 ax1 ay1
    lassign [box $b] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
    set gap [expr {hypot($dx, $dy)}]
    if {$closest eq "" || $gap < [lindex $closest 0]} {
      set closest [list $gap [$a getName] [$b getName]]
    }
  }
}
lassign $closest gap first second
verdict macro_spacing [expr {$gap >= 1.8}] \
  [format "closest macros %s and %s, %.2f um apart, at least 1.8 um" $first $second $gap]

# Pins: each interface on its edge and in its gap
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set b [$pin getBBox]
  return [list [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]]
}
proc between {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}
lassign [box [dict get $macro u_score1]] - - - score1_top
lassign [box [dict get $macro u_score0]] - score0_bottom - -
lassign [box [dict get $macro u_list0a]] - - list_a_east -
lassign [box [dict get $macro u_list0b]] list_b_west - - -
lassign [box [dict get $macro u_model1]] model1_west - - -
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $name] x y
  if {[string match am_* $name]} {
    set ok [expr {abs($x - [um [[$block getDieArea] xMin]]) < 1 && [between $y $score1_top $score0_bottom]}]
    set want "west edge between the score buffers"
  } elseif {[string match ml_* $name] || [string match word_* $name]} {
    set ok [expr {abs($y - [um [[$block getDieArea] yMax]]) < 1 && [between $x $list_a_east $list_b_west]}]
    set want "north edge between u_list0a and u_list0b"
  } elseif {$name in {clk rst_n}} {
    set ok [expr {abs($y - [um [[$block getDieArea] yMin]]) < 1 && $x < $model1_west}]
    set want "south edge west of u_model1"
  } elseif {$name eq "cfg_dout"} {
    set ok [expr {abs($x - [um [[$block getDieArea] xMax]]) < 1}]
    set want "east edge"
  } else {
    set ok [expr {abs($y - [um [[$block getDieArea] yMin]]) < 1 && [between $x $list_a_east $list_b_west]}]
    set want "south edge between u_list1a and u_list1b"
  }
  if {!$ok} {
    dict lappend sides $want $name
  }
}
verdict pin_sides [expr {[dict size $sides] == 0}] \
  [expr {[dict size $sides] ? "misplaced: $sides" : "every pin on its edge and in its gap"}]

# Root clock gates: within 200 um of the clock pin
lassign [pin_box clk] clock_x clock_y
set far {}
set roots 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![regexp {^[^./]+[./][^./]+$} [$inst getName]]} continue
  incr roots
  lassign [$inst getLocation] x y
  set distance [expr {abs([um $x] - $clock_x) + abs([um $y] - $clock_y)}]
  if {$distance > 200} {
    lappend far [$inst getName]
  }
}
verdict root_gates [expr {$roots > 0 && ![llength $far]}] \
  "$roots root gates, [llength $far] beyond 200 um of clk: $far"

# Slot-table fence
set region [$block findRegion slot_table]
set members 0
set outside 0
if {$region ne "NULL"} {
  set fence [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      if {$x < [$fence xMin] || $x > [$fence xMax] || $y < [$fence yMin] || $y > [$fence yMax]} {
        incr outside
      }
    }
  }
}
verdict slot_fence [expr {$members > 0 && $outside == 0}] "$members slot registers in the fence, $outside outside"

# Routing layers and the grid: signals up to Metal5, supplies on Metal5 and
# TopMetal1 at most, nothing on the chip's TopMetal2
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
verdict grid_layers [expr {$supply_layers eq {Metal1 Metal5 TopMetal1}}] "supply straps on $supply_layers"

# Scan chains: traced from each scan_in to its scan_out
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
# Scan inputs and ports that a net reaches through buffers alone, since the
# resizer buffers the longer chain links
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 am_clk 7 cfg_clk}
set seen {}
set lengths {}
foreach {chain clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -not -glob $loads {port *}]
    if {[llength $next] > 1} {
      set problem "net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    if {![llength $next]} {
      if {"port scan_out\[$chain\]" ni $loads} {
        set problem "ends at net [$net getName] without reaching scan_out\[$chain\]"
      }
      break
    }
    set next [lindex $next 0]
    if {[dict exists $seen [$next getName]]} {
      set problem "passes [$next getName] twice"
      break
    }
    dict set seen [$next getName] 1
    if {[clock_of $next] ne $clock} {
      set problem "[$next getName] is clocked by '[clock_of $next]'"
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }

  # The last flop may not be a synchronizer's first stage: a flop whose data
  # comes straight from a flop of another clock, or from a tie cell
  if {$problem eq "" && [llength $flops]} {
    set last [lindex $flops end]
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] ||
          ([$driver findITerm CLK] ne "NULL" && [string match sg13g2_*df* [[$driver getMaster] getName]] &&
           [clock_of $driver] ne $clock)} {
        set problem "ends on the synchronizer first stage [$last getName]"
      }
    }
  }
  dict set lengths $chain [llength $flops]
  verdict chain_$chain [expr {$problem eq "" && [llength $flops] > 0}] \
    "[llength $flops] flops on $clock[expr {$problem eq "" ? "" : ", $problem"}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict chains_cover [expr {[dict size $seen] == $scan_flops && $plain == 0}] \
  "[dict size $seen] of $scan_flops scan flops on the chains, $plain flops without scan"
set core_lengths [lmap chain {0 1 2 3 4 5} {dict get $lengths $chain}]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict chains_balanced [expr {$longest - $shortest <= 0.05 * $longest + 2}] \
  "clk chains of $shortest to $longest flops"

# Power feed points of the sign-off configuration: each on a TopMetal1 strap
# of its net, five within 5 um of the north edge and five of the south edge.
# scripts/power_sources.tcl writes them afresh when the outline grows.
set toml [read [open signoff/vse.toml]]
foreach name {VDD VSS} {
  set points {}
  if {[regexp -line "^sources\\.$name = (.*)$" $toml -> list]} {
    set points [regexp -all -inline {\["TopMetal1", *([0-9.]+), *([0-9.]+)\]} $list]
  }
  set on 0
  set north 0
  set south 0
  foreach {- x y} $points {
    set dbx [expr {round($x * [$block getDbUnitsPerMicron])}]
    set dby [expr {round($y * [$block getDbUnitsPerMicron])}]
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" &&
            $dbx >= [$shape xMin] && $dbx <= [$shape xMax] && $dby >= [$shape yMin] && $dby <= [$shape yMax]} {
          incr on
          if {$y > $core_y1 - 5} {
            incr north
          } elseif {$y < $core_y0 + 5} {
            incr south
          }
          break
        }
      }
    }
  }
  verdict power_sources_$name [expr {[llength $points] == 30 && $on == 10 && $north == 5 && $south == 5}] \
    "[expr {[llength $points] / 3}] feed points, $on on $name TopMetal1 ($north north, $south south)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
