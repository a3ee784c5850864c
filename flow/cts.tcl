# After the tree: the trunk's rule, then the constraints again now that
# at_mean_arrival can see the tree, then setup and hold repair.

# Trunk: clock nets that drive only buffers and gates take the double rule
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

set ::clock_tree_built 1
read_sdc $::env(VSE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
