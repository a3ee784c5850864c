Clock diodes beside their sinks, and the finishing round (diodes-1 to diodes-3)
================================================================================

The clock of signoff-9's database missed both caps by tails: insertion 3.122 ns (cap
3.0 ns) and spread 0.739 ns (cap 0.6 ns). This record finds the cause of most of the late
tail in the route stage, not in the tree, and fixes it there.

Where the tree's balance and the extraction part
------------------------------------------------

The arrival of ``clk`` at every pin of the clock network was written out at the slow
corner in three standalone OpenSTA sessions (the flow's ``run`` target, the flow's layer
RC), counted from the pin's first load, and compared sink by sink (10,107 register and
macro clock pins):

==========================================================  =========  =========  ========
database and parasitics                                      earliest   latest     spread
==========================================================  =========  =========  ========
``4_cts.odb``, placement estimate (what the balance sees)    2.099 ns   2.367 ns   0.268 ns
``5_1_grt.odb``, global-route estimate                       2.239 ns   2.784 ns   0.545 ns
``6_final.odb``, signoff-9's slow extraction                 2.383 ns   3.122 ns   0.739 ns
==========================================================  =========  =========  ========

The extraction is later than the tree's own estimate at every sink, by 0.27 to 0.88 ns
(mean 0.56 ns). A uniform offset would only move the insertion; it is the spread of the
offset that widens the skew. Against the global-route estimate the sinks correlate
poorly (0.16), so most of the difference arises after the global route.

Walking the latest path (``trans_costs[57]``) stage by stage, the largest single step was
the wire of the H-tree node net ``clkbuf_node_232_net`` into the delay cell
``clock_delay_3454``: 0.153 ns on the extraction against 0.011 ns on the global route.
That net was routed over 1,468 um (Metal4 860, Metal5 606) where its pins span some
620 um, and carried 273 fF. One of its loads is ``clock_diode_81``, 124 um below the
delay cell that it protects.

The route stage puts an antenna diode at every sink of a clock net over 200 um
(``flow/drt_antennas.tcl``), after the global route stage and its timing repair. Of
signoff-9's 2,003 clock diodes, 285 stood more than 20 um from their sink, and 280 of
those belong to sinks inside the slot-table fence: the diode was created outside the
fence's group, so the legalizer moved it out of the fence, up to 180.7 um, mostly to the
rows just above its north edge. Each such diode drags a stub of that length onto a gate,
branch or trunk net after the balance and after every timing repair before the route.
Grouped by the longest diode stub on the path from the root:

========================================  =======  ===========  ==========
sinks                                     count    mean         latest
========================================  =======  ===========  ==========
a stub of 50 um or more on the path        5,830    2.784 ns     3.122 ns
no stub of 50 um or more                   4,277    2.692 ns     2.867 ns
========================================  =======  ===========  ==========

Every one of the 165 sinks after 3.0 ns had such a stub on its path, and none of the 172
sinks before 2.52 ns (the ``u_gate_load`` tree, which lies outside the fence).

Change (diodes-1)
-----------------

In ``flow/drt_antennas.tcl`` a clock diode joins the group of its sink, so that the
legalizer keeps it inside the fence, and the step reports the diodes left more than
20 um from their sink. The pass ran from the route stage in a build folder of its own
with the earlier stages of signoff-9's build copied in (``make views``, 8 threads)::

    [INFO FLW-0973] Clock diodes: 2 more than 20 um from their sink, the farthest 33.7 um
    [INFO FLW-0971] Clock diodes: 2003 at the sinks of 508 clock nets over 200 um; antenna violations on the global routes: 126

