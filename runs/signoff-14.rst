signoff-14: full pass on the repaired RTL with the clock nets routed on their own
==================================================================================

The repaired RTL (``dec1756``) with the flow of ``4218c61``: one antenna cycle before
detailed routing (``675b91f``), clock-net guides from a route of the clock nets alone
(``6fbb01e``, design review R34) and two finishing rounds (``4218c61``). 8 threads.
Synthesis, floorplan, placement, clock tree and global route are signoff-13's stages,
reused from its build folder since their inputs did not change (the stage hashes
matched); the route stage and everything after it ran in this pass, started 15:29 UTC.

==========================  ================================================  ==========================
stage                       this pass                                         signoff-13 (branch)
==========================  ================================================  ==========================
global route, final         setup -0.262 ns, hold -0.015 ns; overflow 93      the same stage
                            edges (signoff-13's)
route: antenna cycle        196 antenna nets on the global routes, overflow   the same
                            108 edges
route: clock diodes         1,940 diodes at the sinks of 482 clock nets; 173  
                            antenna nets; overflow 93 edges
route: clock nets alone     5,121 nets, Metal4/Metal5 guides 413,794 um       (not in the flow)
(FLW-0979)                  before and 385,732 um after; the longest,
                            clkbuf_node_3176_net, 6,362 and 1,764 um;
                            overflow 0
detailed route              0 violations, 60 min                              0 violations
route, extracted            setup -0.576 ns (49 endpoints), hold -0.140 ns    -0.717 ns, -0.684 ns (505)
                            (262 endpoints, fast corner)
ECO round                   1,022 cells added, 69 resized, 1,356 nets         2,804 cells, 4,653 nets
                            routed again, no clock net touched; four antenna  (not finished)
                            rounds (26, then 2, 2 and 0 nets); 2 h 14 min
ECO result (eco-opens-1)    setup -0.361 ns (13 endpoints), hold -0.086 ns
                            (3 endpoints); gate PASS
finishing round 1           2 drive buffers, 12 cells added, 4 resized, 34
                            nets; setup -0.257 ns (2 endpoints), hold
                            passes
finishing round 2           6 cells resized, 11 nets; setup +0.050 ns, hold
                            +0.051 ns (slack 60 of 60, antenna 1 of 1)
==========================  ================================================  ==========================

The ECO round's antenna rounds ran their detailed routes largely in the router's
one-thread guide-tile passes; its first route, and the first round's, stalled for some
minutes at ``u_tree1``'s south-west corner (915.8, 697.5), the corner of design review
R26, before they ended at 0 violations. The first finishing round was run by ``make``;
the second was run by hand with the same command as the committed recipe (``4218c61``),
on the first round's result and on the signoff command's extraction of it from
``finish-check``, after which the stage's check, gate and copy ran as in the recipe and
its stamp was set to the new hash. Final database, GDS and views were then built by
``make views``, and the signoff command and the project's checks were run with the
commands of the ``signoff`` target, since the committed views had to take the new ones
first.

A probe of the final database (OpenROAD's Python database, the routed length of every
clock net against the sum of its driver-to-load distances): ``clkbuf_node_3176_net``
1,630 um against 1,394 um (signoff-13's branch: 4,736 um), ``clkbuf_node_1593_net``
1,170 um against 780 um (2,023 um); two clock nets are longer than 1.5 times that sum by
more than 200 um (signoff-13's branch: five).

The signoff command (``signoff run signoff/vse.toml --record -j 8``)::

    PASS  rebuilt 4/4, design 14/14, size 2/2, bench 17/17, structure 7/7, equiv 6/6,
          crossings 12/12, coverage 3/3, antenna 1/1, placement 3/3, grid 7/7,
          parasitics 3/3, slack 60/60, corners 15/15, constrained 26/26, clocks 33/33,
          sdc 31/31, exceptions 3/3, power 5/5, ir 2/2, lvs 13/13, macros 19/19,
          routing 6/6, gatesim 24/24, rtl 6/6, drc 3/3, goals 2/2
    FAIL  electrical   19 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst scan_out[3] 1.487 ns (at most 1), scan_out[2] 1.284 ns (at most 1)
            (the same two ports in every mode; 1.236 and 1.073 ns typical, 1.04 ns fast)
    OPEN  mutants      24 of 30 caught (signoff/pending)
    figures: setup_slack_ns=0.050221 hold_slack_ns=0.050757 power_mw=65.533 synth_cells=49708
             cell_area_um2=1.2794e+06 wire_length_um=7.2882e+06 bench_worst_frame_cycles=2106
    SIGNOFF FAIL vse (not signed off): 27 passed; failed: electrical; open: mutants

IR drop 0.883% on VDD (10.6 mV at ``u_score0``) and 0.854% on VSS (10.3 mV at
``u_score1``), limit 1.6%.

The two slew misses are on the nets from the scan-out port buffers to their pins on the
south edge: ``scan_out_buffer_3`` (``sg13g2_buf_8``) stands at (951.9, 1196.3) and drives
3,848 um of wire to the pin at (1737.1, 0.4); ``scan_out_buffer_2`` at (863.1, 901.4)
drives 4,307 um to (1728.5, 0.4). Both wires are about twice the Manhattan distance. The
finishing rounds counted them (two slew misses left in each) but put no drive buffer on
them: their rule (``buffer_slew_misses`` in ``flow/eco_lib.tcl``) skips every net that
has a port. Not
mended in this pass.

The project's checks (same session)::

    PASS no control output unknown after reset                      (RTL and final netlist)
    PASS every enabled SRAM edge is a write or a read whose data is used, over 12 runs   (both)
    PASS every chain shifts its pattern through in exactly its length
    PASS clock-gating share 99.0%, at least 90%
    latest   3.019 ns at u_word_end.pred_word[151]$_DFF_P_/CLK
    earliest 2.316 ns at u_search.u_lane0.queue[3][1]$_DFF_P_/CLK
    FAIL insertion delay 3.019 ns is over 3.0 ns
    FAIL spread 0.704 ns is over 0.6 ns
    PASS idle and partial load within their shares of full load at slow_1p08V_125C   (6.8%, 9.9%)
    PASS BIST passes on all 13 macros of the netlist, and a stuck bit fails it on the broken macro alone (13 of 13)
    PASS views against flat timing   (slow: am_tready clock-to-output 112.1 ps, am_tvalid checks 20.9 ps)
    PASS utilization 53.5% at the start and 61.4% placed, core 2640.0 x 1753.9 um (1.51:1)

``runs/final-14.png`` is the final database (macros grey, cells green).

Open after this pass: the two scan-out slew misses (a repeater or a drive buffer by the
pin on each of the two nets, as a scripted ECO on the routed database, then the signoff
command again), the clock insertion and spread (``signoff/pending``), and the mutants.
