# Clock tree of clk
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::fanout $::env(VSE_CLOCK_FANOUT)
set ::repeater_distance $::env(VSE_CLOCK_REPEATER_DISTANCE)
set core [$block getCoreArea]
set ::core_box [list [expr {double([$core xMin]) / $::dbu}] [expr {double([$core yMin]) / $::dbu}] \
  [expr {double([$core xMax]) / $::dbu}] [expr {double([$core yMax]) / $::dbu}]]

# Keep-outs: the macros with their halo, where the rows are cut
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::keepouts [list \
    [expr {double([$box xMin]) / $::dbu - $::env(VSE_HALO)}] [expr {double([$box yMin]) / $::dbu - $::env(VSE_HALO)}] \
    [expr {double([$box xMax]) / $::dbu + $::env(VSE_HALO)}] [expr {double([$box yMax]) / $::dbu + $::env(VSE_HALO)}]]
}

# The slot-table fence takes only its own group, so clock cells that land
# inside it join the group; the legalizer would push them out otherwise.
set ::fence_group [$block findGroup slot_table]
set ::fence_boxes {}
if {$::fence_group ne "NULL"} {
  foreach box [[$::fence_group getRegion] getBoundaries] {
    lappend ::fence_boxes [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
      [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Nearest point outside every keep-out and inside the core. A point in a
# keep-out leaves it straight across one of its edges, and on across any
# keep-out next to it, whichever way is shortest.
proc free_spot {x y} {
  lassign $::core_box cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0 + 5), $cx1 - 5)}]
  set y [expr {min(max($y, $cy0 + 5), $cy1 - 5)}]
  set best ""
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    for {set round 0} {$round < 8} {incr round} {
      set blocked ""
      foreach box $::keepouts {
        if {[inside $px $py $box]} {
          set blocked $box
          break
        }
      }
      if {$blocked eq ""} break
      lassign $blocked x0 y0 x1 y1
      set px [expr {$dx < 0 ? $x0 - 3 : ($dx > 0 ? $x1 + 3 : $px)}]
      set py [expr {$dy < 0 ? $y0 - 3 : ($dy > 0 ? $y1 + 3 : $py)}]
    }
    if {$px <= $cx0 || $px >= $cx1 || $py <= $cy0 || $py >= $cy1} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lrange $best 1 2
}

# A new clock cell centred on a point, and the net that it drives
set ::cell_count 0
proc add_cell {master_name prefix x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "${prefix}_[incr ::cell_count]"
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {round(($x - double([$master getWidth]) / $::dbu / 2) * $::dbu)}] \
    [expr {round(($y - double([$master getHeight]) / $::dbu / 2) * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach box $::fence_boxes {
    if {[inside $x $y $box]} {
      $::fence_group addInst $inst
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $inst
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Split items {iterm x y} into count groups of near-equal size by cutting
# across the longer side of their box, again and again
proc split_items {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(ceil(double([llength $items]) * $first_count / $count))}]
  concat [split_items [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_items [lrange $sorted $first_size end] [expr {$count - $first_count}]]
}

# Clusters of at most limit items, each within a box of the given half
# perimeter, by cutting across the longer side
proc cluster_items {items limit diameter} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $diameter} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($count) / $limit)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first_size [expr {int(ceil(double($count) * ($parts / 2) / $parts))}]
  concat [cluster_items [lrange $sorted 0 [expr {$first_size - 1}]] $limit $diameter] \
    [cluster_items [lrange $sorted $first_size end] $limit $diameter]
}

# Tree bookkeeping for the delay pass: children of each clock cell, and
# the sink pins under each leaf driver
set ::children {}
set ::leaf_sinks {}
set ::trunk_nets {}

# A wire from a net at one point to another point, through repeaters about
# every repeater distance along an L, horizontal first. Returns the net
# that reaches the far end and the cell that drives it.
proc wire_to {net from to parent} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(floor($length / $::repeater_distance))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages + 1)}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set repeater [add_cell sg13g2_buf_16 clkbuf_repeater $x $y]
    [input_of $repeater] connect $net
    lappend ::trunk_nets $net
    dict lappend ::children [$parent getName] [$repeater getName]
    set parent $repeater
    set net [output_net $repeater]
  }
  if {$length > 200} {
    lappend ::trunk_nets $net
  }
  list $net $parent
}

