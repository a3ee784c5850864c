# Netlist and scan chains of a stitched database, for the shift simulation:
#   ODB=PLACED.odb OUT=DIR openroad -no_init -exit scripts/scan_netlist.tcl
# writes DIR/vse.v and DIR/chains.txt (chain, clock port, flops).
source [file join [file dirname [info script]] write_netlist.tcl]

# Pins and ports that a net reaches through buffers and delay cells
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

# Clock port of a flop, back through buffers, inverters and clock gates
proc clock_port {inst} {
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

set out [open $::env(OUT)/chains.txt w]
set failed 0
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out "scan_out\[$chain\]"
  if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
    puts "FAIL chain $chain: no scan_in\[$chain\] net"
    incr failed
    continue
  }
  set net [$port_in getNet]
  set length 0
  set clocks {}
  set problem ""
  while {1} {
    set next {}
    set reached 0
    foreach entry [loads $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] eq $port_out} {
          set reached 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] > 1} {
      set problem "forks into [llength $next] scan inputs at net [$net getName]"
      break
    }
    if {$reached && [llength $next] == 0} {
      break
    }
    if {[llength $next] == 0} {
      set problem "ends at net [$net getName] without reaching $port_out"
      break
    }
    if {$length > 100000} {
      set problem "does not end"
      break
    }
    set flop [lindex $next 0]
    dict set clocks [clock_port $flop] 1
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "stops at the open output of [$flop getName]"
      break
    }
  }
  if {$problem ne ""} {
    puts "FAIL chain $chain $problem, after $length flops"
    incr failed
    continue
  }
  set clock_list [dict keys $clocks]
  if {[llength $clock_list] != 1} {
    puts "FAIL chain $chain mixes clocks: $clock_list"
    incr failed
    continue
  }
  puts $out "$chain $clock_list $length"
  puts "chain $chain: $length flops on $clock_list"
  incr total $length
}
close $out

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "$total flops on the chains, $scan_flops scan flops in the design"
if {$total != $scan_flops} {
  puts "FAIL [expr {$scan_flops - $total}] scan flops are on no chain"
  incr failed
}
exit [expr {$failed > 0}]
