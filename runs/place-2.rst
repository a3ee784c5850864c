Placement with the constraints of every mode
=============================================

This run took the RTL with the reworked expander through placement, with the
constraints rewritten after the first early sign-off run. It is the reference
for the clock tree stage.

.. image:: place-2.png

Constraints
-----------

``signoff run --early`` on the place-1d database failed two checks::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 12 of 48 exceptions match no path in any mode: set_max_delay at constraints/vse_func.sdc:110, ...
    FAIL  sdc          25 of 31 items passed
            fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

No signal crosses between ``am_clk`` and ``cfg_clk``, so their four bounds went.
The limits give the scan ports a budget only in shift and the functional ports
only in the functional and BIST modes. Elsewhere a port now has a delay of 0 on
its own clock, which keeps its hold check, and a ``set_max_delay`` of one period
(8.5 ns, or 40 ns in shift) on all its paths. The early run on the same
database then passed::

    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    SIGNOFF PARTIAL vse (not signed off): 4 passed; not applicable: placement

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-1d
     - place-2
   * - logic cells after synthesis (buffers aside)
     - not kept
     - 34,854
   * - flops, all behind a scan mux
     - 9,837
     - 9,895
   * - setup WNS, slow corner
     - -12.233 ns
     - -6.704 ns
   * - setup TNS
     - -5999.5 ns
     - -4044.0 ns
   * - hold WNS, fast corner (not yet repaired)
     - -0.572 ns
     - -0.564 ns
   * - cells placed, macros aside
     - 53,269
     - 52,167
   * - utilization after placement
     - 59%
     - 59%
   * - overflowed tiles in the placer's routing estimate
     - 30.3%
     - 30.8%

Slack is the flow's own, from the placer's parasitic estimate with ideal
clocks, 5% derate and 3% setup uncertainty. The worst path into each unit,
from a second reading of the same database with the same constraints (its
worst path reads 0.4 ns worse than the flow's report, which we have not run
down):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - cells
     - start
     - end
   * - -7.10
     - 49
     - ``u_search.u_expander.tag2[84]``
     - ``u_search.u_expander.saved[1][190]``
   * - -5.79
     - 33
     - ``u_traceback.state[0]``
     - ``u_traceback.cand_found``
   * - -5.54
     - 37
     - ``u_search.u_expander.tag2[84]``
     - a leaf clock gate's enable in the search group
   * - -4.43
     - 32
     - ``u_search.u_expander.tag2[84]``
     - ``u_tree0.u_mem/A_MEN``
   * - -1.61
     - 35
     - ``u_search.u_active_mgr.parity``
     - ``u_search.record_costs[35]``
   * - -1.57
     - 27
     - ``u_word_end.m_target[0]``
     - ``u_word_end.m_target[25]`` (the slot merge loop)
   * - +0.05
     - 29
     - ``model1_rdata[30]``
     - ``u_search.u_lane1.move2[10]``

At about 0.15 ns a cell, 8.5 ns holds some 40 cells of logic with wires; the
expander's tag compare and the traceback's candidate search need another stage
in the RTL before the flow can close them.

Unchecked
---------

No timing repair runs at placement, so these are the unrepaired figures. The
placer's routing estimate flags 31% of its tiles, which global routing has not
yet confirmed or cleared. Static drop was not run.
