# Flow gates: an illegal macro or an unconnected supply stops the flow here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

# Macros: placed, inside the core, on the manufacturing grid, apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "Check: macro $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Check: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "Check: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Check: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a supply net, and each net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      puts "Check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "Check: $net grid: $message"
    incr faults
  }
}

if {$faults} {
  utl::error FLW 910 "$faults floorplan faults"
}
puts "Check: macros and supplies clean"