# A small tree from a net at a point to sinks {iterm x y}, at most fanout
# loads a net, with the same number of levels above every sink
proc grow {net at parent items} {
  set count [llength $items]
  if {$count <= $::fanout} {
    foreach item $items {
      lassign $item iterm
      $iterm connect $net
      dict lappend ::children [$parent getName] [[$iterm getInst] getName]
    }
    return
  }
  set levels [expr {int(ceil(log($count) / log($::fanout) - 1e-9))}]
  set groups [expr {int(ceil(double($count) / pow($::fanout, $levels - 1)))}]
  foreach group [split_items $items $groups] {
    lassign [centroid $group] x y
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set buffer [add_cell [expr {$spread > 200 ? "sg13g2_buf_16" : "sg13g2_buf_8"}] clkbuf_branch $x $y]
    lassign [wire_to $net $at [list $x $y] $parent] far_net far_parent
    [input_of $buffer] connect $far_net
    dict lappend ::children [$far_parent getName] [$buffer getName]
    grow [output_net $buffer] [list $x $y] $buffer $group
  }
}

# An H-tree from a net at the root over a box: a node at the box's centre
# feeds the two halves across its longer side, down to taps that each grow
# a small tree to the sinks in their part of the box
proc h_tree {net at parent items levels box} {
  lassign $box x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lassign [wire_to $net $at $centre $parent] net parent
  set node [add_cell sg13g2_buf_16 clkbuf_node {*}$centre]
  [input_of $node] connect $net
  dict lappend ::children [$parent getName] [$node getName]
  if {$levels == 0} {
    grow [output_net $node] $centre $node $items
    return
  }
  lappend ::trunk_nets [output_net $node]
  lassign $centre xc yc
  set across [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  if {$across == 1} {
    set halves [list [list $x0 $y0 $xc $y1] [list $xc $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $yc] [list $x0 $yc $x1 $y1]]
  }
  set low {}
  set high {}
  foreach item $items {
    if {[lindex $item $across] <= [lindex $centre [expr {$across - 1}]]} {
      lappend low $item
    } else {
      lappend high $item
    }
  }
  foreach half $halves inner [list $low $high] {
    if {[llength $inner]} {
      h_tree [output_net $node] $centre $node $inner [expr {$levels - 1}] $half
    }
  }
}

# Clock pins on a net, apart from the driver
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Leaf buffers: registers in clusters of at most fanout within the leaf
# diameter, each behind a buffer at its centre. The kit's clock gate is too
# weak to drive registers itself within the clock pin slew limit.
proc leaf_buffers {sinks} {
  set buffers {}
  foreach part [cluster_items $sinks $::fanout $::env(VSE_CLOCK_LEAF_DIAMETER)] {
    lassign [centroid $part] x y
    set buffer [add_cell sg13g2_buf_4 clkbuf_leaf $x $y]
    foreach item $part {
      lassign $item iterm
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    dict set ::leaf_sinks [$buffer getName] [lmap item $part {lindex $item 0}]
    lappend buffers [list [input_of $buffer] {*}[location [input_of $buffer]]]
  }
  return $buffers
}

proc place_at {inst x y} {
  lassign [free_spot $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round(($x - double([$master getWidth]) / $::dbu / 2) * $::dbu)}] \
    [expr {round(($y - double([$master getHeight]) / $::dbu / 2) * $::dbu)}]
  $inst setPlacementStatus PLACED
  foreach box $::fence_boxes {
    if {[inside $x $y $box] && [$inst getGroup] eq "NULL"} {
      $::fence_group addInst $inst
    }
  }
}

# Sinks of a root net for its tree: its registers behind leaf buffers, a
# buffer at each macro's clock pins, and its leaf gates. A leaf gate is
# split into copies that share its enable, each placed among its own leaf
# buffers and driving them through one buffer, so that a gate never spans
# more than the gate diameter.
proc tree_sinks {net} {
  set block [ord::get_db_block]
  set gates {}
  set registers {}
  set macros {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend macros [$inst getName] [list $iterm {*}[location $iterm]]
    } elseif {[$master getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [list $iterm {*}[location $iterm]]
    } else {
      utl::error FLW 950 "Clock net [$net getName] drives [$inst getName]/[[$iterm getMTerm] getName], which the tree script does not handle"
    }
  }

  set sinks {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers_behind {}
    foreach iterm [loads $gated_net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        utl::error FLW 951 "Leaf gate [$gate getName] drives [$inst getName], which is no register"
      }
      lappend registers_behind [list $iterm {*}[location $iterm]]
    }
    if {![llength $registers_behind]} continue
    set buffers [leaf_buffers $registers_behind]
    set copy 0
    foreach part [cluster_items $buffers $::env(VSE_CLOCK_GATE_FANOUT) $::env(VSE_CLOCK_GATE_DIAMETER)] {
      lassign [centroid $part] x y
      if {$copy == 0} {
        set driver $gate
        set driver_net $gated_net
      } else {
        set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
        foreach pin {GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set driver_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
        $driver_net setSigType CLOCK
        [$driver findITerm GCLK] connect $driver_net
      }
      place_at $driver $x $y
      if {[llength $part] == 1} {
        # A copy with one leaf buffer drives it without a buffer between, so
        # that its clock pin sees the clock one stage later. The gate
        # enables were the worst endpoints in signoff-4, with the gate's
        # clock 0.8 ns ahead of the registers that launch into them.
        lassign [lindex $part 0] iterm
        $iterm connect $driver_net
        dict lappend ::children [$driver getName] [[$iterm getInst] getName]
      } else {
        set gate_buffer [add_cell sg13g2_buf_8 clkbuf_gate $x $y]
        [input_of $gate_buffer] connect $driver_net
        dict lappend ::children [$driver getName] [$gate_buffer getName]
        foreach item $part {
          lassign $item iterm
          $iterm connect [output_net $gate_buffer]
          dict lappend ::children [$gate_buffer getName] [[$iterm getInst] getName]
        }
      }
      [$driver findITerm CLK] disconnect
      lappend sinks [list [$driver findITerm CLK] {*}[location [$driver findITerm CLK]]]
      incr copy
    }
  }

  if {[llength $registers]} {
    lappend sinks {*}[leaf_buffers $registers]
  }

  dict for {name pins} $macros {
    lassign [centroid $pins] x y
    set buffer [add_cell sg13g2_buf_8 clkbuf_macro $x $y]
    foreach item $pins {
      lassign $item iterm
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    dict set ::leaf_sinks [$buffer getName] [lmap item $pins {lindex $item 0}]
    lappend sinks [list [input_of $buffer] {*}[location [input_of $buffer]]]
  }
  return $sinks
}

# Roots: the port's net feeds the root gates, placed beside the pin by the
# floorplan, and one head buffer for every other sink on it. Each root gate
# drives a head buffer of its own.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [loads $clock_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getPlacementStatus] eq "FIRM"} {
    lappend root_gates $inst
  }
}
if {![llength $root_gates]} {
  utl::error FLW 952 "No root clock gate on clk"
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $::dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $::dbu}]
set free_head [add_cell sg13g2_buf_16 clkbuf_head $pin_x [expr {$pin_y + 20}]]
foreach iterm [loads $clock_net] {
  if {[$iterm getInst] ni $root_gates} {
    $iterm disconnect
    $iterm connect [output_net $free_head]
  }
}
[input_of $free_head] connect $clock_net
set roots [list $free_head [output_net $free_head]]
foreach gate $root_gates {
  set head [add_cell sg13g2_buf_16 clkbuf_head {*}[location [$gate findITerm GCLK]]]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [loads $gated_net] {
    $iterm disconnect
    $iterm connect [output_net $head]
  }
  [input_of $head] connect $gated_net
  lappend roots $head [output_net $head]
}

