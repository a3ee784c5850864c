# Layer and wire RC for each timing corner (LAYER_PARASITICS_FILE, in place
# of the kit's single nominal set in the platform's setRC.tcl).
#
# The signoff command extracts with the kit's nominal OpenRCX rules and
# takes the slow corner's capacitance at 1.12 times nominal and the fast
# corner's at 0.88 times; it gives each cut 20 ohm (Via1 to Via4). The
# kit's set has one capacitance for every corner and 2 ohm a cut. Against
# the slow corner's extraction of route-7 (grt-12's global routes estimated
# with the kit's set, 66,840 nets; scripts in doc/correlation.rst), the
# capacitance of nets over 20 fF was 1.11 to 1.25 times the estimate and
# their resistance 0.65 to 0.93 times it. So the kit's values are scaled:
# capacitance by VSE_RC_C_SLOW and VSE_RC_C_FAST, resistance by
# VSE_RC_R, and each cut takes the extraction's resistance.
set vse_rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# kOhm a cut, as the extraction's cut table
set vse_rc_cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
foreach vse_rc_name [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : [list default]}] {
  switch -glob $vse_rc_name {
    slow* { set vse_rc_c $::env(VSE_RC_C_SLOW) }
    fast* { set vse_rc_c $::env(VSE_RC_C_FAST) }
    default { set vse_rc_c 1.0 }
  }
  set vse_rc_r $::env(VSE_RC_R)
  foreach {layer r c} $vse_rc_layers {
    set_layer_rc -corner $vse_rc_name -layer $layer -resistance [expr {$r * $vse_rc_r}] -capacitance [expr {$c * $vse_rc_c}]
  }
  set_wire_rc -corner $vse_rc_name -signal -resistance [expr {2.07259E-03 * $vse_rc_r}] -capacitance [expr {1.73072E-04 * $vse_rc_c}]
  # Clock nets route on Metal4 and Metal5 only (flow/layers.tcl), so their
  # estimate is the mean of those two layers
  set_wire_rc -corner $vse_rc_name -clock -resistance [expr {(6.31424E-04 + 6.84051E-04) / 2 * $vse_rc_r}] \
    -capacitance [expr {(1.66454E-04 + 8.57431E-05) / 2 * $vse_rc_c}]
  foreach {via r} $vse_rc_cuts {
    set_layer_rc -corner $vse_rc_name -via $via -resistance $r
  }
}
