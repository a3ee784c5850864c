Sign-off of the second full pass (signoff-4)
============================================

``signoff run signoff/vse.toml --record -j 8 --out build/signoff/signoff-4`` on commit
``6244bed`` (49 minutes), on the final database of ``make final`` on the flow of ``a23bb8b``:
place-12, cts-6 and grt-13 (``runs/grt-13.rst``), route-8 (``runs/route-8.rst``) and the
two ECO rounds of eco-5 (``runs/eco-5.rst``). The flow's change against the first pass
is the layer RC of each corner (``flow/layer_rc.tcl``, ``doc/correlation.rst``) and the
ECO stage's two rounds. Verdict::

    SIGNOFF FAIL vse (not signed off): 22 passed; failed: routing, lvs, parasitics; open: mutants, antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failures are one fault, two clock trunk nets open in the layout::

    fail opens: 2 of 67851 signal nets open: clkbuf_node_3169_net (clkbuf_branch_3170/A on Metal1 at 417.890 739.195 um does not reach clock_delay_3712/A), clkbuf_node_1553_net (clkbuf_node_1554/A on Metal1 at 902.690 621.605 um does not reach clkbuf_node_1553/X)
    fail rules/Min_Area/Metal4: 4 in .../routing/violations.txt: clkbuf_node_1553_net at 765.600 1002.960 um, ...
    fail opens: 2 opens: clkbuf_node_1553_net is in 2 pieces, the smallest with clkbuf_node_1554/A (897.84, 621.81), clkbuf_node_3169_net is in 2 pieces, the smallest with clkbuf_branch_3170/A (413.04, 738.99)
    fail slow_1p08V_125C: 2 of 67851 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_node_1553_net, clkbuf_node_3169_net

Both nets carry the double-width clock rule and each has a diode that the ECO put in
(``ANTENNA_2252``, ``ANTENNA_2254``) beside a delay cell's input. The signoff command's
extraction of round 1's result had no such net (``eco-parasitics-2``: 0 of 67,791), so
round 2's incremental route left them in pieces, with no violation in its own count and
past ``flow/eco.tcl``'s check, which catches only nets with no wire at all. A route of
the two nets again on round 2's result (``flow/eco_opens.tcl``, ecotest-9) is in
``runs/ecotest-9.rst``.

Open items (the slow corner unless named)::

    fail setup/func/slow_1p08V_125C: -0.58752 ns (at least 0), tree0_rdata[29]$_DFF_P_/Q to _75725__copy2/GATE; 35 of 23075 endpoints miss, by 8.217 ns in all
    fail slew/func/slow_1p08V_125C: 79 pins over; worst u_tree1.u_mem/A_ADDR[7] 1.033 ns (at most 0.5952), u_tree0.u_mem/A_BIST_ADDR[0] 0.9958 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_list1a.u_mem/A_DOUT[16] 71.72 fF (at most 64), u_list0b.u_mem/A_DOUT[14] 68.04 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 15 pins over; fast_1p32V_m40C: 11 pins over (SRAM address and BIST pins)
    fail nets: 15 nets break an antenna rule: _01837_ on Metal3 at wire23200/A (ratio 403.87, at most 200.00), ...
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Setup at the typical corner, hold and recovery at every corner, and the ``shift`` mode
pass (hold +0.0354 ns). Against signoff-3 (the first pass, eco-3): setup -4.24 to
-0.59 ns, failing endpoints 800 to 35, TNS -990 to -8.2 ns; slew misses at the slow corner
1,371 to 79 and capacitance misses 56 to 3, now mostly at SRAM pins whose own limits are
0.595 ns and 64 fF; antenna nets 80 to 15. The five worst setup endpoints are clock-gating
checks at copies of one leaf clock gate (``_75725__copy2``, ``copy5``, ``copy16``,
``copy4``, ``copy17``; -0.59 to -0.49 ns): the clock reaches a gate's CLK pin at 1.76 ns,
about 0.8 ns before it reaches the registers behind the gate (2.59 ns at the launching
``tree0_rdata[29]``), so the enable path has that much less time.

Passing, among the 22: LVS apart from the opens (12 of 13 items), the kit's main DRC rules
(3 of 3; extra rules and density not run, as a release does over 10,000 cells),
gate-level simulation with BIST on the synthesized and final netlists (24 of 24),
equivalence (6 of 6), the netlist against the RTL (6 of 6), crossings (12 of 12), static
IR drop 0.81% on VDD and 0.79% on VSS (limit 1.6%), power 61.5 mW on the full-load
workload at the typical corner (cells and macros), placement, grid, macros, clocks (33),
sdc, corners, constrained and exceptions.

The project's checks on the same database (``make -k check-reset check-sram check-scan
check-gating check-clock check-power check-utilization``)::

    PASS no control output unknown after reset (RTL and final netlist)
    PASS no SRAM enabled on an edge without a read or a write, over 12 runs
    PASS every chain shifts its pattern through in exactly its length (1,936 cycles)
    PASS clock-gating share 99.1%, at least 90%
    FIGURE clock_insertion_ns 2.920     (at most 3.0: passes)
    FIGURE clock_spread_ns 0.602
    FAIL spread 0.602 ns is over 0.6 ns
    PASS idle and partial load within their shares of full load
         idle 8.7% and partial load 10.8% of full load (typical corner, macros left out; estimate)
    PASS utilization 50.6% at the start and 58.1% placed, core 2699.5 x 1814.4 um (1.49:1)

The clock figures read the flow's own SPEF of the final database (``6_final.spef``), in
which the two open trunk nets are open too; what the open pieces do to the latest and
earliest sinks was not looked at.
