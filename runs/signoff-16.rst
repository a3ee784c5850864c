signoff-16: layout of the sibling-bound RTL to a final database, setup open by 0.107 ns
=======================================================================================

The committed flow at ``90b3bc8`` (the slot-table fence 80 um short of ``u_tree1``'s
column, runs/grt-18.rst) on the RTL of ``f2be0d3``, 8 threads, in a clone of
``4261320`` (documents only since ``90b3bc8``, so the same stage hashes). Synthesis
to global route ran on 2026-12-25 from 03:00 UTC (the grt-18 figures); route, ECO,
finishing rounds and final ran from 04:28 to 06:46 UTC.

=========================  ===================================================  ======================
stage                      this pass                                            signoff-14
=========================  ===================================================  ======================
placement                  62% utilization                                      61.4%
clock tree                 setup +0.102 ns, hold +0.050 ns after repair         +0.070, +0.051 ns
global route (3 routes)    overflow 0, 0, 0 edges; after repair and the second  93, 83, 93 edges;
                           hold repair setup -0.147 ns, hold -0.039 ns, 8 slew  -0.262, -0.015 ns
                           misses (estimate: global-route parasitics)
route: clock nets alone    4,755 nets, Metal4/Metal5 guides 378,496 um before   413,794 and 385,732 um
(FLW-0979)                 and 376,344 um after
detailed route             0 violations after 14 iterations, 58 min (56,249,    0 violations, 60 min
                           29,124, 27,151, 1,661, 805 ... 3, 0)
route, extracted (ECO      setup -0.678 ns (TNS -7.2 ns), hold -0.098 ns; 150   -0.576, -0.140 ns
stage's first figures)     slew misses; 308 antenna nets on the routed wires
ECO round                  24 drive buffers, 729 cells added, 77 resized, 890   1,022 cells, 1,356 nets;
                           nets routed again, no clock net touched; its route   -0.361, -0.086 ns
                           converged (0 violations), antenna rounds clean;
                           extraction: setup -0.212 ns, hold -0.066 ns
finishing round 1          4 drive buffers, 29 cells added, 12 resized, 80      -0.257 ns
                           nets; extraction: setup -0.212 ns, hold +0.050 ns
finishing round 2          12 resized, 22 nets; extraction: setup -0.107 ns     +0.050, +0.051 ns
                           (3 endpoints, TNS -0.213 ns), hold +0.050 ns; the
                           stage's gate passes against the route's extraction
=========================  ===================================================  ======================

.. image:: final-16.png
   :alt: signoff-16's final database, macros grey and cells green

The picture is the final database (``scripts/picture.py`` on its DEF). The pins of
``u_tree0`` face north and those of ``u_tree1`` south (blue edges), on either side of
the column that the two macros make in the middle of the die.

The setup miss
--------------

Three clock-gate enables miss at the slow corner, in ``func`` and ``bist``:
``_76134__copy2/GATE`` by 0.107 ns, ``_76134__copy1/GATE`` by 0.062 ns and
``_76134_/GATE`` by 0.044 ns, each from ``tree0_rdata[33]``. The worst path crosses the
column of ``u_tree0`` and ``u_tree1`` (x 916 to 1,701 um, y 698 to 1,086 um)
north-south three times: from ``tree0_rdata[33]`` at (1,354, 1,120) to the selection
logic south of ``u_tree1`` (``_75440_`` at (1,593, 556)), north again to ``_75585_`` and
``_65125_`` at (1,303, 1,145), which merge it with a second critical input from the
north, and south once more to the gates at y 325 to 684 um. The macros block Metal2 and
Metal4, the vertical routing layers, so each crossing goes round the column's east
end; the route of ``net9778`` (``wire9779`` to ``wire9778``, 478 um apart) runs
through x 1,766 um on Metal4. On the extraction, 0.230 ns of the path lie in that wire
(0.30 pF, 1,383 ohm) and 0.368 ns in ``net18193`` (``wire18194`` to the five gates,
0.49 pF, 15 loads up to 1,010 um away, slew 0.70 ns at the worst gate's enable, whose
setup time is then 0.398 ns). The capturing gate's clock arrives at 1.81 ns and the
launching flop's at 2.81 ns: the gate stands ahead of its own branch of the tree.

Two repairs on the finishing rounds' result were tried as a scripted stage on the
routed database (``flow/eco_paths.tcl``, ``make eco-paths``), each refused by the ECO
gate (``scripts/eco_gate.py``) because setup read worse on the extraction of its
routed result:

=========================================================  =====================
repair                                                     setup on its extraction
=========================================================  =====================
finishing rounds' result (the final database)              -0.107 ns
a buffer beside the launching flop (0.177 pF on its Q),    -0.352 ns
a repeater halfway along ``net9778`` and a buffer at the
centre of ``net18193``'s far loads
the five long nets of the worst path routed again with     -0.193 ns
TopMetal1 allowed
=========================================================  =====================

The repeater halfway along ``net9778`` fell between the two macros and was legalized
220 um away, and the wire to each new buffer still went round the column (0.32 and
0.33 pF). Routed again with TopMetal1 allowed, the nets took Metal4 and Metal5 round
the column as before; TopMetal1 carries no signal wire in that result. Sizing on the
final database, cell by cell along the path with the slow corner's extraction held,
gained 0.003 ns at most. The cause is the floorplan: the two tree banks' pins face opposite sides of
the column, and the expander's selection and enable logic serves both. A new pass from
placement with the banks' pins on one side, or the column split, is the cure; it has
not been run.

Sign-off
--------

``signoff run signoff/vse.toml --record -j 8`` on the final database, with the views
that ``make views`` wrote from it copied into ``views/`` (the LEF came out unchanged),
at ``aefaa8d``, 07:35 to 08:01 UTC: **SIGNOFF OPEN**, 27 checks passed; open (listed in
``signoff/pending``): ``slack``, ``goals``, ``mutants``::

    OPEN  slack        58 of 60 items passed
            fail setup/func/slow_1p08V_125C: -0.10728 ns (at least 0), tree0_rdata[33]$_DFF_P_/Q
            to _76134__copy2/GATE; 3 of 23111 endpoints miss, by 0.2128 ns in all
    PASS  electrical   28 of 28 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rebuilt      4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN vse (not signed off): 27 passed; open: mutants, slack, goals

Figures of that run: hold +0.050 ns (fast corner), setup +1.999 ns at the typical and
+2.745 ns at the fast corner; no slew, capacitance or fanout miss (the scan-out pins of
signoff-14 pass, with their buffers at the pins); 0 DRC errors on the kit's main rules;
IR drop 11.29 mV (0.941%) on VDD; 49,569 cells after synthesis, 71,476 placed, 64.5%
utilization; wire 7,186,601 um, none on TopMetal1; power 67.12 mW at the typical corner
(cells 42.4 mW, macros 24.7 mW from their Liberty views, estimate); mutants 24 of 30,
control 19 of 20; coverage 98.8% of lines, 98.3% of branches; frame figure 6,232 cycles
(``late_children``). ``runs/signoff.csv`` holds the recorded figures.

The project's checks on the same database (``make -k check-reset check-sram check-scan
check-gating check-bist check-utilization check-views``, then ``check-clock check-power``
and ``ir-map``):

