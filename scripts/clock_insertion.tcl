# Insertion delay and skew of clk from its corner pin at the slow corner, from the repository root:
#   ODB=4_cts.odb [SPEF=FILE.spef] [QUICK_CTS=1] openroad -no_init -exit scripts/clock_insertion.tcl
set max_insertion_ns 3.0
set max_spread_ns 0.6

proc stop {message} {
  puts "FAIL $message"
  exit 1
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  stop "no database: set ODB"
}
set quick [expr {[info exists ::env(QUICK_CTS)] && $::env(QUICK_CTS)}]

# Slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells: the flow platform's Liberty (revision 0.1.3), which the
# flow builds with and the signoff command times with, as flow/views.tcl
# reads it. The kit's own copy is a later revision whose delays differ: on
# signoff-8's database this script read 3.160 ns with it, 3.122 ns with the
# platform's.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc constraints/vse_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The tree builder names its buffers clkbuf*, which shows that a tree exists
proc tree_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} &&
        [string match clkbuf* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
# Before the flow has built its tree, QUICK_CTS=1 builds one here with the
# flow's settings, for an estimate. Nothing is written back.
set built_here 0
if {$quick && [tree_buffers] == 0} {
  set settings [join [lmap file [lsort [glob flow/*.mk]] {read [open $file]}] \n]
  set arguments {-sink_clustering_enable -repair_clock_nets}
  foreach {name flag} {CTS_BUF_DISTANCE -distance_between_buffers CTS_CLUSTER_SIZE -sink_clustering_size
                       CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_LIST -buf_list} {
    if {[regexp -line "^export $name \\??= *(.*)$" $settings -> value]} {
      lappend arguments $flag [string trim $value]
    }
  }
  if {[regexp -line {^export PRE_CTS_TCL \??= *\$\(FLOW_DIR\)/(\S+)} $settings -> hook]} {
    source flow/$hook
  }
  clock_tree_synthesis {*}$arguments
  set built_here 1
  puts "note: tree built in this session by clock_tree_synthesis $arguments, not legalized"
}
set buffers [tree_buffers]
if {$buffers == 0} {
  stop "no clock tree in $::env(ODB) (set QUICK_CTS=1 for an estimate before the tree is built)"
}

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing 1

# Arrival of the rising edge of a clock at a pin, late or early
proc arrival {pin min_max {clock_name clk}} {
  set found ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator [sta::parse_rise_fall_arg $transition] $min_max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock] || ![string match $clock_name $clock]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} {
          set found $time
        }
      }
      $iterator finish
    }
  }
  return $found
}

# Sinks: register clock pins, and every clock pin of the macros, on clk. A
# pin that only another clock reaches (port A of a score buffer) is left out.
set candidates [all_registers -clock clk -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  if {[string match *CLK [get_property $pin lib_pin_name]] && [lsearch -exact $candidates $pin] < 0} {
    lappend candidates $pin
  }
}
set sinks {}
set missing {}
foreach pin $candidates {
  if {[arrival $pin max] ne ""} {
    lappend sinks $pin
  } elseif {[arrival $pin max *] eq ""} {
    lappend missing [get_full_name $pin]
  }
}
# The delay of the chip's driver, modelled by the SDC's driving cell, lies
# before the pin: count from the first loads of the pin's net
set origin ""
set pin_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach load [get_pins -of_objects [get_nets [$pin_net getName]] -filter "direction == input"] {
  set time [arrival $load max]
  if {$time ne "" && ($origin eq "" || $time < $origin)} {
    set origin $time
  }
}
if {$origin eq ""} {
  stop "no arrival of clk at the loads of its pin"
}

set latest ""
set earliest ""
set earliest_early ""
set counted 0
set macro_pins 0
foreach pin $sinks {
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$early eq ""} {
    lappend missing [get_full_name $pin]
    continue
  }
  set late [expr {$late - $origin}]
  set early [expr {$early - $origin}]
  incr counted
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq "" || $late < [lindex $earliest 0]} {
    set earliest [list $late [get_full_name $pin]]
  }
  if {$earliest_early eq "" || $early < $earliest_early} {
    set earliest_early $early
  }
}
if {$counted == 0} {
  stop "no register or macro clock pin on clk"
}
if {[llength $missing]} {
  stop "[llength $missing] clock pins get no clock arrival, such as [lrange $missing 0 2]"
}

set insertion [lindex $latest 0]
set spread [expr {$insertion - [lindex $earliest 0]}]
puts "database $::env(ODB), slow corner, parasitics $parasitics, $buffers tree buffers"
if {$built_here} {
  puts "note: estimate on a tree built in this session"
}
puts [format "sinks on clk: %d (%d macro clock pins), counted from %.3f ns at the pin's first load" \
  $counted $macro_pins $origin]
puts [format "latest   %.3f ns at %s" {*}$latest]
puts [format "earliest %.3f ns at %s" {*}$earliest]
puts [format "FIGURE clock_insertion_ns %.3f" $insertion]
puts [format "FIGURE clock_spread_ns %.3f" $spread]
puts [format "FIGURE clock_spread_ocv_ns %.3f (latest late arrival against earliest early one)" \
  [expr {$insertion - $earliest_early}]]

set failed 0
if {$insertion > $max_insertion_ns} {
  puts [format "FAIL insertion delay %.3f ns is over %.1f ns" $insertion $max_insertion_ns]
  set failed 1
}
if {$spread > $max_spread_ns} {
  puts [format "FAIL spread %.3f ns is over %.1f ns" $spread $max_spread_ns]
  set failed 1
}
if {!$failed} {
  puts [format "PASS insertion %.3f ns (at most %.1f), spread %.3f ns (at most %.1f)" \
    $insertion $max_insertion_ns $spread $max_spread_ns]
}
exit $failed
