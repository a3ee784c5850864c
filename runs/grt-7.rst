Global route on the paired-stack RTL
====================================

Run on commit ``23db7c6`` with the layer adjustments of grt-5 and grt-6 (Metal2 0.2, Metal3
0.3, upper layers 0.15), 8 threads, from a clock tree built on the RTL of ``339d933``. It
is the first global route of the expander with the stack registers in pairs.

The clock tree gave, on placement parasitics after its own repair::

    setup WNS -0.557 ns TNS -21.4 ns (-1.403 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.861 ns before repair)

All 68 failing endpoints start at the expander's ``head`` registers: 40 ``third_pair``
bits (worst -0.544 ns), ``depth_pair``, ``tag1_pair``, ``route_pair``, ``spill_late`` and
five copies of the leaf gate whose enable is ``chosen[0]`` (worst -0.557 ns at
``_75732__copy1/GATE``, a gate clocked 0.74 ns before the registers that launch the path).

The global router did not clear its overflow. Overflowing edges by congestion report:

.. list-table::
   :header-rows: 1

   * - round
     - 5
     - 10
     - 15
     - 20
     - 25
   * - edges
     - 443
     - 383
     - 459
     - 404
     - 1,807 (after a restart)

In round 20 the overflow lay between the south-west clock root, the slot-table fence's
south edge and the two south-west macros (x = 200 to 600 um, y = 0 to 400 um), 227 of it
vertical. The placement there was no denser than in the run before the RTL change (about
50% to 70% of each 100 um tile in both). The run was stopped in its second cycle.

The next run keeps about 10% more tracks on each layer (Metal2 0.1, Metal3 0.2, upper
layers 0.1), and lets what overflow is left go to the detailed router.
