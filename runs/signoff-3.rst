Sign-off run on the frozen RTL's final database
===============================================

``signoff run signoff/vse.toml --record -j 8`` (signoff 1.6d) on the final database and
GDS made by ``make final`` from eco-3 (route-7, the route and ECO stages of ``34eb976``
and ``22810af``), started at 17:58. Verdicts as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        17 of 17 items passed, 40 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  crossings    12 of 12 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  placement    3 of 3 items passed, 448 s
    PASS  grid         7 of 7 items passed, 660 s
    FAIL  antenna      0 of 1 items passed, 666 s
    PASS  parasitics   3 of 3 items passed, 673 s
    OPEN  electrical   9 of 28 items passed, 675 s
    OPEN  slack        56 of 60 items passed, 688 s
    PASS  corners      15 of 15 items passed, 694 s
    PASS  constrained  26 of 26 items passed, 1230 s
    PASS  clocks       33 of 33 items passed, 1230 s
    PASS  exceptions   3 of 3 items passed, 1247 s
    PASS  sdc          31 of 31 items passed, 1305 s
    PASS  power        5 of 5 items passed, 1318 s
    PASS  routing      6 of 6 items passed, 1701 s
    PASS  macros       19 of 19 items passed, 1765 s
    PASS  ir           2 of 2 items passed, 1842 s
    OPEN  mutants      1 of 2 items passed, 2405 s
    PASS  lvs          13 of 13 items passed, 2831 s
    PASS  gatesim      24 of 24 items passed, 1688 s
    PASS  rtl          6 of 6 items passed, 2281 s
    FAIL  drc          3 of 4 items passed, 3140 s
            fail pending/*: nothing fails under the pending row vse:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF FAIL vse (not signed off): 24 passed; failed: antenna, drc; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The kit's main DRC rules found no error on the GDS; the one failing item was the pending
row ``vse:drc``, written before any DRC run had ended on this layout, and that row is now
removed. The extra rules (among them the latch-up rules LU.c and LU.c1) and density were
not checked. Gate-level simulation passes all 24 items, the bench runs with BIST among
them, on the synthesized and final netlists; ``rtl`` proves the final netlist against the
RTL with ``scan_en`` and ``test_mode`` at 0. The figures of the run are in
``runs/signoff.csv`` (written by ``--record``).

LVS passes with the four SRAM masters as black boxes (the kit's). Mutants: 24 of 30
caught, as in CI (``signoff/pending``).

Static IR drop at full load, fed at the ten points of each rail: worst 9.82 mV (0.82%) on
VDD and 9.53 mV (0.79%) on VSS.

Slack: the four items that fail are setup in ``func`` and ``bist``::

    fail setup/func/slow_1p08V_125C: -4.2427 ns (at least 0), u_frame_ctrl.state[3]$_DFF_PN0_/Q to _75741__copy7/GATE; 800 of 23072 endpoints miss, by 989.6 ns in all
    fail setup/func/typ_1p20V_25C: -0.49256 ns (at least 0), ml_tvalid to _75745__copy11/GATE; 5 of 23072 endpoints miss, by 2.412 ns in all

Hold, recovery and the ``shift`` mode pass at every corner. The worst path runs through
``fanout20015`` (``sg13g2_buf_1``, put in by the ECO's ``repair_design``), which drives
630 fF with a 3.95 ns slew: with the extracted parasitics loaded the resizer had no
estimate for the nets it made (``EST-0027``) and took them as free of wire. Before the
ECO the same extraction gave -1.20 ns on paths of ``sg13g2_buf_1`` fanout trees, each
stage driving 80 to 145 fF, where the global-route estimate had given -0.25 ns (grt-12).
The signoff command extracts the slow corner at the rule deck's capacitance times 1.12
(its note), while the flow's layer RC (the kit's ``setRC.tcl``) is one nominal set for
every corner.

Electrical: 1,371 slew and 56 capacitance misses at the slow corner, 369 and 31 at the
typical, 23 and 16 at the fast corner; worst ``ANTENNA_1378/A`` 3.97 ns, and
``u_tree0.u_mem/A_BIST_ADDR[2]`` 1.98 ns against the macro's 0.476 ns at the typical
corner.

Antenna: 80 nets break a rule, the nets that the ECO's diodes did not mend (eco-3); the
three printed are on Metal3 at ratios of 246.84, 327.81 and 268.36 against 200.

The project's checks on the same database (``make -k check-reset check-sram check-scan
check-gating check-clock check-power check-utilization``):

    PASS no control output unknown after reset (899 samples, RTL and final netlist)
    PASS no SRAM enabled on an edge without a read or a write, over 12 runs
    PASS every chain shifts its pattern through in exactly its length (1,936 cycles)
    PASS clock-gating share 99.1%, at least 90%
    PASS utilization 50.6% at the start and 57.4% placed, core 2699.5 x 1814.4 um (1.49:1)
    PASS idle and partial load within their shares of full load
         idle 8.4% and partial load 10.6% of full load (42.9 mW of cells at full load,
         macros left out; typical corner, estimate)
    FAIL insertion delay 3.222 ns is over 3.0 ns
    FAIL spread 0.744 ns is over 0.6 ns

The clock tree's insertion delay and spread break the specification's caps on this
database (route-1 had 2.986 ns and 0.519 ns); the first stage after ``clk`` is a
``sg13g2_dlygate4sd3_1`` of 0.67 ns, put in by the block's clock-tree step
(``flow/clock_tree.tcl``) to balance the root's ungated branch against those behind the
root clock gates.
