Global route without repair
===========================

Runs on commits ``98d077b`` (stopped) and ``a5168e7`` (kept), 8 threads, from the grt-4
clock tree.

The first run skipped the flow's repair at this step and ran ``repair_design`` alone in
a hook after the antenna repair. It stopped at once::

    source /work/main/flow/route_repair.tcl
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The hook ran after the flow's antenna repair had inserted diodes on routed nets, which is
not where the flow itself repairs. Rather than spend another global route on it, the step
now repairs nothing. The second run routed with no overflow, as in grt-5, and its figures
on global-route parasitics (the flow's metrics) were::

    globalroute__timing__setup__ws       -2.790 ns   (tns -409.6 ns)
    globalroute__timing__hold__ws        -0.422 ns   (tns -20.3 ns)
    globalroute__timing__drv__max_slew   735
    globalroute__timing__drv__max_fanout 50
    globalroute__antenna__violating__nets 11   (557 diodes)
    globalroute__design__instance__utilization 0.592

Setup is 1.9 ns worse than after the tree on placement parasitics (-0.84 ns), and hold,
slew and fanout misses are back that the tree step had repaired. These are left for the
ECO on the routed database, which has not been written yet. Detailed routing started from
this database.
