DRC, LVS and the project's checks on the route-1 final database
===============================================================

Runs on the final database and GDS of route-1 (commit ``a5168e7``, the RTL before
``339d933``), made while the pass on the frozen RTL was routing.

LVS and DRC
-----------

``signoff run signoff/vse.toml --only drc,lvs -j 4 --out build/signoff/old-drc``::

    PASS  lvs          13 of 13 items passed, 3295 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The DRC check runs the kit's decks in parts, one thread each. The parts that had reported
when this was written, read from their reports:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - errors
   * - four of the six maximal-set parts
     - 830 to 1,919 s
     - 0
   * - front end (active, poly, contacts, latch-up)
     - 13 minutes
     - 0
   * - wells (NWell, buried layer)
     - 1,063 s
     - 2,960 NW.b1 (PWell between NWells of different nets, 1.8 um)
   * - back end (metals and vias)
     - 671 s
     - 548 M4.b (Metal4 space or notch, 0.21 um)

Every one of the 3,508 errors lies at y = 922.14 to 922.32 um, along the seam where the
spine's two macro rows abut: ``u_tree1`` under ``u_tree0`` and ``u_bigram`` under
``u_trace`` stood 0.18 um apart. For example::

    M4.b   edge-pair: (2474.25,922.14;2477.06,922.14)|(2477.06,922.32;2474.25,922.32)

The floorplan now puts 5.04 um between the two rows (``VSE_SPINE_ROW_GAP``, commit
``f436a44``), which the lane channels give up; the outline is unchanged. The floorplan
check gained a macro-spacing line, which fails on the route-1 database ("closest macros
u_bigram.u_mem and u_trace.u_mem, 0.18 um apart") and passes on the new floorplan
(5.22 um).

The check itself ended in an error, so it gave no verdict on the errors above::

    ERROR drc          2 of 3 items passed, 11806 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

The part that timed out holds the latch-up rules LU.c and LU.c1 of the maximal set, run
flat on one thread; one other maximal-set part was still running with it. The GDS and
database agree (``gds/wires`` and ``gds/cells`` pass).

The project's checks
--------------------

``make check-scan check-reset check-sram check-clock check-power`` on the same database
(6_final.odb, with the flow's 6_final.spef where a check takes parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan shift through all eight chains of the final netlist
     - pass, each chain shifts exactly its length (1,642 to 1,643 on ``clk``, 78 on ``am_clk``, 102 on ``cfg_clk``)
     - 118 s
   * - four-state reset simulation
     - pass, no control output unknown over 899 samples
     - 33 s
   * - SRAM enabled without an access, final netlist
     - pass, 0 idle enables over 12 runs
     - 216 s
   * - insertion delay and spread from the corner pin
     - pass, 2.986 ns (at most 3.0), 0.519 ns (at most 0.6)
     - 54 s
   * - standard-cell power (estimate: typical corner, SRAMs typical-only)
     - full load 38.92 mW, partial load 4.22 mW, idle 2.95 mW; idle 7.6% (at most 15%), partial load 10.8% (at most 35%)
     - 428 s

Static IR-drop map
------------------

Drawn by ``scripts/ir_map.py`` from the drop results of signoff-1 (full-load power, fed at
the ten points per rail of ``signoff/vse.toml``):

.. image:: signoff-2-ir.png

::

    IR map: VDD worst 9.53 mV (0.79% of 1.2 V) at (194.34, 1486.40) um, u_score0.u_mem,
            VSS worst 9.23 mV (0.77% of 1.2 V) at (125.25, 1486.40) um, u_score0.u_mem

The worst point is the supply pin of ``u_score0``; among the standard cells the drop is
highest on the west edge at mid-height, between the two score macros and farthest from
the north and south feed points.
