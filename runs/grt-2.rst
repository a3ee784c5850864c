Global route with the spine channel
===================================

Run on commit ``13e3010`` (8 threads): the load gate's registered enable, 150 um between
the spine's columns, and global-route adjustments of 0.35 on Metal2, 0.5 on Metal3 and
0.15 above. The core grew to 2,699.5 x 1,814.4 um, as the netlist's area crossed a step of
the 60 um rounding.

Placement and clock tree
------------------------

::

    setup WNS -7.376 ns TNS -1467.9 ns before repair, -0.160 ns TNS -0.7 ns after (margin 0.2 ns)
    [INFO FLW-0950] Removed 135 chained rebuffer cells.
    setup WNS 0.177 ns TNS 0.0 ns, hold WNS -0.470 ns
    Clock tree: latest sink 3.031 ns, earliest 2.630 ns; 408 cells delayed by 408 delay cells
    setup WNS -0.276 ns TNS -2.0 ns (-0.834 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.790 ns before repair)

After the tree the worst path ran from ``tree1_rdata[35]`` (clock at 2.993 ns) to
``u_search.u_expander.below[0]`` (2.575 ns), so 0.42 ns of the skew fell against it.
``scripts/clock_insertion.tcl`` on ``4_cts.odb`` with placement parasitics gave an
insertion of 3.044 ns at ``tree0_rdata[61]`` and a spread of 0.265 ns. The path to that
macro's clock pin holds three delay cells (1.17 ns) that the tree script added to balance
it, so the figure rests on the wire model of the estimate. The platform's clock-wire
resistance (2.49 mohm/um) is about four times that of Metal4 or Metal5, where the trunk
runs, so the routed figure is expected lower. It was not measured here.

Global route
------------

.. list-table::
   :header-rows: 1

   * - congestion report
     - violations
     - vertical
     - total overflow
   * - after 5 extra rounds
     - 1,198
     - 783
     - 2,155
   * - after 10
     - 1,007
     - 668
     - 1,833
   * - after 15
     - 1,085
     - 736
     - 1,732

The channel removed the spine's overflow (81,474 in grt-1 at the same point). What was left
did not converge and the run was stopped after 22 of 30 rounds. Binned by 50 um, the
vertical overflow formed two stripes along the top and bottom edges of the slot-table fence
(y = 400 to 500 um and 200 to 250 um, x = 200 to 850 um), and the horizontal overflow lay
along its east edge and at the north-west corner of ``u_model1``. The fence is exclusive, so
every net of its 1,344 registers leaves it, and the placer packed the hub's other cells
against its edges at the target density of 0.62, although cells fill only about a third of
the core's free area.

The next run places at a target density of 0.50, gives the slot registers a fence filled to
40% in place of 50%, and sets the adjustments to 0.3 on Metal2 and 0.4 on Metal3.
