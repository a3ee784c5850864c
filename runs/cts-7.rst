Clock balance on global-route estimates (trial)
===============================================

A trial on a copy of place-12's database (same inputs as grt-13), in its own build folder:
``flow/clock_tree.tcl`` of ``591162b`` with one change, uncommitted. Before each of the
two balance rounds the whole block is routed globally (five congestion rounds) and the
sinks' arrivals are taken from ``estimate_parasitics -global_routing`` instead of the
placement estimate (design review R28). cts-7 is the clock tree stage, grt-14 the global
route after it.

::

    cts-7  Clock tree: latest sink 2.709 ns, earliest 1.447 ns; 709 cells delayed by 774 delay cells
    cts-7  Clock tree: latest sink 2.816 ns, earliest 2.345 ns; 277 cells delayed by 277 delay cells
    cts-7  setup WNS -0.011 ns TNS -0.0 ns (-2.443 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-1.111 ns before repair)
    grt-14 [INFO FLW-0951] Global route, before repair: setup WNS -1.323 ns TNS -341.0 ns, hold WNS -0.215 ns TNS -18.07 ns; slew 315, capacitance 5 misses
    grt-14 [INFO FLW-0951] Global route, after the second hold repair: setup WNS -0.313 ns TNS -3.1 ns, hold WNS 0.027 ns TNS 0.00 ns; slew 16, capacitance 1 misses

Clock insertion and spread, ``scripts/clock_insertion.tcl`` on the slow corner's
global-route estimate (``scripts/rc_estimate.tcl``; estimates):

================================  ==========  ==========  ===================================
database                          insertion   spread      latest sink
================================  ==========  ==========  ===================================
grt-13 (placement-estimate balance)  3.142 ns  0.618 ns    ``load_addr[2]$_DFF_P_/CLK``
grt-14 (this trial)               3.152 ns    0.693 ns    ``u_bigram.u_mem/A_CLK``
cts-7's 4_cts.odb, routed again   3.148 ns    0.668 ns    ``u_traceback.wipe_roots[7]$_DFF_PN0_/CLK``
================================  ==========  ==========  ===================================

So the change did not help. The last row routes cts-7's result globally with the same
five congestion rounds: the tree's arrivals there are already 0.33 ns later than the
balance's own last figure (2.816 ns). That figure is measured before the last round puts
its delay cells in, and no figure is taken after them. On the latest sink's branch the
second round put a ``sg13g2_dlygate4sd3_1`` (0.572 ns there) at a leaf buffer
(``clock_delay_3639``). The balance's aim is rough (delay cells taken at 0.62, 0.36,
0.24 and 0.11 ns, a cell placed once the need reaches 80% of its delay), and it only adds
delay: nothing takes back an overshoot.

Not committed. Next: measure the tree after its last round, take back or resize delay
cells that overshoot, and aim with the cells' delay at their real load. The flow keeps
the placement-estimate balance (cts-6).
