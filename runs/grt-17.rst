Clock routing layers: grt-16, grt-17 and route-10
=================================================

A new machine, so every stage was rebuilt from synthesis (8 threads). Figures are the
tools' own lines, the flow's stage reports and ``/tmp`` analysis sessions through the
flow's ``run`` target (not committed; what they did is said here).

Run A, the flow of ``778d405`` with the scan-in port buffers of ``78f48db``
------------------------------------------------------------------------

::

    place-16  setup WNS 0.191 ns, hold WNS -0.616 ns (ideal clocks)
    cts-9     Clock tree: latest sink 2.614 ns, earliest 1.567 ns; 766 cells delayed by 810 delay cells
              Clock tree: latest sink 2.635 ns, earliest 2.293 ns; 202 cells delayed by 202 delay cells
              setup WNS 0.078 ns (-0.896 ns before repair), hold WNS 0.050 ns
    grt-16    before repair: setup WNS -2.519 ns, hold WNS -0.240 ns; slew 307, capacitance 3 misses
              after repair: setup WNS -0.239 ns, hold WNS -0.014 ns; slew 16
              after the second hold repair: setup WNS -0.180 ns, hold WNS 0.005 ns; slew 12; no overflow

Setup fell by 2.6 ns from the tree's placement estimate to the first global route. The
clock arrival at every register and macro clock pin of ``clk`` (10,120 sinks, slow
corner, from the pin's first load) was read on both:

===========================  ==========  ==========  ========
database, parasitics         earliest    latest      spread
===========================  ==========  ==========  ========
4_cts, placement estimate    2.369 ns    2.635 ns    0.266 ns
5_1_grt, global routes       2.599 ns    3.161 ns    0.562 ns
===========================  ==========  ==========  ========

Along the latest path the H-tree's trunk stages doubled (``clkbuf_node_3197`` to
``clkbuf_node_3198``: 0.22 ns placed, 0.46 ns routed). The global routes of those nets lie
on Metal2 and Metal3 (``clkbuf_node_3197_net``: half-perimeter 1,272 um, guides 493 um on
Metal2 and 1,783 um on Metal3), although the double-width rule names only Metal4 and
Metal5, whose resistance per micron is about a quarter of theirs. The same ``5_1_grt``
routed again with ``set_routing_layers -clock Metal4-Metal5`` read 2.258 to 2.611 ns
(spread 0.353 ns) with 7 overflowed edges. Hence ``5765731``: clock nets on Metal4 and
Metal5, and the clock wire estimate at those layers' mean.

Run B (``78f48db``: the SRAM input-pin diodes): place-17 setup +0.190 ns, hold -0.615 ns
(1,019 diodes beside the 1,019 input-pin buffers); cts-10 setup +0.010 ns, hold +0.050 ns.
Stopped in global routing for run C.

Run C, the flow of ``5765731``
------------------------------

::

    place-18  setup WNS 0.190 ns, hold WNS -0.615 ns
    cts-11    Clock tree: latest sink 2.365 ns, earliest 1.352 ns; 640 cells delayed by 686 delay cells
              Clock tree: latest sink 2.388 ns, earliest 2.000 ns; 235 cells delayed by 235 delay cells
              setup WNS -0.004 ns (-0.799 ns before repair), hold WNS 0.050 ns
    grt-17    before repair: setup WNS -1.621 ns, hold WNS 0.002 ns; slew 208, capacitance 1 misses
              after repair: setup WNS -0.177 ns, hold WNS 0.002 ns; slew 36
              after the second hold repair: setup WNS -0.313 ns, hold WNS -0.209 ns; slew 51, capacitance 2
              overflow 0, 2 and 7 edges after the three routes; each route 263 to 440 s (91 to 134 s on grt-16)

The tree's placement estimate now agreed with the global routes (the drop from the tree to
global route before repair: 1.6 ns against 2.6 ns), but the setup repair's +0.024 ns was
lost to each full route of the block (-0.177 ns, then -0.313 ns). A fresh global route of
grt-17's database read -0.290 ns and hold +0.049 ns; its worst endpoint was a clock-gating
check, ``tree0_rdata[29]`` to ``_75725__copy1/GATE``, whose clock pin sees the clock
0.82 ns before the launching register and whose path holds an ``sg13g2_inv_2`` on 378 fF
(0.98 ns of slew). The overflowed edges lay on horizontal layers over the word-end unit,
about (893, 475) to (900, 497) um.

route-10 stopped in its antenna step, after 49 minutes, before detailed routing::

    [INFO FLW-0970] Antenna violations on the global routes after repair and route 1: 204
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_repeater_3353_net
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Each full route took 480 s, and the router took the double-width rule off five trunk nets
to relieve congestion. The trunks' rule is therefore off from ``5e02d27``
(``VSE_CLOCK_TRUNK_NDR = 0``): on Metal4 and Metal5 a default-width trunk has about half the
resistance per micron of a double-width trunk on Metal2.
