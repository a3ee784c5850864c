signoff-12: ``make signoff`` in one piece from an empty build folder
=====================================================================

``make signoff`` at ``bb591d6`` in a fresh clone with an empty build folder, on a new
machine of the same kind, 8 threads (``NUM_CORES``), started 19:20 and ended about 01:00
UTC (with a second pass of 8 threads, portbuf-3 below, running beside it the whole
time). This is the first run of the full chain in one piece on the current flow:
synthesis, floorplan, placement, clock tree, global route, route (two antenna cycles
and the clock diodes), ECO, finishing round, final database and GDS, the views, the
signoff command with ``--record -j 8``, and the project's checks.

Every stage repeated the figures of the build folders that signoff-11 judged, to the
last digit of each report line read:

==============================  ======================================  ========================
stage                           this run                                earlier build
==============================  ======================================  ========================
clock tree (4_vse_timing)       setup -0.004 ns, hold +0.050 ns         rebuild-1: the same
global route, before repair     setup -2.060 ns, hold -0.181 ns         rebuild-1: the same
global route, final             setup -0.196 ns, hold +0.013 ns         rebuild-1: the same
route (FLW-0970, 0973, 0971)    189 and 123 antenna nets; 2 clock       diodes-1: 0971, 0973
                                diodes over 20 um (33.7 um); 2,003
                                clock diodes on 508 nets                the same
route, extracted                -0.286 ns, -0.136 ns                    diodes-1: the same
ECO (its gate)                  -0.149 ns, -0.020 ns; 1,047 cells       diodes-1-eco: the same
                                added, 1,362 nets routed again; PASS
finishing round                 +0.037995 ns, +0.01805 ns; 16 cells     diodes-3: the same
                                added, 14 resized, 62 nets
==============================  ======================================  ========================

The signoff command's verdict, from the ``make signoff`` log::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 725 s
    PASS  slack        60 of 60 items passed, 740 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  routing      6 of 6 items passed, 1508 s
    PASS  lvs          13 of 13 items passed, 2441 s
    PASS  drc          3 of 3 items passed, 2758 s
    OPEN  mutants      1 of 2 items passed, 2618 s
    figures: ... power_mw=61.51 period_ns=8.5 setup_slack_ns=0.037995 hold_slack_ns=0.01805 ...
    SIGNOFF OPEN vse (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

``rebuilt`` passing means the views written by this run equal the committed ones (those of
diodes-3, ``569117f``), and ``runs/signoff.csv`` came out unchanged. ``lock`` was not
applicable in the clone; ``signoff run signoff/vse.toml --only lock`` from the project's
checkout: PASS, 2 of 2.

The project's checks, as ``make signoff`` ran them after the signoff command::

    PASS no control output unknown after reset                      (RTL and final netlist)
    PASS no SRAM enabled on an edge without a read or a write, over 12 runs   (both)
    PASS every chain shifts its pattern through in exactly its length
    PASS clock-gating share 99.1%, at least 90%
    latest   3.076 ns at u_word_end.bucket_mask[155]$_DFF_P_/CLK
    earliest 2.406 ns at u_bist.check1$_DFF_PN0_/CLK
    FAIL insertion delay 3.076 ns is over 3.0 ns
    FAIL spread 0.670 ns is over 0.6 ns
    PASS idle and partial load within their shares of full load at slow_1p08V_125C   (7.7%, 10.6%)
    PASS BIST passes on all 13 macros of the netlist, and a stuck bit fails it on the broken macro alone (13 of 13)
      am_tvalid/setup_rise                 model   2.6880  flat   2.7221  diff -0.0341  FAIL
    FAIL views against flat timing   (slow corner; typical and fast within)
    PASS utilization 53.5% at the start and 61.6% placed, core 2640.0 x 1753.9 um (1.51:1)
    FIGURE VDD_worst_drop_mv 9.72  (0.810% of 1.20 V) at (194.34, 1425.92) um, u_score0.u_mem pin VDD!
    make: *** [Makefile:316: signoff] Error 1

``make signoff`` ends with an error, as it must while the clock and views checks fail.

Everything here equals signoff-11 (``runs/signoff-11.rst``): the flow is deterministic at a
fixed thread count, and the committed files rebuild signoff-11's figures on a new
machine.

portbuf-3: the port buffers in a full pass
------------------------------------------

Beside this run, a second clone ran ``make views`` with the pin buffers of ``am_clk`` and
``cfg_clk`` placed after the tree (the lines of ``runs/views-2.rst`` in ``flow/cts.tcl``),
the route stage's antenna repair cut to one cycle (``VSE_DRT_ANTENNA_CYCLES = 1``: the
second cycle stopped portbuf-2 with ``GRT-0232`` after 2 h 34 min), unique message IDs,
the finishing round's comments mended and ``flow/eco_lib.tcl``'s far-load search put under
an ``if`` (the same behaviour). Its figures:

==============================  ========================  ========================
stage                           portbuf-3                 this run
==============================  ========================  ========================
clock tree                      -0.004 ns, +0.050 ns      -0.004 ns, +0.050 ns
global route, before repair     -1.494 ns, -0.116 ns      -2.060 ns, -0.181 ns
global route, final             -0.380 ns, -0.007 ns      -0.196 ns, +0.013 ns
antenna nets on the routes      176 after one cycle       123 after two
route, extracted                -0.543 ns, -0.345 ns      -0.286 ns, -0.136 ns
ECO (gate PASS)                 -0.229 ns, -0.109 ns      -0.149 ns, -0.020 ns
finishing round                 -0.137 ns, -0.026 ns      +0.038 ns, +0.018 ns
==============================  ========================  ========================

The port buffers stood beside their pins (the clock-tree log: ``am_clk``'s at (36.3,
1067.6) um, ``cfg_clk``'s at (1753.7, 28.6) um), but the pass came out worse at every stage from the global
route on: the repair at global route left -0.380 ns where the flow's own pass left
-0.196 ns, the single antenna cycle left 176 antenna violations on the global routes against
123 after two, and the extraction of the route read -0.543 ns and -0.345 ns, the same
figures as portbuf-2b's route. Its finishing round sized setup to
+0.042 ns and repaired hold to +0.050 ns on the extraction of the ECO's result with the
old wires (2 drive buffers, 31 cells added, 22 resized, 108 nets routed again), and its
gate passed; the signoff command's extraction of the routed result then read::

    fail setup/func/slow_1p08V_125C: -0.13731 ns (at least 0), u_search.u_expander.test_bank$_DFFE_PP_/Q to _75737__copy2/GATE; 22 of 23098 endpoints miss, by 2.008 ns in all
    fail hold/func/fast_1p32V_m40C: -0.026422 ns (at least 0), scan_in[0] to u_search.u_lane1.issued_byte[1]$_DFF_P_/SCD; 1 of 23074 endpoints miss, by 0.02642 ns in all

The pass was stopped there, in its final stage: with setup -0.137 ns and hold -0.026 ns
it could not reach sign-off. The views check was not run on its databases; on
portbuf-2b's routed database, whose extraction read the same figures, it passed
(``runs/views-2.rst``). The port buffers stay out of the flow. The setup miss is again at a
leaf clock-gate enable; how much of the worse global route comes from the port buffers
and how much from repair landing differently on a changed netlist was not separated.
