signoff-17: signoff-16's database with a logic patch on the tree-column crossing
==================================================================================

signoff-16 (``runs/signoff-16.rst``) ended with setup -0.107 ns at the slow corner on
three clock-gate enables, ``_76134__copy2``, ``_76134__copy1`` and ``_76134_``, whose
path crosses the column of ``u_tree0`` and ``u_tree1`` three times (design review R35).
This pass adds one stage to the flow after the finishing rounds, ``eco_patch``
(``flow/eco_patch.tcl`` with the patch ``flow/eco_patch_16.tcl``), and runs it and the
final stage on signoff-16's finishing result in the same build; every earlier stage is
signoff-16's (stage hashes unchanged). 8 threads; the patch and final ran from 08:44
to 09:02 UTC, the views until 09:12.

The patch
---------

``_75585_`` (nand2, north of the column) merges two wires that both come from logic south
of it, each through a chain of buffers round the column's east end (``wire9779`` to
``wire9777``, and ``wire9833`` to ``wire9831``). ``_65125_`` (nand2) merges the result
with ``u_search.u_expander.head_valid``, and ``fanout18193`` and ``wire18194`` carry the
enable back south to five of the seven gates of ``_76134_``. The patch places a copy of
each nand south of the column, fed from the south ends of the two chains (``net9779``,
``net9833``) and from ``head_valid`` through a buffer of its own placed 8 um below
``_65125_``'s B pin, and moves the fifteen loads of ``net18193`` (the five gates and their
ten antenna diodes) to a buffer after the copies. ``wire18194`` then drives nothing and is
removed; the originals keep their loads north of the column. The copies compute the same
function, since the chains between are buffers, so the path to the south gates has no
crossing left.

The patch names the cells and nets of this database, and each of its helpers stops on a
name that it does not find, so it applies to no other database. The stage's result is
checked by the signoff command (``patch-check``) and by the ECO gate against the
finishing result.

===============================================  =========================================
trial                                            extraction of the routed result
===============================================  =========================================
finishing result (signoff-16's final database)   setup -0.107 ns, hold +0.050 ns
patch with ``head_valid`` wired to the copy      setup -0.614 ns: ``head_valid``'s flop, loaded
directly                                         with the wire round the column, missed on its
                                                 own paths in the expander (19 endpoints);
                                                 refused by the gate
patch with ``head_valid`` through a buffer of    setup +0.053 ns, hold +0.050 ns, no antenna
its own (committed)                              net, no open net; the gate passes
===============================================  =========================================

The stage's own estimate before routing read +0.056 ns with the new nets unestimated.
The stage added 4 cells, removed one and routed 8 nets again; its detailed route ended
with no violation.

Sign-off
--------

``signoff run signoff/vse.toml --record -j 8`` on the final database, with the views
that ``make views`` wrote from it copied into ``views/`` (the LEF came out unchanged),
at ``24472a0``, 09:14 to 09:41 UTC: **SIGNOFF OPEN**, 28 checks passed; open (listed in
``signoff/pending``): ``goals`` and ``mutants``::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rebuilt      4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  goals        1 of 2 items passed
    SIGNOFF OPEN vse (not signed off): 28 passed; open: mutants, goals

Figures of that run: setup +0.053 ns (slow), +2.001 ns (typical), +2.745 ns (fast); hold
+0.050 ns (fast corner); no slew, capacitance or fanout miss; 0 DRC errors on the kit's
main rules; IR drop 11.29 mV (0.941%) on VDD; 49,569 cells after synthesis, 71,479
placed, 64.5% utilization; wire 7,187,136 um, none on TopMetal1; power 67.11 mW at the
typical corner (cells 42.4 mW, macros 24.7 mW from their Liberty views, estimate);
mutants 24 of 30, control 19 of 20; coverage 98.8% of lines, 98.3% of branches; frame
figure 6,232 cycles (``late_children``). ``equiv`` and ``rtl`` prove the patched netlist
against the synthesized netlist and the RTL. ``runs/signoff.csv`` holds the recorded
figures.

The project's checks on the same database:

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
                       ns), as on signoff-16 (the patch leaves the clock tree as it was)
check-power            pass: idle 6.9%, partial load 10.3% of full load (34.846 mW of cells)
                       at the slow corner; 6.8% and 10.2% at the typical; macros outside
ir-map                 worst VDD 11.29 mV at ``u_score0``'s VDD! pin, as on signoff-16
=====================  ==================================================================

``scripts/gating_slack.tcl`` on the slow extraction: 889 clock gates, 6 enables under
0.2 ns, two behind ``tree0_rdata`` (``_76132__copy2`` and ``_copy1``, +0.080 and +0.084
ns) and four behind the active-list manager's ``item_least`` (+0.099 to +0.160 ns); the
patched gates of ``_76134_`` are no longer among them.

.. image:: final-17.png
   :alt: signoff-17's final database, macros grey and cells green

Not run: the signoff command with ``--release``; a ``make signoff`` from an empty
folder (the stages before the patch are signoff-16's; the views and checks ran as the
``signoff`` target's commands).
