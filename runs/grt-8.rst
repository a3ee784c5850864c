Global route with more tracks, and the flow's repair
====================================================

Run from the clock tree of cts-4 (RTL of ``339d933``), 8 threads, with about 10% more
tracks than grt-7 (Metal2 0.1, Metal3 0.2, upper layers 0.1) and the flow's own repair at
global route turned on again, its setup repair bounded to 600 rounds by a hook.

The router now ended its first cycle of 30 rounds with a small overflow, left to the
detailed router by ``-allow_congestion``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          716885        330461           46.10%             0 /  2 / 62
    Metal3          823866        450360           54.66%             5 /  0 / 25
    Metal4          718769        104054           14.48%             0 /  3 / 87
    Metal5          905943        145041           16.01%             2 /  0 / 18
    Total          3165463       1029916           32.54%             7 /  5 / 192
    [INFO GRT-0303] Global routing runtime = 00:07:35

The overflow is local: x = 200 to 600 um and y = 100 to 300 um, between the south-west
clock root, the slot-table fence and the macros ``u_score1`` and ``u_model1``. Metal4
carries most of it though it is 14% used over the block, which points at the clock trunks
with their double-width rule that leave the root there.

``repair_design`` then found 252 slew and 15 capacitance misses and inserted 236 buffers
(494 s). The flow's incremental reroute of the changed nets that follows
(``global_route -end_incremental``) printed nothing for 20 minutes on one thread, where it
had taken 66 s on a route without overflow (grt-5), and the run was stopped there.

The next run skips the flow's repair and repairs in the step's last hook instead: slew and
capacitance, setup bounded to 600 rounds, hold, legalization, and then a second global
route of the whole block, with the antenna repair after it (``flow/grt_repair.tcl``).

A second run (grt-9) skipped the flow's repair and repaired in the step's last hook. The
flow's step still ends with an incremental reroute of its own (around its power recovery,
which changes nothing here), and without ``-allow_congestion`` that stopped at once on the
same overflow::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Global routing is therefore the block's own step (``flow/grt.tcl``), run through the
flow's ``run`` target: route, repair, legalize, route the whole block again, repair
antennas.
