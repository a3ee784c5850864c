# Logic patch for signoff-16's finishing result (the RTL of f2be0d3 on the
# flow of 90b3bc8), sourced by flow/eco_patch.tcl. Names are that database's;
# each helper stops when one is missing, so the patch applies to no other.
#
# _75585_ (nand2) merges two wires from south of the tree column, net9776
# (from wire9780 by way of wire9779, wire9778 and wire9777) and net9830 (from
# wire9834 by way of wire9833, wire9832 and wire9831), all buffers; _65125_
# (nand2) merges that with u_search.u_expander.head_valid, and through
# fanout18193 and wire18194 drives the GATE pins of _76134_ and its copies.
# Copies 1 to 4 and _76134_ itself stand south of the column, with their
# antenna diodes: the 15 loads of net18193. The clones take the south-side
# ends of the two wires (net9779 and net9833), head_valid through a buffer of
# its own, and drive those loads through a buffer; wire18194 then drives
# nothing and goes. The originals keep their
# other loads (_65120_, _75587_, rebuffer19124, fanout18193's three).

set block [ord::get_db_block]
set south_a [patch_pin_net wire9779 A]
set south_b [patch_pin_net wire9833 A]
set head_valid [patch_pin_net _65125_ B]
set old_enable [patch_pin_net wire18194 X]
if {[$south_a getName] ne "net9779" || [$south_b getName] ne "net9833"} {
  utl::error FLW 989 "ECO patch: the column crossings are not those of signoff-16"
}

set merged [odb::dbNet_create $block eco_patch_merge]
set enable [odb::dbNet_create $block eco_patch_enable]
set south_enable [odb::dbNet_create $block eco_patch_south_enable]
patch_add eco_patch_75585 sg13g2_nand2_2 1440.0 620.0 [list A $south_a B $south_b Y $merged]
# head_valid reaches the clone through a buffer of its own, 8 um below
# _65125_'s B pin, where head_valid's wire already runs: loaded directly
# with the wire round the column, the flop's own paths in the expander
# missed by up to 0.614 ns (first trial of this patch)
set head_valid_south [odb::dbNet_create $block eco_patch_head_valid]
lassign [[[patch_inst _65125_] findITerm B] getAvgXY] - hx hy
patch_add eco_patch_head_buffer sg13g2_buf_4 [expr {$hx / double([$block getDbUnitsPerMicron])}] \
  [expr {$hy / double([$block getDbUnitsPerMicron]) - 8.0}] [list A $head_valid X $head_valid_south]
patch_add eco_patch_65125 sg13g2_nand2_2 1430.0 610.0 [list A $merged B $head_valid_south Y $enable]
patch_add eco_patch_buffer sg13g2_buf_16 1360.0 520.0 [list A $enable X $south_enable]

set loads {}
foreach iterm [$old_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
if {[llength $loads] != 30} {
  utl::error FLW 988 "ECO patch: [$old_enable getName] has [expr {[llength $loads] / 2}] loads, not the 15 of signoff-16"
}
patch_move_loads $loads $old_enable $south_enable
patch_remove_idle_buffer wire18194
