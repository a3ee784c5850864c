# Hand-off from synthesis, the first step that reads the constraints.

# The constraints must name only what exists: read them again with object
# lookups that stop on an empty match, since a bare miss is only a warning.
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $lookups {
  rename ::$command ::vse_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::vse_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      utl::error FLW 920 "Constraint names nothing: COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(VSE_SDC)
foreach command $lookups {
  rename ::$command {}
  rename ::vse_$command ::$command
}

# The flow times shift paths too, so that hold repair covers the scan chains:
# scan_en is left free here, and the signoff modes hold it by case analysis.
# It changes only between shift and capture, with a whole shift period to
# spare, so it arrives with the clock and only its own tree is timed.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
