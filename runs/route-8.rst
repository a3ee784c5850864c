Detailed route after grt-13
===========================

The route stage of ``591162b`` (the same as ``34eb976``'s, route-7) on grt-13's database
(8 threads), so the first detailed route of a block placed, clocked and repaired with the
layer RC of each corner (``flow/layer_rc.tcl``). Antenna diodes on the global routes and
a full global route after each repair, twice (``VSE_DRT_ANTENNA_CYCLES``)::

    [INFO GRT-0015] Inserted 1402 diodes.           (then 49, 13, 5 and 2)
    Total          3163642        986303           31.18%             0 /  0 /  0
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 1: 175
    [INFO GRT-0015] Inserted 369 diodes.            (then 10, 3, 2 and 1)
    Total          3163642        986244           31.17%             0 /  0 /  0
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 2: 94

Both global routes left no overflowed edge (50 s each). Violations by round of the
detailed route::

    round         0      1      2     3    4    5    6    7
    route-8   55609  27885  24334   780   10    1    1    0
    route-7   57031  27562  24687   663   19    2    2    0

    [INFO DRT-0267] cpu time = 07:30:42, elapsed time = 01:01:33, memory = 5358.58 (MB), peak = 5795.21 (MB)
    [INFO ANT-0002] Found 221 net violations.
    Total wire length = 7233841 um.   Total number of vias = 527642.

The stage took 70 minutes (route-7: 80). 221 antenna nets remain after detailed routing
(route-7: 259), left to the ECO rounds.
