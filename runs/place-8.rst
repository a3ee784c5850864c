Placement at density 0.50 with the 40% slot fence
=================================================

Runs on commits ``886676e`` (grt-3, stopped in the clock tree) and ``410bc23`` (place-8),
8 threads. Both place the same floorplan at a target density of 0.50, with the slot-table
fence filled to 40%, and differ only in when chained rebuffer cells are removed.

Spreading the cells lengthened the wires, and the unrepaired slack fell from -7.38 ns
(grt-2, density 0.62) to -9.65 ns. In grt-3 the chains were removed after both setup
rounds, as in place-7::

    [INFO FLW-0950] Removed 130 chained rebuffer cells.
    setup WNS -9.647 ns TNS -1821.1 ns before repair, -0.538 ns TNS -37.2 ns after (margin 0.2 ns)
    [INFO FLW-0950] Removed 100 chained rebuffer cells.
    setup WNS -0.780 ns TNS -17.1 ns, hold WNS -0.493 ns

The second round had reached -0.047 ns before the removal, so here the chains carried
signal over the longer wires rather than only adding delay. A trial that removed only runs
of four or more cells did worse after the first round (-0.740 ns) and was stopped. The
flow now removes chains after the first round only::

    setup WNS -0.099 ns TNS -0.3 ns, hold WNS -0.493 ns

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal clocks
     - grt-2 (0.62)
     - grt-3 (0.50, chains removed twice)
     - place-8 (0.50, once)
   * - setup WNS before repair
     - -7.376 ns
     - -9.647 ns
     - -9.647 ns
   * - setup WNS after placement
     - +0.177 ns
     - -0.780 ns
     - -0.099 ns
   * - setup TNS after placement
     - 0.0 ns
     - -17.1 ns
     - -0.3 ns
   * - hold WNS, fast corner
     - -0.470 ns
     - -0.493 ns
     - -0.493 ns
   * - design area
     - 2,777,841 um2
     -
     - 2,785,263 um2

The repair took 284 s in the first round and 108 s in the second, against 59 s and 8 s at
density 0.62. The worst paths are still the expander's captures from the tree banks.
