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
     - not reached (below)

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

Its detailed routing ended with no violation; the signoff command's extraction of that
result and ``scripts/clock_insertion.tcl`` on it were running when the machine that held
the experiment's build folder was replaced, and its results were lost with the folder. So
the experiment has no figure on an extraction, and nothing of it was committed: on its
global-route estimate it raised the latest arrival by 0.20 ns and the spread by 0.09 ns
against the flow's, and it made setup at global route worse (-0.455 against -0.196 ns).

What it shows: a tree balanced on the higher resistance still balances in whole delay
cells, and the shortest tree (``u_gate_load``) then arrives last behind its root delay
cell. Raising the estimate alone does not bring insertion under 3.0 ns; the long trunks'
resistance itself has to come down (wider or thicker metal on the trunks, fewer cuts) or
the trunks have to get shorter.
