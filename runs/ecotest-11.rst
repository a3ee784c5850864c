A second ECO round on eco-8's result (trials)
=============================================

Two trial rounds of ``flow/eco.tcl`` run by hand, outside ``make``, on eco-8's result
(``5_4_eco_1.odb``, the database of signoff-6), with signoff-6's own extraction as the
round's parasitics, each in a build folder of its own. Each result was judged by
``signoff run signoff/vse.toml --only parasitics,slack,electrical,antenna,routing -D
stage=5_4_eco_2`` with an ``--out`` of its own.

What changed in the ECO script for these trials (flow/eco.tcl, flow/eco.mk):

- **Drive buffers.** A net that ``repair_design`` leaves with a slew or capacitance miss
  on the extraction gets an ``sg13g2_buf_8`` beside its driver. On signoff-6 the worst
  slew misses (``item_word[7]`` and ``item_exit[1]``, 1.8 ns) sat on one-load nets whose
  routed wire ran 2,249 and 2,137 um for a half-perimeter of about 800 um: over the
  central SRAMs on Metal4 and Metal5 and down the channel between them. The placement's
  Steiner estimate that ``repair_design`` buffers by sees about 0.14 pF there; the
  extraction reads 0.51 pF. These nets were routed so by the route stage (route-11's
  ``5_3_fillcell.odb`` has the same wires), not by the ECO.
- **Antenna margin.** Each ``repair_antennas`` of the ECO takes the route stage's ratio
  margin (20%), and up to four repair rounds follow the route instead of two.
- ecotest-11b only: no new ``sg13g2_buf_2`` (with ``sg13g2_buf_1``, already barred).

Figures (the signoff command, slow corner; hold at the fast):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, failing endpoints
     - hold WNS
     - slew misses (slow)
     - antenna nets
     - routing
   * - eco-8 (signoff-6), the input
     - -0.086 ns, 1
     - +0.010 ns
     - 54
     - 2
     - pass
   * - ecotest-11a: round 2, drive buffers and margin
     - -0.331 ns, 78
     - +0.041 ns
     - 23
     - 0
     - pass
   * - ecotest-11b: as 11a, no new buf_2
     - -1.103 ns, 3
     - (not read)
     - 16
     - 0
     - pass

The round's own log (11a): ``repair_design`` left 46 slew misses on the extraction; 15
drive buffers took that to 18; the antenna repair before the route found 8 nets, one
round after the route 2, and the route then had none. 101 cells were added and 157 nets
routed again.

Diagnosis, read from OpenSTA on each result with its extraction (standalone, slow
corner, the functional constraints):

- 11a: the 78 failing endpoints are in the expander stack (``below_pair``, ``tag1_pair``,
  ``third_pair``). On one, ``fanout20401``, an ``sg13g2_buf_2`` that the round's
  ``repair_design`` added, drives 0.39 pF with 1.24 ns of slew; on another, the rerouted
  net of ``load_slew17536`` reads 0.46 pF and 0.42 ns of wire delay. New nets are timed at
  the wire-load model until they are routed, and routed nets in the channels under the
  SRAM rows detour.
- 11b: the expander paths pass; the three failing endpoints run through ``wire20405``, an
  ``sg13g2_dlygate4sd3_1`` on a net of six loads (0.23 pF, 1.49 ns). Its name is that of
  ``repair_design``'s wire buffers (the hold repair's cells are named ``hold``): with
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the repair took a delay cell as its
  smallest buffer. eco-9 showed the same on the routed database of this pass (below). The same path on eco-8 (``pick_slot[21]`` to ``held_cost[5]``)
  already had its capture register's clock 0.51 ns ahead of its launch register's and a
  chain of ten ``sg13g2_buf_2`` repeaters (2.1 ns).

Outcome: a second round trades antenna and slew misses for setup, because each round's
new nets are judged at the wire-load model until they are routed. The ECO stage keeps one
round (``VSE_ECO_ROUNDS = 1``); the drive buffers, the antenna margin and rounds, and the
bar on new ``sg13g2_buf_2`` are kept for that round. The remaining setup miss on this path
is the clock's spread (check-clock), which the ECO does not touch.

eco-9 (``make signoff`` at eb5bd85, the one round on route-12, which reads as route-11
did: -1.076 ns, hold -0.160 ns, 297 slew misses before the repair) stopped at the ECO's
gate: no antenna net, but setup -1.300 ns on 16 endpoints, worse than its input, and hold
-0.067 ns on 4. The worst path ends at the enable of the root clock gate
``u_gate_load.u_cell`` behind ``wire19993`` and ``wire19992``, an ``sg13g2_dlygate4sd3_1``
and an ``sg13g2_dlygate4sd1_1`` that ``repair_design`` put in as wire buffers (1.19 and
0.91 ns into 0.12 and 0.10 pF). Since then the delay cells are barred from
``repair_design``, the drive buffers and the setup repair, and freed for the hold repair
(``VSE_ECO_REPAIR_DONT_USE``).
