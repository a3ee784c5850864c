Power, IR map and BIST on the database of signoff-4 (trial)
===========================================================

A trial of the hand-off figures on the final database of the second full pass (final-4,
from eco-5 on route-8) with the signoff command's extraction of signoff-4, ahead of the
final run. The scripts took their inputs from copies of that database (``$FINAL4``) and
of the run folder (``$SIGNOFF4``)::

    python3 scripts/power_ratios.py --odb $FINAL4/6_final.odb --parasitics $SIGNOFF4/parasitics --table ...
    python3 scripts/bist_check.py --odb $FINAL4/6_final.odb
    make ir-map IR_DIR=$SIGNOFF4/ir IR_MAP=runs/signoff-4-ir.png IR_CONFIG=build/vse-6244bed.toml

Standard-cell power
-------------------

``scripts/power_ratios.py`` (584 s) now reads the signoff command's SPEF of each corner
instead of the flow's, and gives the slow corner that the targets name beside the typical
one. Its table, shortened::

    workload      corner          window ns          cells mW of full       clock tree       slot table  SRAM interfaces             rest  macros mW (estimate)
    full_load     slow_1p08V_125C 36581-592481         35.334  100.0%   15.555 (44.0%)    0.592 ( 1.7%)    0.935 ( 2.6%)   18.252 (51.7%)                19.972
    full_load     typ_1p20V_25C   36581-592481         42.741  100.0%   19.228 (45.0%)    0.700 ( 1.6%)    1.083 ( 2.5%)   21.730 (50.8%)                24.361
    partial_load  slow_1p08V_125C 36581-565680          3.841   10.9%    2.583 (67.3%)    0.027 ( 0.7%)    0.156 ( 4.1%)    1.073 (28.0%)                 1.595
    partial_load  typ_1p20V_25C   36581-565680          4.602   10.8%    3.149 (68.4%)    0.029 ( 0.6%)    0.182 ( 3.9%)    1.242 (27.0%)                 1.867
    idle          slow_1p08V_125C 37431-241431          3.110    8.8%    2.663 (85.6%)    0.006 ( 0.2%)    0.059 ( 1.9%)    0.382 (12.3%)                 0.141
    idle          typ_1p20V_25C   37431-241431          3.718    8.7%    3.226 (86.8%)    0.001 ( 0.0%)    0.068 ( 1.8%)    0.423 (11.4%)                 0.113
    FIGURE mean_frame_interval_ns full_load 13368.5, partial_load 13465.4 (+0.7%)
    FIGURE idle_to_full_pct 8.8  (limit 15%; 8.7% at the typical corner)
    FIGURE partial_load_to_full_pct 10.9  (limit 35%; 10.8% at the typical corner)
    PASS idle and partial load within their shares of full load at slow_1p08V_125C

The typical figures equal those of the last ``make check-power`` on this database, which
read the flow's ``6_final.spef``: signoff-4's typical SPEF differs from it only in its date
line, and its slow SPEF has the same values with a capacitance unit of 1.12 pF. The slow
corner draws less than the typical one, as its supply is 1.08 V against 1.20 V. Every pin
took its activity from the runs (216,370 pins, 100%). Given a folder without the slow SPEF,
the script stops with ``FAIL no extraction for slow_1p08V_125C``. It also stops on any
warning that names a SPEF, which is what an extraction of another database gives: the
power session alone, on final-4 with signoff-3's slow SPEF, printed 3,000 such lines in
its first minute before it was stopped::

    [WARNING STA-1650] .../signoff-3/parasitics/slow_1p08V_125C.spef line 636544, net load_slew17546 not found.

Synthesis names the ``pend_cost`` and ``pend_ptr`` slot flops after the top-level nets
that they drive (``pend_cost[100]$_DFF_P_``), so the pattern ``u_word_end.pend_*`` of
``VSE_SLOT_REGISTERS`` matches none of them. The script takes ``pend_*`` without the
prefix as well. The slot-table fence in ``flow/floorplan.tcl`` matches by the same
patterns, so those 504 flops are placed outside the fence. This was not changed here.

Memory BIST on the final netlist
--------------------------------

The bench now prints each macro's ``bist_fail`` bit from the status word that it shifts
out of the configuration ring after the test. ``scripts/bist_check.py`` (287 s) ran
``test=bist`` on the netlist of final-4 with the kit's SRAM models, then with copies of
the models in which one instance holds one read-data bit stuck::

    BIST u_score0 PASS
    ...
    BIST u_trace PASS
    kit models: 13 of 13 macros pass, bench PASS
    faulty copies, no bit stuck: 13 of 13 macros pass, bench PASS
    u_score0 bit 3 stuck at 0: bench FAIL, BIST fails on u_score0
    u_score1 bit 10 stuck at 1: bench FAIL, BIST fails on u_score1
    u_model0 bit 17 stuck at 0: bench FAIL, BIST fails on u_model0
    ...
    u_trace bit 23 stuck at 0: bench FAIL, BIST fails on u_trace
    PASS BIST passes on all 13 macros of the netlist, and a stuck bit fails it on the broken macro alone (13 of 13)

With the stuck bit on the score buffers' port A, which nothing reads, the broken copies
pass and the script fails (``--score-port A_DOUT --macros u_score0 u_score1``)::

    u_score0 bit 3 stuck at 0: bench PASS, BIST fails on no macro
    u_score1 bit 10 stuck at 1: bench PASS, BIST fails on no macro
    FAIL u_score0 with bit 3 stuck at 0 not caught by name (bench PASS, failing none)
    FAIL u_score1 with bit 10 stuck at 1 not caught by name (bench PASS, failing none)

Static IR drop
--------------

From signoff-4's ``ir/`` results (``runs/signoff-4-ir.png``, 51 kB, drawn by
``scripts/ir_map.py``)::

    FIGURE VDD_worst_drop_mv 9.71  (0.810% of 1.20 V) at (194.34, 357.87) um, u_score1.u_mem pin VDD!, 358 um from the nearest feed point (300.36, 15.90)
    FIGURE VSS_worst_drop_mv 9.46  (0.789% of 1.20 V) at (125.25, 357.87) um, u_score1.u_mem pin VSS!, 372 um from the nearest feed point (270.36, 15.49)
    feed points: 10 on VDD, 10 on VSS

.. image:: signoff-4-ir.png

The feed points of ``signoff/vse.toml`` moved with the new outline after signoff-4, so
the picture takes them from the configuration of signoff-4's commit (``git show
6244bed:signoff/vse.toml``). The script now compares the configuration's feed points with
the ones that the run's own script for each rail used (``ir/VDD.tcl``, ``ir/VSS.tcl``), and
with the current configuration on signoff-4 it stops::

    ir_map.py: VDD feed points of .../signoff/vse.toml are not those of the run in .../signoff-4/ir (10 there; unmatched [(300.36, 1768.26), (780.36, 1768.26), ...])

It also stops on a folder without voltage files, on a rail with other than ten feed points
and on a picture over 200 kB (tried with a limit of 40 kB).

The signoff command's drop rests on 61.5 mW, the power over the whole ``full_load`` run at
the typical corner. Over the power window the run draws 67.1 mW (cells and macros), which
scales the worst drop to about 10.6 mV (0.88%), still within 1.6%.

What was not run: the full signoff command on this branch, and the three figures on the
final database, which is still to be built.