# A root net whose sinks spread over more than half of the core in either
# direction takes an H-tree over their box, so that its taps are the same
# wire length from the root whatever the wire's resistance turns out to be.
# A compact one takes a trunk to a single tap.
lassign $::core_box cx0 cy0 cx1 cy1
set heads {}
foreach {head net} $roots {
  lappend heads [$head getName]
  set sinks [tree_sinks $net]
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $box x0 y0 x1 y1
  set levels [expr {$x1 - $x0 > ($cx1 - $cx0) / 2 || $y1 - $y0 > ($cy1 - $cy0) / 2 ? $::env(VSE_CLOCK_TREE_LEVELS) : 0}]
  h_tree $net [location [input_of $head]] $head $sinks $levels $box
  puts [format "Clock tree: %s, %d sinks over %.0f x %.0f um, %d H-tree levels" \
    [$net getName] [llength $sinks] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $levels]
}

# am_clk and cfg_clk get the same leaf buffers and gate copies, joined to
# their port nets again for the tree builder
foreach port {am_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach sink [tree_sinks $net] {
    [lindex $sink 0] connect $net
  }
}
puts "Clock tree: $::cell_count cells before balancing"

# Balance. The late arrival of clk at every sink is taken at the slow corner,
# with the flow's wire model for clock nets (flow/layer_rc.tcl). A cell whose whole
# subtree lacks at least twice the tolerance against the latest sink is
# delayed by that lack less the tolerance, highest first. A second round
# makes up for the delay cells' rough aim.
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [get_clocks clk]

