# Power of the workloads at one corner from their activity files, from the repository root:
#   ODB=DATABASE.odb CORNER=slow_1p08V_125C SPEF=FILE.spef SCOPE=TOP/bench/dut OUT=PREFIX
#   WORKLOADS="full_load=FILE.saif idle=FILE.saif ..." openroad -no_init -exit scripts/power_report.tcl
# writes PREFIX.groups (instances of the clock network, macros and the cells at the macro
# pins), and for each workload PREFIX_WORKLOAD.json (report_power), .annotation (pins by
# activity source) and .tsv (power of each instance in W).
foreach name {ODB CORNER SPEF SCOPE OUT WORKLOADS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# Corner
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells: the flow platform's Liberty, as the flow and the signoff
# command read it (scripts/clock_insertion.tcl says why)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $::env(ODB)
read_sdc constraints/vse_func.sdc
set_propagated_clock [all_clocks]

# The sign-off extraction names its divider in the header
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
puts "corner $corner, parasitics from $::env(SPEF)"

# Groups: the clock network (every cell that drives a clock net, gates included),
# the macros, and the cells at the macro pins: buffers, delay cells and ties on the
# way in, buffers and the capture flops on the way out
set block [ord::get_db_block]
array set group {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set group([[$iterm getInst] getName]) clock
      }
    }
  }
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

set inward {}
set outward {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set group([$inst getName]) macro
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outward $net
    } else {
      lappend inward $net
    }
  }
}

set pass_through {^sg13g2_(buf|inv|dlygate|dlyb)}
while {[llength $inward]} {
  set net [lindex $inward end]
  set inward [lrange $inward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists group([$inst getName])]} continue
    if {[regexp {^sg13g2_tie} $master]} {
      set group([$inst getName]) sram
    } elseif {[regexp $pass_through $master]} {
      set group([$inst getName]) sram
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [signal_net $input] ne "NULL"} {
          lappend inward [$input getNet]
        }
      }
    }
  }
}
while {[llength $outward]} {
  set net [lindex $outward end]
  set outward [lrange $outward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists group([$inst getName])]} continue
    if {[regexp {^sg13g2_s?df} $master]} {
      set group([$inst getName]) sram
    } elseif {[regexp $pass_through $master]} {
      set group([$inst getName]) sram
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [signal_net $output] ne "NULL"} {
          lappend outward [$output getNet]
        }
      }
    }
  }
}

set handle [open $::env(OUT).groups w]
foreach name [lsort [array names group]] {
  puts $handle "$name\t$group($name)"
}
close $handle

# Workloads
foreach entry $::env(WORKLOADS) {
  lassign [split $entry =] workload saif
  read_saif -scope $::env(SCOPE) $saif
  set prefix $::env(OUT)_$workload
  report_activity_annotation > $prefix.annotation
  report_power -format json -digits 6 > $prefix.json
  set handle [open $prefix.tsv w]
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $handle [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $handle
  puts "workload $workload from $saif"
}
