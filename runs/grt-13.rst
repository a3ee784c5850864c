Placement, clock tree and global route with the layer RC of each corner
=========================================================================

Run on the flow of commit ``591162b`` (8 threads), from synthesis of the frozen RTL: place-12, cts-6
and grt-13. The change since 2f262e2 is the flow's layer RC (``flow/layer_rc.tcl``,
doc/correlation.rst): capacitance 1.18 times the kit's at the slow corner and 0.92 at the
fast, resistance 0.32 times, 20 ohm a cut; and slew and capacitance repaired 10% under
their limits (``SLEW_MARGIN``, ``CAP_MARGIN``). Every stage from the floorplan on reran.

Placement (place-12, ideal clocks, slow corner)::

    setup WNS -13.660 ns TNS -4334.5 ns before repair, -4.548 ns TNS -1205.2 ns after (margin 0.2 ns)
    setup WNS -0.636 ns TNS -2.1 ns, hold WNS -0.504 ns
    Design area 2842747 um^2 58% utilization.

Clock tree (cts-6; balance on the placement estimate, as before)::

    Clock tree: latest sink 2.636 ns, earliest 1.416 ns; 604 cells delayed by 629 delay cells
    Clock tree: latest sink 2.665 ns, earliest 2.295 ns; 314 cells delayed by 314 delay cells
    setup WNS -0.040 ns TNS -0.1 ns (-2.297 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.844 ns before repair)

Global route (grt-13; the flow's own 5_1_grt.log)::

    Total          3163642        983167           31.08%             0 /  0 /  0    (first route, 60 s)
    [INFO FLW-0951] Global route, before repair: setup WNS -1.675 ns TNS -484.6 ns, hold WNS -0.226 ns TNS -21.78 ns; slew 287, capacitance 9 misses
    [INFO FLW-0951] Global route, after repair: setup WNS -0.285 ns TNS -2.6 ns, hold WNS -0.155 ns TNS -0.21 ns; slew 19, capacitance 0 misses
    [INFO FLW-0951] Global route, after the second hold repair: setup WNS -0.232 ns TNS -2.1 ns, hold WNS -0.137 ns TNS -0.14 ns; slew 11, capacitance 0 misses
    Total          3163642        983114           31.08%             0 /  0 /  0    (last route)

The repair took 208 s for slew and capacitance (155 buffers in 144 nets, 87 cells
resized), 294 s for setup (90 buffers, 153 cells sized up), 595 s and 109 s for the two
hold rounds. Against grt-12 (kit's RC, ``runs/grt-12.rst``): the setup figure at the end
is about the same (-0.232 against -0.254 ns) on a harder estimate, and slew misses fell
from 72 to 11. No overflow on any of the three routes. Hold ends at -0.137 ns on a few
endpoints (TNS -0.14 ns), left to the ECO.

Clock insertion on grt-13's global routes (``scripts/rc_estimate.tcl`` for the slow
corner's estimate, then ``scripts/clock_insertion.tcl`` with it as SPEF; an estimate)::

    latest   3.142 ns at load_addr[2]$_DFF_P_/CLK
    earliest 2.524 ns at bist_en$_DFFE_PN0P_/CLK
    FAIL insertion delay 3.142 ns is over 3.0 ns
    FAIL spread 0.618 ns is over 0.6 ns

The latest sink's path runs from the root gate ``u_gate_load.u_cell`` through two delay
cells (``clock_delay_4073``, ``clock_delay_4074``, ``sg13g2_dlygate4sd2_1``, 0.38 and
0.36 ns) that the balance put in because the placement estimate, which it used, took
that branch for early (2.665 ns for the latest sink there, 3.142 ns here). cts-7 balances
on global-route estimates instead (``runs/cts-7.rst``).
