Detailed routing of grt-12
==========================

Run on commit ``219990c`` (8 threads) from the grt-12 global route: the frozen RTL, the
slot fence 60 um above ``u_model1``, no overflow left by global routing, no antenna repair
before detailed routing. Violations by round of the first route::

    round      0      1      2     3    4    5    6    7
    left   55391  26939  24851   624    5    2    2    0

    Took 3218 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [INFO GRT-0012] Found 574 antenna violations.

Route-2 on the same RTL, with the fence on ``u_model1``'s halo, had kept 843 shorts at
that macro's corner after nine rounds; here the route is clean after seven. The two left
in rounds 5 and 6 were Metal2 shorts to VDD at (781, 934), beside the spine.

The flow then repairs antennas and routes again, in up to five rounds. The first of them
(574 nets) went::

    round      0      1      2     3    4    5
    left   23439   3009   2498   188   98   97 (at 80% of round 5)

Round 5 ran on one thread for over an hour in one guide-tiles worker (a stack read at
the time showed it in ``FlexGridGraph::search``), and the run was stopped there, so no
database was written. Antenna diodes put in after detailed routing cost the router most
of a new route of the block. The route stage now repairs antennas on the stored global
routes first (``flow/drt_antennas.tcl``, commit ``a61fe4b``). Tried on grt-12's database
by itself, that took 88 s: 204 antenna nets, 378 diodes in the first of three rounds,
one net left. At most two rounds follow detailed routing (route-4).
