# Setup repair sometimes strings dozens of rebuffer cells one behind the
# other on a side branch of a deep path, and then gives up on that path
# (place-7: 64 buf_1 in a row ahead of a BIST compare; cts-3: 23 ahead of
# u_search.record_free). Such a run only adds delay.
#
# After the first setup repair at placement every rebuffer cell that another
# rebuffer cell drives is removed, and the second round buffers again where
# needed. After a later round only long runs go, VSE_REBUFFER_RUN cells or
# more that each drive nothing but the next: removing every chained cell
# after the second placement round cost 0.7 ns (grt-3), as some short runs
# are repeaters on long wires.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  remove_named_buffers $names "chained rebuffer cells"
}

proc remove_rebuffer_runs {} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set sinks {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [$load getInst]
        }
      }
      if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0 &&
          [string match rebuffer* [[lindex $sinks 0] getName]]} {
        dict set next [$inst getName] [[lindex $sinks 0] getName]
        dict set has_previous [[lindex $sinks 0] getName] 1
      }
    }
  }

  set names {}
  foreach head [dict keys $next] {
    if {[dict exists $has_previous $head]} continue
    set run [list $head]
    while {[dict exists $next [lindex $run end]] && [llength $run] <= [dict size $next]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= $::env(VSE_REBUFFER_RUN)} {
      lappend names {*}$run
    }
  }
  remove_named_buffers $names "rebuffer cells in runs of $::env(VSE_REBUFFER_RUN) or more"
}

proc remove_named_buffers {names what} {
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 908 "Removed [llength $names] $what."
  return [llength $names]
}

# One line of slack and electrical figures, for the repair steps' logs
proc repair_figures {label} {
  return [format "%s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.2f ns; slew %d, capacitance %d misses" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
