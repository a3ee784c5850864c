ECO round on route-6 (stopped)
==============================

``make eco`` (commit ``22810af``, 8 threads) on route-6's routed and filled database. The
signoff command's extraction (``signoff run --only parasitics -D stage=5_3_fillcell``)
passed its 3 items in 366 s, and ``flow/eco.tcl`` read the result::

    [INFO FLW-0961] before: setup WNS -1.076 ns TNS -49.0 ns, hold WNS -0.254 ns TNS -4.58 ns; slew 2266, capacitance 34 misses

On global-route parasitics the same placement had ended grt-12 at setup -0.254 ns (TNS
-5.8 ns), hold +0.004 ns, 72 slew and 3 capacitance misses, so the extracted wires load
the drivers much more than the global-route estimate. The round was stopped during its
repair, as route-7 had ended with a better route of the same global route; the ECO runs
on route-7's database instead (eco-3).
