Placement and clock tree with the spine rows apart
==================================================

Runs on commit ``f436a44`` (8 threads): the floorplan with 5.04 um between the spine's
macro rows, on the frozen RTL. The lane channels are 2.5 um lower each; the outline and
the other macros are unchanged. The placed layout (macros grey, cells green, grid red):

.. image:: place-10.png

Placement (place-10), slow corner, ideal clocks::

    [INFO FLW-0950] Removed 28 chained rebuffer cells.
    setup WNS -13.232 ns TNS -4627.1 ns before repair, -4.515 ns TNS -77.1 ns after (margin 0.2 ns)
    setup WNS 0.140 ns TNS 0.0 ns, hold WNS -0.602 ns

Clock tree (cts-5), propagated clocks, placement parasitics::

    [INFO RSZ-0094] Found 96 endpoints with setup violations.
    setup WNS 0.035 ns TNS 0.0 ns (-1.163 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.909 ns before repair)

.. list-table::
   :header-rows: 1

   * - figure
     - place-9, cts-4 (rows abutted)
     - place-10, cts-5 (rows 5.04 um apart)
   * - placed setup WNS
     - +0.087 ns
     - +0.140 ns
   * - setup WNS after the tree and its repair
     - -0.557 ns (68 endpoints)
     - +0.035 ns (0)
   * - hold WNS after the tree
     - +0.050 ns
     - +0.050 ns
   * - standard cells after placement
     - 58,373
     - 58,008
   * - design area after the tree
     - 2,906,157 um2 (59%)
     - 2,894,109 um2 (59%)

The tree's setup repair met timing this time where cts-4 stalled at -0.557 ns on the
expander's ``head`` paths. The floorplan change moves only the spine's upper row and the
lane channels, so most of the difference is the placer's: the same netlist placed a little
differently put the expander's cone closer together. Hence the margin is thin, and the
global route's parasitics will decide more than this figure does.

Sign-off checks on the clock-tree database
------------------------------------------

``signoff run signoff/vse.toml -D stage=4_cts --only size,equiv,rtl,structure,crossings,
gatesim,sdc,constrained,exceptions -j 3 --out build/signoff/cts-5``::

    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    12 of 12 items passed, 70 s
    PASS  gatesim      24 of 24 items passed, 1371 s
    FAIL  rtl          4 of 6 items passed, 527 s
            fail registers: 7443 of 9030 registers' next states differ from the RTL: alloc_cost[0], ...
            fail macros: 20 of 3362 macro inputs differ from the RTL: u_tree1.u_mem/A_ADDR[0], ...
            note: 1237 registers of the RTL have no partner: u_word_end.opening, u_word_end.second_free[1], ...
            note: 1236 registers of the final netlist have no partner: u_search.u_active_mgr.we_entry[0][35], ...
    ERROR sdc, constrained, exceptions: extraction found no routed net

Gate-level simulation passes every bench run, BIST among them, on the synthesized netlist
and on the clock-tree netlist, and the clock-tree netlist is proved equal to the
synthesized one. The ``rtl`` check, run here for the first time, fails: it pairs the
netlist's registers with the RTL's by name and leaves 1,237 on each side without a
partner, and a register fed by an unpaired one cannot be proved. Whether any of the 7,443
is a real difference is not settled; the bench passing on both netlists points to the
pairing. The timing checks need a routed database and only report that.

Why ``rtl`` failed, and the entry that settles it
-------------------------------------------------

The differences are real, but only with ``test_mode`` at 1. Synthesis puts leaf clock gates
(``sg13g2_slgcp_1``) on register enables and ties each gate's test enable to ``test_mode``,
as the specification asks (Clock gating and insertion delay), so that a scan shift clocks
every flop. The RTL has no such gates, and the check held only ``scan_en`` at 0. For
example ``alloc_cost`` (``rtl/vse_word_end.sv``, ``if (check & keep) alloc_cost <=
relative``) is a flop whose D is ``relative`` with no hold path, clocked through a gate
with ``SCE`` on ``test_mode``: with ``test_mode`` at 1 it loads on every clock, while the
RTL's register keeps its value. Of the 7,044 differing points on the synthesized netlist,
7,041 are flops behind these gates.

The registers without a partner follow from names, not function. Yosys widened nine small
arrays into one word each (``OPT_MEM_WIDEN``: RTL ``we_entry[1][0]`` is netlist
``we_entry[0][35]``; likewise the expander's ``below_pair``, ``top_pair``, ``third_pair`` and
``tag1_pair``, both lanes' ``results``, ``saved`` and ``buffer``), and merged
``u_word_end.opening`` into ``u_traceback.clear_maps`` (both ``<= utt_start`` on the same
clock and reset). Once the proof holds, the check pairs them by itself.

``signoff/vse.toml`` now lists the synthesized gates under ``[[inserted]]`` with
``test_mode`` held at 0, as the signoff command provides for test logic that the RTL lacks.
Rerun on the same database (``--only rtl,equiv -j 2 --out build/signoff/cts-5-rtl``)::

    PASS  equiv        6 of 6 items passed, 35 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 165 s
            note: compared only with scan_en = 0, test_mode = 0

What this leaves out: ``rtl`` no longer compares the RTL's own ``test_mode`` logic (the
reset synchronizers' bypass and the root gates' test enables) against the netlist.
``equiv`` still compares the final netlist with the synthesized one in both values of
``test_mode``, and the scan shift simulation exercises the gates' test enables, but
nothing proves the synthesized netlist equal to the RTL with ``test_mode`` at 1.
