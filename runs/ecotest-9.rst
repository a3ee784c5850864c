Routing the two open clock nets again (trial)
=============================================

``flow/eco_opens.tcl`` run by hand (4 threads) on eco-5's round 2 result
(``5_4_eco_2.odb``, the database before the final stage of signoff-4), with the two nets
that signoff-4 found open: ``VSE_ECO_OPEN_NETS="clkbuf_node_1553_net
clkbuf_node_3169_net"``. The script takes their wires off within an incremental global
route, routes them globally and in detail, and places the fill again::

    [INFO FLW-0968] ECO opens: 2 nets to route again: clkbuf_node_1553_net clkbuf_node_3169_net
    [INFO DRT-0199]   Number of violations = 74.     (then 2 and 0: clean after three rounds)
    Took 1398 seconds: detailed_route ...

The signoff command on the result (``signoff run signoff/vse.toml --only
routing,parasitics -D stage=ecotest_9``, the database copied under that name)::

    PASS  parasitics   3 of 3 items passed, 621 s
    PASS  routing      6 of 6 items passed, 717 s

So both nets are whole again, with no Min_Area miss left, and no other net was opened.
LVS, slack and antennas were not run on this database (LVS needs the final stage's GDS).
``scripts/open_nets.py`` reads the two names from signoff-4's report and nothing from
this run's. The step now ends the ECO stage (``make eco-opens``, called by ``make eco``);
it has not yet run through ``make``.
