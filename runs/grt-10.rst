Global route as the block's own step
====================================

Run on commit ``36ed380`` (8 threads) from the clock tree of cts-4, with the block's own step
(``flow/grt.tcl``): route, repair on global-route parasitics, legalize, route the whole
block again, repair antennas. Layer adjustments 0.1 (Metal2), 0.2 (Metal3), 0.1 (above).

::

    Took 500 seconds: global_route ... -allow_congestion -verbose
    [INFO FLW-0951] Global route, before repair: setup WNS -3.364 ns TNS -697.6 ns, hold WNS -0.457 ns TNS -125.60 ns; slew 949, capacitance 25 misses
    [INFO RSZ-0038] Inserted 246 buffers in 266 nets.              (repair_design, 455 s)
    final |  28 | 165 |  84 | 0 | 60 | +0.0% | -0.216 | -0.4 | -0.4 | 6 | u_word_end.m_write\[7\]$_DFF_PN0_/D
    [INFO RSZ-0046] Found 868 endpoints with hold violations.     (repair_timing -hold, 1,276 s)
    Took 630 seconds: global_route -congestion_report_file .../congestion_post_repair.rpt ...
    [INFO FLW-0951] Global route, after repair: setup WNS -2.778 ns TNS -61.0 ns, hold WNS -0.338 ns TNS -38.33 ns; slew 291, capacitance 9 misses
    [INFO GRT-0012] Found 742 antenna violations.
    [INFO GRT-0015] Inserted 496 diodes.

Before repair the misses were mostly slew: 949 pins over the limit on global-route
parasitics, which the tree step's placement estimate had not shown (-0.557 ns there).
Slew repair and 600 rounds of setup repair brought setup to -0.216 ns on 6 endpoints on
the first route's parasitics, and hold repair cleared 868 endpoints, most of them scan
data pins of neighbouring flops.

The second route of the whole block then took other paths for many nets, and its overflow
rose from 192 to 1,059, 613 of it on Metal5 over ``u_model1`` and east of it along the
south edge (x = 500 to 1,000 um, y below 100 um), where east-west nets cross the macro row.
On its parasitics setup reads -2.78 ns again, though TNS is a tenth of what it was (-61 ns
against -698 ns), so a few long detours set the worst paths. The rest is left to the ECO
on the extracted routed database. Detailed routing started from this database.

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS
     - TNS
     - hold WNS
     - slew misses
     - overflow
   * - before repair
     - -3.364 ns
     - -697.6 ns
     - -0.457 ns
     - 949
     - 192
   * - after repair, same routes
     - -0.216 ns
     - -0.4 ns
     - (hold repaired next)
     -
     - 192
   * - after repair, routed again
     - -2.778 ns
     - -61.0 ns
     - -0.338 ns
     - 291
     - 1,059
