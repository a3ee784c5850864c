# SRAM pin edges, after global placement and ahead of scan stitching. A
# macro pin whose driver or capture register stands more than
# VSE_SRAM_PIN_REACH from it gets a buffer of its own in front of it, so
# that the long wire ends at a buffer, never at a macro pin with its
# 0.595 ns slew and 64 fF load limits. On route-8's extraction the drivers
# of the spine macros' address and BIST pins stood 400 to 900 um away, and
# their wires across the spine channel read up to 336 fF (runs/place-14.rst).
# The capture registers stay where the placer put them: the paths from the
# tree banks' registers were the block's worst (-0.588 ns from
# tree0_rdata[29] in signoff-4), while their inputs had 0.49 ns or more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(VSE_HALO)
set input_buffer [[ord::get_db] findMaster $::env(VSE_SRAM_PIN_BUFFER)]
set output_buffer [[ord::get_db] findMaster $::env(VSE_SRAM_DOUT_BUFFER)]
set reach $::env(VSE_SRAM_PIN_REACH)
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Free row space in front of a pin: the first row outward from the halo in
# which the cell overlaps no cell that this script has placed already
set ::sram_taken {}
proc sram_spot {side edge along width} {
  global sram_taken
  for {set row 0} {$row < 12} {incr row} {
    set key "$side [format %.2f $edge] $row"
    set clash 0
    if {[dict exists $sram_taken $key]} {
      foreach span [dict get $sram_taken $key] {
        lassign $span low high
        if {$along + $width / 2 > $low && $along - $width / 2 < $high} {
          set clash 1
          break
        }
      }
    }
    if {!$clash} {
      dict lappend sram_taken $key [list [expr {$along - $width / 2 - 0.5}] [expr {$along + $width / 2 + 0.5}]]
      return $row
    }
  }
  return -1
}

# Manhattan distance from a pin to the farthest of other pins
proc sram_distance {iterm others} {
  lassign [$iterm getAvgXY] found px py
  set far 0
  foreach other $others {
    lassign [$other getAvgXY] found x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  expr {double($far) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc sram_place {inst side edge along row_height halo {beside ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set extra [expr {$beside eq "" ? 0.0 : double([[$beside getMaster] getWidth]) / $dbu}]
  set across [expr {$side in {bottom top} ? $width + $extra : $height}]
  set row [sram_spot $side $edge $along $across]
  if {$row < 0} {
    return 0
  }
  set out [expr {$halo + 1 + $row * $row_height}]
  switch $side {
    bottom { set x [expr {$along - $width / 2}]; set y [expr {$edge - $out - $height}] }
    top    { set x [expr {$along - $width / 2}]; set y [expr {$edge + $out}] }
    left   { set x [expr {$edge - $out - $width}]; set y [expr {$along - $height / 2}] }
    right  { set x [expr {$edge + $out}]; set y [expr {$along - $height / 2}] }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$beside ne ""} {
    $beside setLocation [expr {round(($x + $width) * $dbu)}] [expr {round($y * $dbu)}]
    $beside setPlacementStatus PLACED
  }
  return 1
}

set ::sram_buffers {}
set sram_diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set buffers 0
set missed 0
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  incr macros
  set box [$macro getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]

  # Pins by net, with their side and position along it
  set inputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found px py
    set px [expr {double($px) / $dbu}]
    set py [expr {double($py) / $dbu}]
    set side [lindex [lsort -real -index 1 [list [list left [expr {$px - $x0}]] [list right [expr {$x1 - $px}]] \
      [list bottom [expr {$py - $y0}]] [list top [expr {$y1 - $py}]]]] 0 0]
    set edge [expr {$side eq "left" ? $x0 : ($side eq "right" ? $x1 : ($side eq "bottom" ? $y0 : $y1))}]
    set along [expr {$side in {bottom top} ? $px : $py}]

    set driver ""
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[[$other getInst] getName] ne [$macro getName]} {
        lappend loads $other
      }
    }

    # Data outputs: a buffer between the pin and a distant capture register
    if {[$iterm isOutputSignal]} {
      if {![llength $loads] || [sram_distance $iterm $loads] <= $reach} continue
      regsub -all {[./]} [$macro getName] _ macro_name
      set buffer_name "sram_dout_${macro_name}_[incr buffers]"
      set buffer [odb::dbInst_create $block $output_buffer $buffer_name]
      set out_net [odb::dbNet_create $block "${buffer_name}_net"]
      foreach load $loads {
        $load disconnect
        $load connect $out_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out_net
      lappend ::sram_buffers $buffer
      if {![sram_place $buffer $side $edge $along $row_height $halo]} {
        incr missed
      }
      continue
    }

    # Driven inputs; constants and nearby drivers are left alone
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[sram_distance $iterm [list $driver]] <= $reach} continue
    dict lappend inputs [list [$net getName] $side] [list $iterm $side $edge $along]
  }

  # One buffer for at most eight pins of a net on one side
  regsub -all {[./]} [$macro getName] _ macro_name
  dict for {key pins} $inputs {
    set net [$block findNet [lindex $key 0]]
    set pins [lsort -real -index 3 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set group [lrange $pins $first [expr {$first + 7}]]
      lassign [lindex $group 0] iterm side edge
      set along 0.0
      foreach pin $group {
        set along [expr {$along + [lindex $pin 3]}]
      }
      set along [expr {$along / [llength $group]}]
      set buffer_name "sram_pin_${macro_name}_[incr buffers]"
      set buffer [odb::dbInst_create $block $input_buffer $buffer_name]
      set out_net [odb::dbNet_create $block "${buffer_name}_net"]
      foreach pin $group {
        set pin_iterm [lindex $pin 0]
        $pin_iterm disconnect
        $pin_iterm connect $out_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out_net
      lappend ::sram_buffers $buffer
      # A diode beside the buffer's input, where its long wire ends. On
      # signoff-5 the one antenna net left was such a wire (ratio 334 at
      # sram_pin_u_list1b_u_mem_595/A): these buffers stand packed in rows
      # before the macro, and the repairs after routing found no room there.
      set diode [odb::dbInst_create $block $sram_diode "${buffer_name}_diode"]
      [$diode findITerm A] connect $net
      incr diodes
      if {![sram_place $buffer $side $edge $along $row_height $halo $diode]} {
        incr missed
      }
    }
  }
}
if {!$macros} {
  utl::error FLW 911 "No macro found for the SRAM pin edges"
}
if {$missed} {
  utl::error FLW 912 "$missed cells found no room in front of their SRAM pins"
}

global_connect
set outputs [llength [lsearch -all [lmap buffer $::sram_buffers {$buffer getName}] sram_dout_*]]
puts "SRAM pins: [llength $::sram_buffers] buffers on $macros macros, [expr {[llength $::sram_buffers] - $outputs}] at inputs and $outputs at data outputs; $diodes diodes at the input buffers"
