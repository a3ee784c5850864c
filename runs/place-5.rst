Placement in CI after the timing rework of the search units
===========================================================

This is the CI run on commit ``bf5872d``, from a clean clone with an
empty HOME. It reached detailed placement, and the early sign-off and the floorplan check
passed on the result::

    === flow: passed in 476 s
    === signoff-early: passed in 93 s
    === floorplan-check: passed in 22 s
    === scan_shift: passed in 114 s
    PASS every chain shifts its pattern through in exactly its length
    PASS utilization 51.2% at the start and 57.6% placed, core 2639.5 x 1814.4 um (1.45:1)

.. image:: place-5.png

The expander now keeps its top three stack levels in registers, and the lanes and the
active-list manager hand items over through registers. In the flow's report after
placement, which runs sizing but no timing repair, the worst path is still in the
expander::

    setup WNS -7.839 ns TNS -1434.5 ns, hold WNS -0.606 ns
      -7.839    45  u_search.u_expander.test_bank$_DFFE_PP_/Q -> u_search.u_expander.third[12]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - logic cells after synthesis (buffers aside)
     - 39,088
     - 37,905
   * - flops
     - 10,443
     - 9,958
   * - setup WNS, slow corner, no timing repair
     - -7.281 ns
     - -7.839 ns
   * - setup TNS
     - -1163.5 ns
     - -1434.5 ns
   * - cells placed, macros aside
     - 57,967
     - 55,680
   * - utilization after placement
     - 57%
     - 58%

Most of the path is single-size buffer trees that sizing builds on the high-fan-out bank
and level selects. A separate script on the same RTL (global placement, ``repair_design``,
then ``repair_timing`` with a 0.5 ns margin) brought the expander to +0.38 ns and the
whole block to +0.38 ns with no negative endpoint. That figure is not from the flow: the
flow repairs timing only after the clock tree, so the placed target of -0.43 ns is not
yet shown by the flow itself.

Unchecked: global routing (the placer's estimate flags 30% of its tiles), the clock tree,
and hold repair.