(141 on signoff-9's route.)

Hold in the finishing round (diodes-2)
--------------------------------------

diodes-1's ECO ended at setup -0.149 ns and hold -0.020 ns on its extraction, and its
finishing round at setup +0.028 ns and hold -0.019 ns, at one scan input
(``u_bigram.read_q`` to ``u_word_end.s2_start``'s scan input, fast corner). The ECO had
repaired that input to +0.051 ns with its new nets at the wire-load model, and its route
took it below zero. The finishing round now repairs hold too, with the ECO's margin of
0.05 ns and the delay cells free (``flow/eco_finish.tcl``, ``VSE_ECO_FINISH_HOLD_MARGIN``);
diodes-2 is that round again on diodes-1's ECO result::

    sized (extracted; the drive buffers' nets at the wire-load model): setup WNS 0.036 ns TNS 0.0 ns, hold WNS -0.020 ns TNS -0.02 ns; slew 5, capacitance 0 misses
    hold repaired (extracted; the new nets at the wire-load model): setup WNS 0.036 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.00 ns; slew 5, capacitance 0 misses
    ECO finish: 16 cells added, 14 resized, 0 moved; 62 nets to route again
    figures: period_ns=8.5 setup_slack_ns=0.037485 hold_slack_ns=0.050774     (finish-check)

The drive buffer beside a weak driver (diodes-3)
------------------------------------------------

signoff-10 ran on diodes-2's database and failed its electrical check on one net::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst eco_finish_drive_220470/A 1.139 ns (at most 1), _69800_/A 1.128 ns (at most 1)

The finishing round had put its drive buffer for ``_05247_`` beside the one far load,
447 um from the driver, as the far-load rule of ``d022891`` does. That driver is an
``sg13g2_inv_1`` (6.24 kOhm of drive resistance against the buffer's 0.78 kOhm at the
slow corner), which then drove the whole 447 um of wire and the buffer's input alone.
The rule now applies only where the driver is at least as strong as the buffer (by the
Liberty ``drive_resistance``); otherwise the buffer stands beside the driver and takes
every load, as before ``d022891`` (``flow/eco_lib.tcl``). The drive buffer of finish-2,
whose driver was an ``sg13g2_buf_8``, is placed as it was. diodes-3 is the round again on
diodes-1's ECO result::

    ECO finish: net net18925, 9 of 12 loads beyond 300 um of the driver, buffered beside the nearest of them, 706 um away, at (1249.1, 293.1)
    ECO finish: 3 drive buffers (sg13g2_buf_8) on nets with a slew or capacitance miss
    hold repaired (extracted; the new nets at the wire-load model): setup WNS 0.036 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.00 ns; slew 4, capacitance 0 misses
    ECO finish: 16 cells added, 14 resized, 0 moved; 62 nets to route again
    figures: period_ns=8.5 setup_slack_ns=0.037995 hold_slack_ns=0.01805     (finish-check)

Results
-------

====================================================  =======================  ============================
figure (slow corner unless noted)                     signoff-9's pass         diodes-1 to -3
====================================================  =======================  ============================
route, extracted (signoff command, before the ECO)    -1.076 ns, -0.160 ns     -0.286 ns, -0.136 ns
ECO result, extracted                                 -0.018 ns, +0.008 ns     -0.149 ns, -0.020 ns
finishing round, extracted (setup, hold at fast)      +0.089 ns, +0.0067 ns    +0.038 ns, +0.018 ns
signoff command on the final database                 OPEN (mutants)           OPEN (mutants), signoff-11
clock insertion (``scripts/clock_insertion.tcl``)     3.122 ns                 3.076 ns
clock spread                                          0.739 ns                 0.670 ns
sinks after 3.0 ns (the three-session count above)    165                      66
earliest sink                                         2.383 ns                 2.406 ns
====================================================  =======================  ============================

The clock figures are those of ``make check-clock`` on the final databases (the finishing
round leaves the clock nets as they are).

What is left of the tails
-------------------------

All 66 sinks that still arrive after 3.0 ns hang below ``clkbuf_branch_1650`` of the
``u_gate_word`` tree. Their trunk, ``clkbuf_head_2`` through two repeaters to
``clkbuf_node_1625``, reads 1.885 ns at ``clkbuf_node_1625/X`` on the extraction against
1.464 ns on the global-route estimate and 1.332 ns on the tree's own; the wire into
``clkbuf_node_1623`` alone reads 0.172 ns against 0.064 ns. That is the trunk resistance
of ``runs/rc-clock-1.rst`` and ``doc/correlation.rst``, which the balance does not see.
The earliest sinks are those of the ``u_bist`` and ``u_gate_load`` trees (2.406 ns at
``u_bist.check1``), as before.
