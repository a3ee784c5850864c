Global route on the clock tree with long rebuffer runs removed
==============================================================

Runs on commit ``08203bd`` (8 threads). The clock-tree hook removed 99 rebuffer cells in
runs of eight or more after its setup repair::

    [INFO FLW-0950] Removed 99 rebuffer cells in runs of 8 or more.
    setup WNS -0.841 ns TNS -64.2 ns (-1.357 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.911 ns before repair)

Of the 164 failing endpoints after the tree (placement parasitics), 150 run from the tree
capture registers into the expander: ``third[*]`` (46, worst -0.80 ns), ``below[*]`` (46,
-0.63 ns), ``depth_select[*]`` (23, -0.55 ns), the stack's link flags and six leaf-gate
enables (worst -0.84 ns at ``_75947_/GATE``). The capture registers are clocked with
their macro, about 0.4 ns after the expander's registers, and a leaf gate's clock arrives
about 0.9 ns before its registers', which a gate enable loses in full. The rest are
``load_tree0_we`` into the bigram and model macros' enables (-0.38 ns) and two small word-end
paths.

.. list-table:: Global route, overflow by round
   :header-rows: 1

   * - report
     - round 5
     - 10
     - 15
     - 20
     - 25
   * - edges, adjustments 0.3 / 0.4 / 0.15
     - 753
     - 386
     - 315
     - 268
     - 37 (after a restart)

The router then took the double-width rule off one trunk net (``GRT-0273``,
``clkbuf_branch_1697_net``) and ran 30 rounds again, then another (``clkbuf_node_281_net``),
then a third (``clkbuf_branch_3145_net``), at about 15 minutes a round. A second copy of the
run with ``-allow_congestion`` did the same, and both were stopped. The last overflow lay
along the hub's east edge next to the spine (x = 900 to 1,000 um) and along the top of the
slot fence. The next run keeps 80% of Metal2's tracks and 70% of Metal3's, and passes
``-allow_congestion`` so that a remainder goes to the detailed router.
