The clock balanced on the extraction's wire resistance (experiment)
====================================================================

A second build folder, from the floorplan on, with one change to ``flow/layer_rc.tcl``
(not committed; the diff is given below), 8 threads as the flow's own, beside the pass of
signoff-7. The change comes from ``doc/correlation.rst``, Clock nets (clock-rc-1): the
extraction of eco-8's clock nets reads 1.05 ohm/um on trunks over 1 mm, cuts included,
where the tree was balanced on 0.21 ohm/um.

The change::

    Metal4, Metal5 layer resistance   0.63/0.68 ohm/um x 0.32  ->  0.44 ohm/um (RESOVER of the
                                                                   platform's OpenRCX rules)
    clock wire (set_wire_rc -clock)   0.21 ohm/um, 0.149 fF/um ->  1.05 ohm/um, Metal4's
                                      at the slow corner            0.166 fF/um x VSE_RC_C_SLOW

Figures (the flow's own lines; clock arrivals from a standalone OpenSTA run on the
global-route database with the global-route estimate of each build's layer RC):

.. list-table::
   :header-rows: 1

   * - stage
     - flow of signoff-7 (route-12)
     - experiment
   * - placement (ideal clocks)
     - +0.190 ns, hold -0.615 ns
     - the same (the placement estimate does not use these values)
   * - tree, after balancing (its own estimate)
     - latest sink 2.388 ns, earliest 2.000; 686 + 235 delay cells
     - latest 2.858 ns, earliest 2.507; 726 + 316 delay cells
   * - after the tree's repair
     - setup -0.004 ns, hold +0.050 ns
     - setup +0.076 ns, hold +0.050 ns
   * - global route, before repair
     - -2.060 ns, hold -0.181 ns, 249 slew misses
     - -1.766 ns, hold -0.088 ns, 301 slew misses
   * - global route, final
     - -0.196 ns, hold +0.013 ns, 40 slew misses
     - -0.455 ns, hold -0.085 ns, 45 slew misses; overflow 20
   * - clock arrivals on the global-route estimate
     - 2.265 to 2.764 ns (grt-18, the same flow)
     - 2.381 to 2.966 ns
   * - clock on the extraction (check-clock)
     - 3.160 ns, spread 0.750 ns (signoff-7)
     - 3.693 ns, spread 1.175 ns (exp-rc2, below)

The worst global-route figures of the experiment are on its own, higher, resistance, so
they are not comparable one for one with the flow's; only an extraction compares the two.

The latest sink of the experiment on its global-route estimate is ``load_wdata[51]`` on the
``u_gate_load`` tree (19 sinks over 1,325 x 608 um): the balancing put an
``sg13g2_dlygate4sd3_1`` of about 0.7 ns at that tree's root to match the large trees, and
that tree then arrives last. The balance works in steps of whole delay cells and takes
nothing back.

The route stage stopped, as route-10 did, in its antenna repair: ``[ERROR GRT-0232]
Routing congestion too high`` inside the second ``repair_antennas`` of
``flow/drt_antennas.tcl``, whose own incremental global route is not allowed congestion.
A second attempt in the same folder caught that error (a warning, then the full route of
the step, which allows congestion)::

    [WARNING FLW-0972] Antenna repair 2 stopped (GRT-0232); the full route below follows
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 2: 119

Its detailed routing ended with no violation, but the extraction of that result was lost
with the build folder when the machine was replaced. The experiment was run once more in
a build folder of its own from the floorplan, with the same two changes (the second a
``catch`` around each ``repair_antennas`` of ``flow/drt_antennas.tcl``), at 6 threads
beside the flow's own pass of signoff-8 (exp-rc2). The tree, placement and global route
gave the figures of the table to the picosecond; its route ended with no violation.

The signoff command's extraction of the routed database (``signoff run --only
parasitics,slack -D stage=5_3_fillcell``, before any ECO) and ``scripts/clock_insertion.tcl``
on its slow-corner SPEF (the kit's Liberty, as that script then read it)::

    latest   3.693 ns at u_search.u_expander.lane1_items[2]$_DFF_PN0_/CLK
    earliest 2.518 ns at bist_fail[3]$_DFF_PN0_/CLK
    FIGURE clock_insertion_ns 3.693
    FIGURE clock_spread_ns 1.175
    setup -0.224 ns on 12 endpoints (lane1_items[2] to the clock gate _75738_/GATE)
    hold -0.300 ns at the slow corner, -0.313 ns at the fast on 263 endpoints

against 3.160 ns and 0.750 ns on the flow's route (the clock nets are the same after the
ECO; signoff-8), and setup -1.076 ns, hold -0.160 ns on the flow's route before the ECO
(route-12). The tree balanced on the higher resistance is later by 0.53 ns and spreads
0.43 ns wider on the extraction, so the change was not taken.

What it shows: a tree balanced on the higher resistance still balances in whole delay
cells, and the shortest tree (``u_gate_load``) then arrives last behind its root delay
cell; on the extraction the expander's lane registers arrive latest. Raising the estimate
alone does not bring insertion under 3.0 ns; the long trunks' resistance itself has to come
down (wider or thicker metal on the trunks, fewer cuts) or the trunks have to get shorter.
