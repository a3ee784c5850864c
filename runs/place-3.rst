Placement in CI from a clean copy
=================================

The CI script ran on a copy of the working tree with an empty HOME, no input
and a plain build folder, on RTL that had grown by about 3% since place-2. It
passed all five steps in 19.6 minutes::

    === flow: passed in 1008 s
    === signoff-early: passed in 111 s
    === floorplan-check: passed in 20 s
    5 passed, 0 failed

.. image:: place-3.png

Outline step and feed points
----------------------------

The larger netlist (36,223 logic cells, 10,188 flops) took the core one Metal5
pitch taller, from 1,753.92 to 1,814.40 um. The feed points in
``signoff/vse.toml`` still lay on their straps but 60 um below the new north
edge, and the floorplan check had taken any point in the upper half as a north
one. It now wants them within 5 um of the edge, and then failed::

    FAIL power_sources_VDD: 10 feed points, 10 on VDD TopMetal1 (0 north, 5 south)

The points were written again with ``scripts/power_sources.tcl`` and the check
passed. This will recur at every step of the outline until the outline is
frozen for chip integration.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - setup WNS, slow corner
     - -6.704 ns
     - -6.685 ns
   * - setup TNS
     - -4044.0 ns
     - -878.0 ns
   * - hold WNS, fast corner (not yet repaired)
     - -0.564 ns
     - -0.585 ns
   * - core
     - 2,640.0 x 1,753.9 um
     - 2,640.0 x 1,814.4 um
   * - utilization after placement
     - 59%
     - 58%

The worst paths still start in the expander (``link_bank`` into ``third``, 45
cells, -6.685 ns) and reach the traceback's candidate search (-3.70 ns), the
word-end slot flags (-2.11 ns) and the load-time address of ``u_words`` and
``u_bigram`` (about -2.0 ns).

A second CI run (place-4), with the flow's metric reports left out, took 13.7
minutes on RTL that had grown again (39,088 logic cells, 10,443 flops, core
2,700 x 1,814 um). It passed all five steps, at -7.281 ns of setup slack
(TNS -1163.5 ns) with the same expander path at its worst.
