Placement with setup repair, and rebuffer chains removed
========================================================

Run on commit ``d335028`` (8 threads). Placement now repairs setup twice, once before
legalization and once after, each with a 0.2 ns margin. Up to place-6 the flow repaired
timing only after the clock tree, so the placed figures were unrepaired.

.. image:: place-7.png

The first try, with repair alone, ended 0.44 ns short::

    setup WNS -0.443 ns TNS -1.9 ns, hold WNS -0.619 ns
      -0.443    72  tree1_rdata[45]$_DFF_P_/Q -> bist_fail[9]$_DFF_PN0_/D
      -0.424    66  tree1_rdata[35]$_DFF_P_/Q -> u_search.u_expander.below[21]$_DFF_P_/D

The 72 cells of the worst path were a NOR3 followed by 64 ``rebuffer*`` buffers (buf_1)
in a row, each driving only the next, before the BIST compare. Repair had strung 182 such
chained cells in all. Removing them in a trial session on that database, before any further
repair, moved the WNS from -0.443 ns to +0.206 ns, so the chains only added delay. The flow
now removes every rebuffer cell that another rebuffer cell drives after each setup repair
(``flow/repair.tcl``)::

    [INFO FLW-0950] Removed 178 chained rebuffer cells.
    setup WNS -7.669 ns TNS -1160.0 ns before repair, 0.200 ns TNS 0.0 ns after (margin 0.2 ns)
    setup WNS 0.189 ns TNS 0.0 ns, hold WNS -0.619 ns

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal clocks
     - unrepaired
     - repaired, chains kept
     - repaired, chains removed
   * - setup WNS
     - -7.669 ns
     - -0.443 ns
     - +0.189 ns
   * - setup TNS
     - -1160.0 ns
     - -1.9 ns
     - 0.0 ns
   * - hold WNS, fast corner (repaired after the tree)
     - -0.619 ns
     - -0.619 ns
     - -0.619 ns

Design area after placement is 2,773,397 um2 (57% of the core, the flow's report). The worst
endpoints after repair are the active-list record costs and the frame control's pending flags,
with the expander's third level next. Repair took 59 s before legalization and 8 s after.
Not checked here: the placer's congestion estimate, which this run did not print.
