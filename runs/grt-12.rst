Global route with the slot fence lifted
=======================================

Run on commit ``4cbf39f`` (8 threads) from synthesis of the frozen RTL. Two changes
since grt-11. The slot-table fence's south edge now stands 60 um above ``u_model1``'s
halo (``VSE_SLOT_FENCE_LIFT``), so the logic at that macro's north-facing pins has room
and the fence's nets no longer squeeze past its north-west corner (design review R25).
The step repairs hold once more after its second route, and routes a third time.

::

    Total          3163642        980856           31.00%             0 /  0 /  0    (first route, 56 s)
    [INFO FLW-0951] Global route, before repair: setup WNS -1.693 ns TNS -354.4 ns, hold WNS -0.562 ns TNS -98.70 ns; slew 583, capacitance 12 misses
        final |      22 |     113 |       84 |      0 |    58 |    +0.0% |   -0.118 |  -0.5 |  -0.4 |   9 | _75725_/GATE
        final |       0 |      22 |            0 |    +0.4% |  -0.149 |  -0.156 | u_word_end.s4_match[21]$_DFF_P_/SCD     (hold, 1,045 s)
    [INFO FLW-0951] Global route, after repair: setup WNS -0.658 ns TNS -7.6 ns, hold WNS -0.182 ns TNS -1.03 ns; slew 74, capacitance 4 misses
        final |       0 |     126 |            0 |    +0.1% |   0.050 |   0.000 | trans_costs[30]$_DFF_P_/SCD             (second hold round, 256 s)
    [INFO FLW-0951] Global route, after the second hold repair: setup WNS -0.254 ns TNS -5.8 ns, hold WNS 0.004 ns TNS 0.00 ns; slew 72, capacitance 3 misses

.. list-table::
   :header-rows: 1

   * - global route
     - grt-11 (fence on the halo)
     - grt-12 (fence 60 um higher)
   * - overflow, first route
     - 89 (475 s)
     - 0 (56 s)
   * - setup WNS before repair
     - -3.109 ns
     - -1.693 ns
   * - overflow, last route
     - 128
     - 0
   * - setup WNS, TNS at the end
     - -1.148 ns, -101.4 ns
     - -0.254 ns, -5.8 ns
   * - hold WNS, TNS at the end
     - -0.802 ns, -529 ns
     - +0.004 ns, 0
   * - slew, capacitance misses at the end
     - 261, 10
     - 72, 3

The hot spot at ``u_model1``'s corner is gone, and with it every overflowed edge. The
second hold round found 137 endpoints after the second route and mended them with 126
buffers, and the third route left no overflow either. Setup moves by about 0.4 ns from
one route to the next on the same cells, so what is left (-0.25 ns, slew misses on 72
nets) goes to the ECO on extracted parasitics. The first hold round again spent most of
its iterations on one scan-data endpoint that it could not mend. Cells without macros,
taps and fill: 66,078; design area 2,945,905 um2 (60%). Detailed routing started from
this database.
