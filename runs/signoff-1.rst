First sign-off checks on a routed database
==========================================

``signoff run signoff/vse.toml --only routing,antenna,grid,placement,macros,slack,clocks,
electrical,corners,parasitics,sdc,constrained,exceptions -j 8`` on the final database of the
route-1 run (commit ``a5168e7``, the RTL before ``339d933``), after the flow's fill and final
report. Not a sign-off run: function, logic, power, IR, DRC and LVS checks were left out,
and ``--record`` was not given, so ``runs/signoff.csv`` was not written.

::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       33 of 33 items passed
    PASS  sdc          31 of 31 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   9 of 28 items passed
            slew/func/slow_1p08V_125C: 2160 pins over; worst _60547_/A 4.974 ns (at most 1)
            capacitance/func/slow_1p08V_125C: 83 pins over; worst u_score1.read_q$_DFF_PN0_/Q 465.3 fF (at most 300)
    FAIL  slack        47 of 60 items passed
            setup/func/slow_1p08V_125C: -5.2878 ns, u_word_end.s5_cost[1]$_SDFF_PP1_/Q to u_word_end.m_write[21]$_DFF_PN0_/D; 720 of 22618 endpoints miss
            hold/func/fast_1p32V_m40C: -0.077121 ns; 50 of 22596 endpoints miss
            recovery/func/slow_1p08V_125C: -0.20209 ns, u_rst_core.stage2 to u_traceback.root_map[7]/RESET_B; 16 endpoints miss

The project's insertion check on the same database with the flow's extracted parasitics
(``scripts/clock_insertion.tcl``, SPEF from the final report)::

    latest   2.986 ns at u_frame_ctrl.beam_cfg[2]$_DFF_PN0_/CLK
    earliest 2.466 ns at u_words.u_mem/A_CLK
    PASS insertion 2.986 ns (at most 3.0), spread 0.519 ns (at most 0.6)

The layout, routing, clock and constraint checks pass. Timing and the electrical limits fail because nothing repaired
the design after the clock tree (global routing repairs nothing since grt-6): the worst
setup path is driven through pins with 5 ns slews, and the 2,160 slew misses at the slow
corner set most of the 720 setup misses. The next pass needs the ECO stage on the routed
database (``repair_design`` and ``repair_timing`` on extracted parasitics, then an incremental
route), on the RTL of ``339d933``. The run took 616 s and ended ``SIGNOFF FAIL``: 11 passed,
slack and electrical failed.

A second run, ``--only ir,drc,lvs -j 10`` on the same database, gave the static drop at
the workload's power (full load, final netlist) before the session ended; DRC and LVS had
not reported::

    PASS  ir           2 of 2 items passed, 1282 s
            note: static, with ideal supplies: VSS at the 10 points of power.sources; VDD at the 10 points of power.sources
    VDD  Worstcase IR drop: 9.52e-03 V   Percentage drop  : 0.79 %
    VSS  Worstcase IR drop: 9.23e-03 V   Percentage drop  : 0.77 %

The limit is 1.6%. The IR map has not been drawn.