=====================  ==================================================================
check                  result
=====================  ==================================================================
check-reset            pass: no control output unknown after reset, RTL and final netlist
check-sram             pass: every enabled SRAM edge a write or a used read, 12 runs each
check-scan             pass: every chain shifts its pattern through in its length
check-gating           pass: 99.0% of flops behind clock gates
check-bist             pass: 13 of 13 macros; a stuck bit fails the broken macro alone
check-utilization      pass: 53.5% at the start, 61.5% placed, core 1.51:1
check-views            pass at all three corners; slow: worst check ``cfg_din`` 22.5 ps,
                       worst clock-to-output ``cfg_dout`` 109.6 ps; ``am_clk`` pin 44.7 fF
check-clock            **fails**: insertion 2.996 ns (cap 3.0 ns), spread 0.627 ns (cap 0.6
                       ns); 0.855 ns of spread with OCV (10,108 sinks, 28 macro clock pins)
check-power            pass: idle 6.9%, partial load 10.3% of full load (34.853 mW of cells)
                       at the slow corner; 6.8% and 10.2% at the typical; macros outside
ir-map                 worst VDD 11.29 mV at ``u_score0``'s VDD! pin, 358 um from its feed
                       point (``signoff-16-ir.png``)
=====================  ==================================================================

``scripts/gating_slack.tcl`` on the slow extraction: 889 clock gates, 11 enables under
0.2 ns, the worst seven behind ``tree0_rdata`` (-0.107 to +0.166 ns) and four behind the
active-list manager's ``item_least`` (+0.099 to +0.160 ns).

.. image:: signoff-16-ir.png
   :alt: static IR drop on VDD at full load, signoff-16

Not run: the signoff command with ``--release``; a ``make signoff`` from an empty
folder (synthesis to global route ran in one build, then route to final; the views and
checks ran as the ``signoff`` target's commands).
