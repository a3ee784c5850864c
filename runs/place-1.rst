First placements of the full netlist
====================================

The first netlist of the whole RTL (36,000 logic cells, 9,776 flops, 13 macros)
went through the floorplan, scan replacement, grid, global placement, scan
stitching, sizing and detailed placement four times before it placed cleanly.
Each attempt stopped on a different fault of the flow, and each fault got a fix
in the flow scripts. The picture shows the clean placement (place-1d).

.. image:: place-1.png

Scan enable left to the resizer
-------------------------------

Sizing took most of the run::

    [INFO RSZ-0038] Inserted 8530 buffers in 1698 nets.
    Took 826 seconds: repair_design -verbose -match_cell_footprint

With the ``scan_en`` net cut from its 9,776 scan-enable pins, the same
``repair_design`` took 58 s, so nearly all of the time went into buffering that
one net. ``flow/stitch.tcl`` now builds the scan enable tree itself after
stitching, eight loads a buffer, grouped in chain order so that each group lies
close together (1,407 buffers in four levels). Sizing then took 43 to 61 s.

Slot-table fence
----------------

Detailed placement failed twice on the fence::

    [WARNING DPL-0008] Region placement check failed (33).
    [ERROR DPL-0033] detailed placement checks failed.

The fence had been sized for the plain flops at 60%, and the scan flops that
replace them are 30% larger. It is now sized for the scan flops at 50%. The
second failure (45 cells) came from the fence's edges, which lay off the site
and row grid, so that cells along its east edge stuck out by 0.32 um; the edges
are now rounded onto the grid.

Scan enable in the flow's constraints
-------------------------------------

The flow frees ``scan_en`` so that hold repair sees the shift paths. Left
without an input delay, it made every scan-enable pin an unchecked endpoint,
and the placement gate stopped the run::

    Warning: There are 9837 unconstrained endpoints.
    [ERROR FLW-0940] Constraints leave paths unchecked (see check_setup above)

``flow/setup.tcl`` now gives ``scan_en`` an input delay of 0 on ``clk``: it
changes only between shift and capture, so only its own tree is timed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - sizing time
     - setup WNS (slow)
     - TNS
   * - place-1a
     - sizing, detailed placement failed
     - 826 s
     - -11.725 ns
     - -5921 ns
   * - place-1b
     - sizing, detailed placement failed
     - 43 s
     -
     -
   * - place-1c
     - detailed placement, constraint gate failed
     - 57 s
     -
     -
   * - place-1d
     - detailed placement
     - 57 s
     - -12.233 ns
     - -5999.5 ns

Slack is from the placer's parasitic estimate with ideal clocks, 5% derate and
3% setup uncertainty. The worst paths of place-1d all start at the expander's
stack depth register (``u_search.u_expander.depth``) and end in its stack
records, about 50 cells deep. Hold (-0.572 ns at the fast corner) is not yet
repaired at this stage.
