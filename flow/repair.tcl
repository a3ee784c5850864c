# Setup repair sometimes strings dozens of rebuffer cells one behind the
# other on a side branch of a deep path, and then gives up on that path
# (place-7: 64 buf_1 in a row ahead of a BIST compare, 182 chained cells
# in all). After the first setup repair at placement every rebuffer cell
# that another rebuffer cell drives is removed, and the later rounds
# buffer again where needed. Removing them after a later round cost
# 0.7 ns (grt-3), as some are then repeaters on long wires.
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

  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 950 "Removed [llength $names] chained rebuffer cells."
  return [llength $names]
}
