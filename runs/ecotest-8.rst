One ECO round with diode-only fanout nets held (trial)
======================================================

The code of ``flow/eco.tcl`` at ``fe4170a`` run by hand (4 threads, beside other runs) for one
round on route-8's routed database and the signoff command's extraction of it (the input
of eco-5's first round). The change against eco-5: the 129 nets that only their antenna
diodes take over the kit's fanout limit of 8 are held with ``set_dont_touch`` while
``repair_design`` runs. Its report::

    before (extracted): setup WNS -0.381 ns TNS -1.7 ns, hold WNS -0.167 ns TNS -0.20 ns; slew 104, capacitance 2 misses
    ECO: 129 nets over the fanout limit only by their diodes, held during repair_design
    pass 1 repaired (extracted; its new nets at the wire-load model): setup WNS 0.054 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.00 ns; slew 35, capacitance 2 misses
    ECO: 246 antenna nets on the routed wires before the repair
    ECO pass 1: 481 cells added, 91 resized, 0 moved; 654 nets to route again
    pass 2 (estimated from the global routes): setup WNS 0.248 ns TNS 0.0 ns, hold WNS -0.678 ns TNS -60.39 ns; slew 0, capacitance 0 misses

The repair found 140 slew and 7 capacitance violations and no fanout violation, and put
27 buffers into 97 nets (eco-5's first round: 246 into 221). The route of the 654 nets
ended clean (3,006 s), with 12 antenna nets left (eco-5's first round: 36).

The signoff command on the result (``signoff run signoff/vse.toml --only
parasitics,slack,electrical,antenna -D stage=ecotest_8``, the database copied under that
name; its pending rows are those of signoff-4)::

    fail setup/func/slow_1p08V_125C: -0.064385 ns (at least 0), ml_tvalid to u_model_loader.beyond$_DFF_PN0_/D; 1 of 23075 endpoints miss, by 0.06438 ns in all
    fail slew/func/slow_1p08V_125C: 31 pins over; worst u_tree0.u_mem/A_BIST_ADDR[0] 0.9991 ns (at most 0.5952), u_tree1.u_mem/A_ADDR[7] 0.9887 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_list1a.u_mem/A_DOUT[16] 71.72 fF (at most 64), u_list0b.u_mem/A_DOUT[14] 68.04 fF (at most 64)
    fail nets: 12 nets break an antenna rule
    parasitics: every net extracted at every corner (the pending row vse:parasitics flagged as having nothing under it)
    figures: period_ns=8.5 setup_slack_ns=-0.064385 hold_slack_ns=0.000141

Against eco-5's first round on the same input (-1.266 ns and 152 slew misses on the next
extraction) and against the final database of signoff-4 (-0.588 ns on 35 endpoints, 79
slew misses, 15 antenna nets, two open clock nets), this one round leaves one endpoint
at -0.064 ns, 31 slew misses (mostly SRAM address and BIST pins with the macro's 0.595 ns
limit) and 12 antenna nets, with no open net. Hold passes by 0.14 ps at the fast corner,
which leaves nothing to spare. Routing and LVS were not run on this database. It is
not the final database: the ECO stage as committed runs two such rounds and then
``make eco-opens``, which has not run through ``make``.
