ECO trials on route-7's routed database
=======================================

Trials of ``flow/eco.tcl`` run by hand (4 threads) outside ``make``, on route-7's
``5_3_fillcell.odb`` and the signoff command's extraction of it (the inputs of eco-3), with
the layer RC of ``591162b`` (``flow/layer_rc.tcl``). None of their results is a stage
output.

ecotest-1 and ecotest-4: repair on global-route estimates
---------------------------------------------------------

The estimate of the routed database from its stored routes (``estimate_parasitics
-global_routing``) reads setup -0.927 ns, hold -0.140 ns, 1,987 slew and 31 capacitance
misses, against the extraction's -1.200 ns, -0.137 ns, 2,205 and 25. A repair on it stops
as soon as ``repair_design`` puts in a buffer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout11731/X' and net 'net11730' at grid (824400, 1026000): found route to 7 pins, expected 8

with ``global_route -start_incremental`` in force (ecotest-1) and without it (ecotest-4,
``wire17521/X``, the same message). A full ``global_route`` first routes no net, as every
net has its wires. So the ECO cannot add cells while it times on global-route estimates.

ecotest-5: two passes
---------------------

``flow/eco.tcl`` with the first pass on the extraction (new nets at the library's default
wire-load model) and a second pass that sizes cells for setup on global-route estimates
(``VSE_ECO_SIZING_PASS = 1``, 0.2 ns margin). Its report::

    before (extracted): setup WNS -1.200 ns TNS -42.8 ns, hold WNS -0.137 ns TNS -1.32 ns; slew 2205, capacitance 25 misses
    pass 1 repaired (extracted; its new nets at the wire-load model): setup WNS 0.052 ns TNS 0.0 ns, hold WNS 0.056 ns TNS 0.00 ns; slew 170, capacitance 21 misses
    ECO: 304 antenna nets on the routed wires before the repair
    ECO pass 1: 1522 cells added, 608 resized, 0 moved; 3015 nets to route again
    pass 1 repaired (estimated from the global routes): setup WNS -2.000 ns TNS -69.4 ns, hold WNS -0.860 ns TNS -63.42 ns; slew 831, capacitance 18 misses
    pass 2 sized (estimated): setup WNS 0.209 ns TNS 0.0 ns, hold WNS -0.860 ns TNS -63.42 ns; slew 797, capacitance 16 misses
    ECO pass 2: 0 cells added, 15 resized, 0 moved; 27 nets to route again
    pass 2 (estimated from the global routes): setup WNS 0.145 ns TNS 0.0 ns, hold WNS -0.860 ns TNS -63.42 ns; slew 797, capacitance 16 misses

The detailed route of the 3,017 nets ended clean (2,845 s on 4 threads, beside other
runs), with 96 antenna nets. The signoff command on the result (``signoff run
signoff/vse.toml --only parasitics,slack,electrical,antenna -D stage=ecotest_5``, the
database copied under that name)::

    PASS  parasitics   3 of 3 items passed
    fail setup/func/slow_1p08V_125C: -1.8469 ns (at least 0), frame_best[1]$_DFF_P_/Q to _75672__copy4/GATE; 617 of 23072 endpoints miss, by 357.6 ns in all
    fail slew/func/slow_1p08V_125C: 895 pins over; worst ANTENNA_2148/A 2.764 ns (at most 1), fanout20248/A 2.762 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 24 pins over; worst fanout20249/X 439 fF (at most 300), fanout20578/X 420.8 fF (at most 300)
    fail nets: 96 nets break an antenna rule
    figures: period_ns=8.5 setup_slack_ns=-1.8469 hold_slack_ns=0.027491

Against eco-3 on the same input (signoff-3: -4.24 ns, 1,371 slew misses, 80 antenna nets)
setup and slew improve, but the worst misses are still behind the first pass's own
``sg13g2_buf_1`` fanout buffers (``fanout20248``, ``fanout20249``), whose nets carry up to
440 fF. The hold figure of the global-route estimate (-0.86 ns) did not show in the
extraction (hold +0.027 ns). Changes taken from this trial: the first pass times its new
nets at the 30k wire-load model and uses no ``sg13g2_buf_1`` (``flow/eco.mk``).

ecotest-6: the 30k wire-load model
----------------------------------

The same trial with the first pass's new nets at the library's 30k wire-load model and no
``sg13g2_buf_1`` (``52dbd12``). Its ``make`` was stopped during the detailed route, but the
OpenROAD process under it ran on and wrote its database (at 23:15), which was not checked::

    pass 1 repaired (extracted; its new nets at the wire-load model): setup WNS 0.032 ns TNS 0.0 ns, hold WNS 0.056 ns TNS 0.00 ns; slew 170, capacitance 21 misses
    ECO pass 1: 1452 cells added, 617 resized, 0 moved; 2941 nets to route again
    pass 1 repaired (estimated from the global routes): setup WNS -2.893 ns TNS -561.1 ns, hold WNS -0.689 ns TNS -16.15 ns; slew 611, capacitance 0 misses
    pass 2 sized (estimated): setup WNS -2.245 ns TNS -27.1 ns, hold WNS -0.689 ns TNS -16.15 ns; slew 602, capacitance 0 misses
    ECO pass 2: 0 cells added, 403 resized, 0 moved; 897 nets to route again

Fewer slew and capacitance misses on the estimate than ecotest-5 (611 and 0 against 831
and 18), but setup much worse (TNS -561 ns against -69 ns) and not mended by the sizing
pass. The model's resistance (9.4 ohm/um, against about 0.8 on Metal2 in the flow's RC)
is far from the block's wires. The stage keeps the library's default model and bars
``sg13g2_buf_1`` only (``flow/eco.mk``); that setting was not tried on its own before
the ECO of the main run.

ecotest-7: no sg13g2_buf_1, default wire-load model
---------------------------------------------------

The setting of ``a23bb8b`` (no ``sg13g2_buf_1`` in the first pass, the library's default
wire-load model), on the same input, run beside the main line's route::

    pass 1 repaired (estimated from the global routes): setup WNS -0.035 ns TNS -0.1 ns, hold WNS -0.860 ns TNS -63.33 ns; slew 120, capacitance 0 misses
    pass 2 (estimated from the global routes): setup WNS 0.076 ns TNS 0.0 ns, hold WNS -0.860 ns TNS -63.33 ns; slew 112, capacitance 0 misses
    ECO: 1416 cells added, 607 resized, 0 moved since the input; 2922 nets routed again

Routed clean (2,803 s on 4 threads), 81 antenna nets. The signoff command on the result
(``--only parasitics,slack,electrical,antenna -D stage=ecotest_7``)::

    fail setup/func/slow_1p08V_125C: -1.2273 ns (at least 0), tree1_rdata[49]$_DFF_P_/Q to u_search.u_expander.route_pair[4]$_DFF_PN0_/D; 455 of 23072 endpoints miss, by 256.1 ns in all
    fail slew/func/slow_1p08V_125C: 242 pins over; worst _75676_/GATE 1.46 ns (at most 1), ANTENNA_1591/A 1.46 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_list0b.u_mem/A_DOUT[14] 79.95 fF (at most 64)
    fail nets: 81 nets break an antenna rule
    figures: period_ns=8.5 setup_slack_ns=-1.2273 hold_slack_ns=0.029508

Against ecotest-5 (buffers of any size): setup -1.23 against -1.85 ns, slew misses 242
against 895, capacitance 10 against 24, antenna nets 81 against 96. The global-route
estimate after the ECO (+0.076 ns) still read far better than the extraction.
