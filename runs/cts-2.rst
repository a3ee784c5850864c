Clock tree and global route on the placement with setup repair
==============================================================

Run on commit ``d335028`` (8 threads), from the place-7 database. The block's tree script
built the tree of ``clk``, and the clock-tree hook then repaired the tree's loads, setup
(0.1 ns margin) and hold. Global routing followed with per-layer capacities of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. Both results were set aside, and neither database
was kept.

Clock tree
----------

::

    Clock tree: latest sink 3.006 ns, earliest 2.637 ns; 88 cells delayed by 88 delay cells
    Clock tree: 49 trunk nets on the double-width rule, 3678 cells in all
    [INFO FLW-0950] Removed 5 chained rebuffer cells.
    setup WNS -0.864 ns TNS -0.9 ns (-1.264 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.938 ns before repair)

The only failing endpoint was the enable of the model loader's root gate::

    ml_tvalid (in)                              7.455   (4.25 ns budget after 2.788 ns mean arrival)
    u_gate_load.u_cell/GATE (sg13g2_slgcp_1)   8.898   arrival
    u_gate_load.u_cell/CLK                     8.521   clock, at the root
    slack                                      -0.864

The gate sits at the clock root, so its clock arrives 2.8 ns before the registers' while
the port's budget counts from the registers' mean arrival. No placement can recover that.
The RTL now enables the gate with ``ml_allow | load_busy``, both registered, so the loader is
clocked while a load may start (``rtl/vse.sv``, commit ``13e3010``).

Global route
------------

::

    Metal2     Vertical       826480        274707          66.76%
    Metal3     Horizontal    1078615        516695          52.10%
    Metal4     Vertical       833154        667110          19.93%
    Metal5     Horizontal    1036983        844910          18.52%
    [INFO GRT-0101] Running extra iterations to remove overflow.

.. list-table::
   :header-rows: 1

   * - congestion report
     - violations
     - vertical
     - total overflow
   * - after 5 extra rounds
     - 8,587
     - 8,119
     - 81,474
   * - after 15 extra rounds
     - 4,980
     - 4,580
     - 43,076

The run was stopped after 15 of 30 extra rounds, at about 40 s a round. Binned by 200 um,
the overflow lay between y = 800 and 1,400 um in two columns, at the spine's west end
(x = 1,000 to 1,200 um) and at the 20 um slot between its two columns (x = 1,800 to
2,200 um). The SRAMs block Metal1 to Metal4, so the spine is a wall 1,590 um long for
vertical wires. On the placed database 421 nets have pins both north and south of it, 378
of them with a pin east of its west end.

The floorplan now leaves 150 um between the spine's columns, with a soft placement
blockage in the gap, and Metal2 keeps 65% of its global-route capacity (adjustment 0.35)
in place of 35%, as the overflow was nearly all vertical. Not checked: detailed routing,
which this run did not reach.
