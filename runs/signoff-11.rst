signoff-11: the clock diodes and the finishing round's hold repair
==================================================================

The database is diodes-3's (``runs/diodes-1.rst``): the route stage with the clock
diodes in their sinks' group, the ECO, and the finishing round with hold repair and the
drive-buffer rule for weak drivers, in a build folder of its own whose stages up to the
global route are those of signoff-9's pass (same stage hashes). The views of that
database are committed at ``569117f``.

``signoff run signoff/vse.toml --record -j 8`` at ``569117f``, 1,398 s, from a checkout
without the specification's lock beside it (``lock`` not applicable there; the lock
check was run on its own from the project's checkout after the merge)::

    PASS  electrical   28 of 28 items passed, 269 s
    PASS  slack        60 of 60 items passed, 306 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  routing      6 of 6 items passed, 716 s
    PASS  ir           2 of 2 items passed, 835 s
    PASS  lvs          13 of 13 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    OPEN  mutants      1 of 2 items passed
    figures: ... power_mw=61.51 period_ns=8.5 setup_slack_ns=0.037995 hold_slack_ns=0.01805 ...
    SIGNOFF OPEN vse (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

Worst paths: setup +0.038 ns at the slow corner from ``tree0_rdata[33]`` to the enable of
the leaf gate copy ``_75735__copy4``; hold +0.018 ns at the fast corner from
``alloc_frame[6]`` to an input of ``u_trace.u_mem``.

signoff-10, the same run on diodes-2's database at ``3e5a805``, failed its electrical
check on one net (three pins over the slew limit, worst ``eco_finish_drive_220470/A``
1.139 ns against 1 ns; setup +0.037 ns, hold +0.051 ns, everything else as here), which
diodes-3 mended.

The project's checks on the same database (``make -k check-reset check-sram check-scan
check-gating check-bist check-views check-utilization check-clock``, the clock check first
on the views-parasitics extraction and again with ``check-power ir-map`` on the run's own;
both read the same figures)::

    PASS no control output unknown after reset                      (RTL and final netlist)
    PASS no SRAM enabled on an edge without a read or a write, over 12 runs   (both)
    PASS every chain shifts its pattern through in exactly its length
    PASS clock-gating share 99.1%, at least 90%
    PASS BIST passes on all 13 macros of the netlist, and a stuck bit fails it on the broken macro alone (13 of 13)
    PASS utilization 53.5% at the start and 61.6% placed, core 2640.0 x 1753.9 um (1.51:1)
    PASS idle and partial load within their shares of full load at slow_1p08V_125C   (7.7%, 10.6%)
    FIGURE VDD_worst_drop_mv 9.72  (0.810% of 1.20 V) at (194.34, 1425.92) um, u_score0.u_mem pin VDD!
    FIGURE VSS_worst_drop_mv 9.56  (0.796% of 1.20 V) at (125.25, 1425.92) um, u_score0.u_mem pin VSS!
    latest   3.076 ns at u_word_end.bucket_mask[155]$_DFF_P_/CLK
    earliest 2.406 ns at u_bist.check1$_DFF_PN0_/CLK
    FAIL insertion delay 3.076 ns is over 3.0 ns
    FAIL spread 0.670 ns is over 0.6 ns
      am_tready/clock_to_output_rise       model   4.0357  flat   3.9100  diff +0.1257  FAIL
      am_tvalid/setup_rise                 model   2.6880  flat   2.7221  diff -0.0341  FAIL
    FAIL views against flat timing   (slow corner, 5 of 24 figures; typical and fast within)

``scripts/gating_slack.tcl`` on the run's slow SPEF: 9 of 892 gate enables under 0.2 ns,
worst +0.038 ns (``_75735__copy4``, all from ``tree0_rdata[33]`` or ``load_bigram_we``).

=================================  ======================  ======================
figure                             signoff-9 (finish-2)    signoff-11 (diodes-3)
=================================  ======================  ======================
verdict                            OPEN (mutants)          OPEN (mutants)
setup, slow                        +0.089 ns               +0.038 ns
hold, fast                         +0.0067 ns              +0.018 ns
slew and capacitance misses        0                       0
clock insertion, spread            3.122 ns, 0.739 ns      3.076 ns, 0.670 ns
gate enables under 0.2 ns          4, worst +0.126 ns      9, worst +0.038 ns
views check, slow                  33.9 ps, 125.4 ps       34.1 ps, 125.7 ps
power (signoff command)            61.657 mW               61.51 mW
idle, partial load                 7.8%, 10.6%             7.7%, 10.6%
IR drop, VDD                       0.812%                  0.810%
=================================  ======================  ======================

Not run: ``make signoff`` in one piece (the stages ran through ``make views`` in the
trial build folder, then the signoff command and the checks one after the other).
