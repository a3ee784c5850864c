Global route on the mended floorplan
====================================

Run on commit ``f436a44`` (8 threads) from the cts-5 clock tree, with the block's own
step (``flow/grt.tcl``) and no antenna repair at this step.

::

    Total          3163642        969228           30.64%             5 /  4 / 89       (first route, 475 s)
    [INFO FLW-0951] Global route, before repair: setup WNS -3.109 ns TNS -729.2 ns, hold WNS -0.516 ns TNS -76.68 ns; slew 979, capacitance 26 misses
    final |  27 | 141 |  55 | 0 | 40 | +0.0% | -0.253 | -2.6 | -1.4 | 16 | u_tree1.u_mem/A_MEN      (setup repair, 195 s)
    [INFO RSZ-0046] Found 798 endpoints with hold violations.                                 (hold repair, 1,193 s)
    [INFO RSZ-0064] Unable to repair all hold checks within margin.
    Total          3163642        973531           30.77%             6 /  5 / 128      (second route, 316 s)
    [INFO FLW-0951] Global route, after repair: setup WNS -1.148 ns TNS -101.4 ns, hold WNS -0.802 ns TNS -529.26 ns; slew 261, capacitance 10 misses

.. list-table::
   :header-rows: 1

   * - global route
     - grt-10 (rows abutted, cts-4)
     - grt-11 (rows apart, cts-5)
   * - overflow, first route
     - 192
     - 89
   * - setup WNS before repair
     - -3.364 ns
     - -3.109 ns
   * - setup WNS after repair, same routes
     - -0.216 ns (6 endpoints)
     - -0.253 ns (16)
   * - overflow, second route
     - 1,059
     - 128
   * - setup, hold WNS after the second route
     - -2.778 ns, -0.338 ns
     - -1.148 ns, -0.802 ns
   * - slew misses after the second route
     - 291
     - 261

The overflow is much smaller on this floorplan, and detailed routing started from it.
The second route undoes part of the repair again: it routes every net afresh, the clock
nets too, so the arrivals that hold repair balanced against move, and hold reads -0.80 ns
with a TNS of -529 ns where repair had left it near zero. Repairing hold once more after
the second route, on its own parasitics, is the next change to this step; until then the
ECO round on the extracted database has to take it.
