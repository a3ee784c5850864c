A second ECO round on the final database (trial)
================================================

A trial of ``flow/eco.tcl`` as committed in ``22810af`` (6 threads), run by hand outside
``make``: its input was the final database of signoff-3 (eco-3's result, filled) and its
parasitics those that signoff-3 extracted from it, so no extraction of its own. ``make
eco`` always starts from the routing stage's own result, so the stage as committed does
not run a second round. The trial's result is not the final database.

What the round read and did (5_4_eco.rpt)::

    before: setup WNS -4.243 ns TNS -1037.4 ns, hold WNS 0.033 ns TNS 0.00 ns; slew 1371, capacitance 57 misses
    repaired: setup WNS 0.051 ns TNS 0.0 ns, hold WNS 0.052 ns TNS 0.00 ns; slew 100, capacitance 29 misses
    ECO: 107 antenna nets on the routed wires before the repair
    ECO: 458 cells added, 234 resized, 0 moved; 839 nets to route again

Its "before" line agrees with signoff-3 (setup -4.2427 ns, 1,371 slew misses, 56
capacitance misses). The repair sized 165 cells and put 166 buffers into 267 nets for slew
and capacitance, sized up 105 cells for setup and put in 4 hold buffers and 288 diodes.
The "repaired" line again takes the new nets as free of wire. The route of the 839 nets::

    round       0     1     2    3   4
    left    11244  1765  1545   21   0

    Took 1629 seconds: detailed_route ...
    [INFO ANT-0002] Found 38 net violations.

The signoff command's parasitics, slack, electrical and antenna checks on the trial's
database (``signoff run --only parasitics,slack,electrical,antenna -D stage=5_5_eco2``,
the database copied under that stage name)::

    FAIL  parasitics   0 of 3 items passed, 412 s
            fail slow_1p08V_125C: 1 of 67491 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_node_3182_net
    OPEN  slack        58 of 60 items passed, 414 s
            fail setup/func/slow_1p08V_125C: -2.196 ns (at least 0), tree0_rdata[35]$_DFF_P_/Q to _75734__copy4/GATE; 577 of 23072 endpoints miss, by 430.9 ns in all
    OPEN  electrical   9 of 28 items passed, 412 s
            fail slew/func/slow_1p08V_125C: 703 pins over; worst u_tree0.u_mem/A_BIST_ADDR[2] 3.866 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 36 pins over; worst wire20488/X 447 fF (at most 300)
    OPEN  antenna      0 of 1 items passed, 176 s
            38 nets break an antenna rule

The second round halves what is left (setup -4.24 to -2.20 ns, and the typical corner
now passes; slew misses 1,371 to 703; antenna nets 80 to 38), but the buffers it puts in
are again sized for no wire, so rounds of this kind close slowly. The round also left one
clock net, ``clkbuf_node_3182_net``, with no or partial parasitics, which the signoff
command takes for an open or unrouted net; ``flow/eco.tcl``'s own check
(``design_is_routed``) did not catch it. Why is not known yet.
