ECO round on route-7
====================

``make eco`` (commit ``34eb976``, 8 threads) on route-7's routed and filled database,
17:04 to 17:44. The signoff command's extraction passed its 3 items in 388 s, and
``flow/eco.tcl`` read it (5_4_eco.rpt)::

    before: setup WNS -1.200 ns TNS -42.8 ns, hold WNS -0.137 ns TNS -1.32 ns; slew 2205, capacitance 25 misses
    repaired: setup WNS 0.052 ns TNS 0.0 ns, hold WNS 0.056 ns TNS 0.00 ns; slew 175, capacitance 25 misses
    ECO: 291 antenna nets on the routed wires before the repair
    ECO: 1143 cells added, 395 resized, 0 moved; 2135 nets to route again

The repair took 26 s for slew and capacitance (``repair_design``: 439 buffers in 545
nets, 259 cells resized), 40 s for setup (146 cells sized up) and a few seconds for hold
(42 buffers); the antenna repair on the routed wires put in 662 diodes. The "repaired"
figures are wrong: with the extracted parasitics loaded the resizer warned
``EST-0027 no estimated parasitics. Using wire load models`` and took the wires of the
nets it made as free. The signoff run on the final database (signoff-3) found setup
-4.24 ns at the slow corner on a path through ``fanout20015``, a ``sg13g2_buf_1`` from
this repair driving 630 fF with a 3.95 ns slew. The 25 capacitance misses did not change.

The incremental detailed route of the 2,135 nets converged (1,700 s)::

    round       0     1     2    3   4   5
    left    24750  4714  4179  131  14   0

    [INFO ANT-0002] Found 80 net violations.

80 antenna nets are left, and no antenna round follows the ECO's route
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 0``); the signoff command's antenna check judges them.
Eco-1 on the route-1 database (21,062 violations in its first round) still had 575
after 12 rounds when it was stopped.
