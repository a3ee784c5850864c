Detailed routing of grt-12 with antennas repaired first
=======================================================

Run on commit ``a61fe4b`` (8 threads) from the grt-12 global route. The route stage now
repairs antennas on the stored global routes before detailed routing
(``flow/drt_antennas.tcl``, three rounds, ratio margin 20%)::

    [INFO GRT-0015] Inserted 378 diodes.      (first round; 12 and 1 in the next two)
    [INFO FLW-0970] Antenna violations on the global routes before detailed routing: 1

Violations by round::

    round      0      1      2     3    4    5    6    7    8   9  10 ... 15  16-18  19
    left   62734  33205  31005  1623  431  265  246  236  114  99  40     16    ...   0

    Took 5846 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [INFO GRT-0012] Found 278 antenna violations.

The route is clean after 19 rounds, against 7 in route-3 without the diodes, and took
97 minutes against 54. The report after round 5 put 265 violations, mostly shorts on
Metal2 to Metal5, at x = 955 to 980 um, y = 710 to 730 um, along the west edge of
``u_tree1`` just above its south-west corner, and a few at (405, 285) by the fence's
south-west corner. The later rounds cleared them one tile at a time on one thread.

Repairing on the global routes halved the antenna nets after detailed routing (574 in
route-3, 278 here) but did not remove them. That repair had used 776 jumpers on 451 nets
before any diode, and a jumper only moves a global route up a layer, which the detailed
router need not follow. The flow's first round after detailed routing put in 448 diodes
and routed again::

    round      0     1     2    3   4   5   6   7  8  9 10 11-18  19
    left   12110  2281  1877  106  49  49  14  14  2  2  2     1   0

    [INFO ANT-0002] Found 25 net violations.
    [INFO GRT-0015] Inserted 32 diodes.

Round 5 (a guide-tiles round) again ran on one thread, for about 27 minutes, and from
round 11 one Metal5 short at (972.8, 726.5), at ``u_tree1``'s south-west corner, stayed
for eight rounds of a few minutes each (design review R26). The first antenna round took
about 90 minutes and left 25 antenna nets. The second (32 diodes) went 0 to 3 in a few
minutes each, down to 68 violations, and then sat in round 4, a guide-tiles round, on one
thread for about 40 minutes, until the run was stopped to free the cores for CI, so no
database was written. Every
antenna round so far has slowed in its guide-tiles rounds in this way. The committed route stage places diodes
only on the global routes and runs no round after detailed routing (``f3e06e0``,
route-5).
