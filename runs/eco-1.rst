ECO round on the route-1 database
=================================

A trial of ``flow/eco.tcl`` (commit ``9d58d6a``, 4 threads) on the final database of
route-1, the RTL before ``339d933``, with the parasitics that ``signoff run --only
parasitics -D stage=...`` extracted from it (290 s). Its figures on reading them match
signoff-1, so the script times the block as the signoff command does::

    [INFO FLW-0961] before   setup WNS -5.288 ns TNS -713.0 ns, hold WNS -0.077 ns TNS -1.22 ns; slew 2165, capacitance 83 misses
    [INFO RSZ-0038] Inserted 198 buffers in 591 nets.                 (repair_design, 17 s)
    [INFO RSZ-0051] Resized 378 instances: 378 up, ...                (repair_timing -setup, 152 s)
    [INFO RSZ-0032] Inserted 187 hold buffers.                        (repair_timing -hold, 7 s)
    [INFO FLW-0961] repaired setup WNS -1.642 ns TNS -177.3 ns, hold WNS 0.050 ns TNS 0.00 ns; slew 327, capacitance 54 misses
    [INFO FLW-0962] ECO: 385 cells added, 640 resized, 0 moved; 2626 nets to route again

With the extracted parasitics loaded the resizer warns ``EST-0027 no estimated
parasitics`` and setup repair only resized cells and swapped pins; it inserted no buffer.
The worst path left ends at a leaf clock gate's enable (``_75715_/GATE``).

The detailed route of the 2,626 nets did not converge. Violations by round::

    round    0      1      2      3      4      5      6      7      8     9    10    11
    left  21062   4503   4064   1367   1307   1264   1169   1162   1097   981   575   575

The run was stopped in round 12, three hours in, so no database was written and nothing
after the route (antenna rounds, fill) was tried. The violation report is only written at
the end, so where the 575 lie is not known. Two things differ from a plain route: the
fillers are taken out and put back, and the unchanged cells are locked while the new ones
are legalized. With the repair now at global route (grt-10), the ECO is left with the
difference between global-route and extracted parasitics, which should make for a much
smaller change; whether its route then converges is open.
