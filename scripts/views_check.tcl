# Port arcs of vse at one corner, either from its Liberty model read back with
# the LEF (VIEWS_SIDE=model) or from flat timing of the routed database with
# that corner's parasitics (VIEWS_SIDE=flat). Prints one ARC line a figure, in
# ns; scripts/views_check.sh compares the two sides.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}
foreach name {VIEWS_SIDE VIEWS_CORNER} {
  if {![info exists ::env($name)]} { fail "set $name" }
}
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)

# Checked ports: port, clock, direction
set ports {
  word_valid clk     output
  ml_tready  clk     output
  am_tready  am_clk  output
  cfg_dout   cfg_clk output
  ml_tvalid  clk     input
  word_ready clk     input
  am_tvalid  am_clk  input
  cfg_din    cfg_clk input
}
set periods {clk 8.5 am_clk 10.0 cfg_clk 40.0}

proc need {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
  return $::env($name)
}

# The drivers come from the kit's cells at this corner
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $macro_corners $corner]} { fail "unknown corner $corner" }
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib

if {$side eq "model"} {
  # The model as the chip reads it: an instance in an otherwise empty top
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef [need VIEWS_LEF]
  read_liberty [need VIEWS_LIB]
  set names [lsort -unique [concat [dict keys $periods] [lmap {port clock direction} $ports { set port }]]]
  if {![info exists ::env(VIEWS_WORK)] || ![file isdirectory $::env(VIEWS_WORK)]} { fail "set VIEWS_WORK to a folder for the top" }
  set wrapper [file join $::env(VIEWS_WORK) views_check_top_$corner.v]
  set file [open $wrapper w]
  puts $file "module views_check_top ([join $names {, }]);"
  foreach {port clock direction} $ports { puts $file "  $direction $port;" }
  foreach clock [dict keys $periods] { puts $file "  input $clock;" }
  puts $file "  vse u_vse ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design views_check_top
} elseif {$side eq "flat"} {
  # The routed database with this corner alone, as the sign-off timing reads it
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/${macro}_[dict get $macro_corners $corner].lib
  }
  read_db [need VIEWS_ODB]
  read_spef [need VIEWS_SPEF]
} else {
  fail "VIEWS_SIDE is model or flat"
}

# Clocks, the specification's drivers and loads, and no derate: the model
# leaves OCV to the chip's own derates
dict for {clock period} $periods { create_clock -name $clock -period $period [get_ports $clock] }
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports [dict keys $periods]]
if {$side eq "flat"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
foreach {port clock direction} $ports {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}
sta::worst_slack_cmd max

# Each figure counts from the drivers' inputs, so it holds the drivers'
# delay into the pins as the chip's timing of the model computes it
proc launch {port rf {side max}} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  if {$found eq ""} { fail "no $side arrival at $port ($rf)" }
  return [expr {$found * 1e9}]
}

proc worst_slack {port rf side} {
  set ends [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { fail "no $side path from $port ($rf)" }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

foreach {port clock direction} $ports {
  set period [dict get $periods $clock]
  foreach rf {rise fall} {
    if {$direction eq "output"} {
      puts [format "ARC %s %s clock_to_output_%s %.4f" $corner $port $rf [launch $port $rf]]
      # The model has the late clock-to-output alone, which the chip's hold
      # checks then use too
      if {$side eq "flat"} {
        puts [format "EARLY %s %s clock_to_output_%s %.4f" $corner $port $rf [launch $port $rf min]]
      }
    } else {
      puts [format "ARC %s %s setup_%s %.4f" $corner $port $rf [expr {$period - [worst_slack $port $rf max]}]]
      puts [format "ARC %s %s hold_%s %.4f" $corner $port $rf [expr {-[worst_slack $port $rf min]}]]
    }
  }
}
puts "ARCS DONE"