proc arrival {pin} {
  set found ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach transition {rise fall} {
      set paths [$vertex path_iterator [sta::parse_rise_fall_arg $transition] max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne "clk"} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

proc subtree_latest {name} {
  if {[dict exists $::leaf_sinks $name]} {
    set latest ""
    foreach iterm [dict get $::leaf_sinks $name] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::sink_arrival $key]} {
        utl::error FLW 953 "No arrival of clk at $key"
      }
      set time [dict get $::sink_arrival $key]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  } else {
    set latest ""
    foreach child [dict get $::children $name] {
      set time [subtree_latest $child]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  dict set ::latest $name $latest
  return $latest
}

# Delay cells by their rough delay at the slow corner into a buffer's input
set ::delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.11}
proc delay_before {name delay} {
  set inst [[ord::get_db_block] findInst $name]
  set pin [input_of $inst]
  lassign [location $pin] x y
  set net [$pin getNet]
  $pin disconnect
  set total 0.0
  foreach {master time} $::delay_cells {
    while {$delay - $total >= $time * 0.8} {
      set cell [add_cell $master clock_delay $x $y]
      [input_of $cell] connect $net
      set net [output_net $cell]
      set total [expr {$total + $time}]
    }
  }
  $pin connect $net
  return $total
}

proc balance {name target added} {
  set lack [expr {$target - [dict get $::latest $name] - $added}]
  if {$lack >= 2 * $::tolerance} {
    set added [expr {$added + [delay_before $name [expr {$lack - $::tolerance}]]}]
    incr ::delayed
  }
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] {
      balance $child $target $added
    }
  }
}

set ::tolerance $::env(VSE_CLOCK_TOLERANCE)
foreach round {1 2} {
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing 1
  set ::sink_arrival {}
  set candidates [all_registers -clock clk -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      lappend candidates $pin
    }
  }
  foreach pin $candidates {
    set time [arrival $pin]
    if {$time ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set ::sink_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $time
    }
  }
  set ::latest {}
  set latest_sink 0.0
  set earliest ""
  foreach head $heads {
    set latest_sink [expr {max($latest_sink, [subtree_latest $head])}]
  }
  dict for {key time} $::sink_arrival {
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  if {$round == 1} {
    set target $latest_sink
  }
  set ::delayed 0
  set cells_before $::cell_count
  foreach head $heads {
    balance $head $target 0.0
  }
  puts [format "Clock tree: latest sink %.3f ns, earliest %.3f ns; %d cells delayed by %d delay cells" \
    $latest_sink $earliest $::delayed [expr {$::cell_count - $cells_before}]]
}
detailed_placement

# Trunk and branch nets take the double-width rule where VSE_CLOCK_TRUNK_NDR
# is set (flow/cts.mk)
if {$::env(VSE_CLOCK_TRUNK_NDR)} {
  foreach net [lsort -unique $::trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "Clock tree: [llength [lsort -unique $::trunk_nets]] trunk nets on the double-width rule, $::cell_count cells in all"
} else {
  puts "Clock tree: [llength [lsort -unique $::trunk_nets]] trunk nets at the default width, $::cell_count cells in all"
}
