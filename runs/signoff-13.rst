signoff-13: first pass on the repaired RTL (not finished)
=========================================================

``make signoff`` at ``dec1756`` (the repaired RTL) in a fresh clone with an empty build
folder, 8 threads, started 08:12 UTC. A copy of its build folder after global route
was run on with one antenna cycle before detailed routing (``VSE_DRT_ANTENNA_CYCLES = 1``
on a branch, not in the flow). Neither reached the final database in this session.

=========================  ==============================================  ==========================
stage                      this pass                                       signoff-12 (RTL bb591d6)
=========================  ==============================================  ==========================
placement                  setup +0.310 ns, hold -0.606 ns (ideal clocks)  
clock tree                 setup +0.070 ns, hold +0.051 ns                 -0.004 ns, +0.050 ns
global route, before       setup -1.499 ns, hold -0.265 ns; 459 slew       -2.060 ns, -0.181 ns
repair                     misses
global route, final        setup -0.262 ns, hold -0.015 ns; 41 slew        -0.196 ns, +0.013 ns
                           misses; overflow 93, 83 and 93 edges            overflow 0, 12, 0
route, two antenna cycles  196 violations after the first; the second      
                           cycle's incremental route stopped with
                           GRT-0232 at 11:52 after 1 h 46 min
route, one cycle (branch)  0 violations after detailed routing             
route, extracted           setup -0.717 ns, hold -0.684 ns                 -0.286 ns, -0.136 ns
ECO round 1 (branch)       2,804 cells added, 4,653 nets to route;         1,047 cells added
                           setup +0.185 ns, hold -0.771 ns on the
                           global-route estimate before its route
=========================  ==============================================  ==========================

The overflow sits along the west edge of the slot-table fence, x 864 to 900 um and y 200
to 700 um, on word-end nets (``u_word_end.next_ptr``, ``pred_word``, ``backoff``), from
``congestion.rpt`` of the global route.

The extraction of the routed database (signoff command, ``--only parasitics,slack``)::

    setup/func/slow_1p08V_125C | -0.71716 ns, u_score0.u_mem/B_DOUT[12] to score0_rdata[12]$_DFF_P_/D; 355 of 23088 endpoints miss
    hold/func/slow_1p08V_125C  | -0.68408 ns, load_wdata[22]$_DFF_P_/Q to u_model0.u_mem/A_DIN[22]; 505 of 23061 endpoints miss

On the worst setup path the macro's clock arrives at 3.774 ns, 1.440 ns of it in
``clkbuf_node_3177`` behind the ``u_gate_search`` trunk net ``clkbuf_node_3176_net``. A
probe of the routed wires (OpenROAD's Python database, the wire length of every clock
net against the sum of its driver-to-load distances) found that net at 4,736 um, 3,557 um
of it on Metal5, against 1,394 um, and ``clkbuf_node_1593_net`` of ``u_gate_word`` at
2,023 um against 780 um; five clock nets in all are longer than 1.5 times that sum by more
than 200 um. The ECO leaves clock nets alone, so it can only pad the data paths.

``runs/signoff-13-route.png`` shows the routed database of the branch (macros grey,
cells green).

Not run: the ECO's route and extraction, the finishing round, the final database, the
views, the signoff command on a final database and the project's layout checks. Next:
find why the detailed router takes the trunks around, for example by routing the clock
nets before the signal nets or keeping their global-route guides, and judge it at the
route's extraction before the ECO.
