Detailed routing of grt-12 with a full global route after each antenna repair
=============================================================================

Run with the route stage of ``34eb976`` (8 threads), in a second working copy of the same
global route while route-6 ended; its stage inputs hash to the same value as in
``34eb976``, and its results were copied into the build that the ECO stage then used.
The stage (``flow/drt_antennas.tcl``, ``VSE_DRT_ANTENNA_CYCLES = 2``) repairs antennas
with diodes on the global routes and then routes the whole block globally again, twice,
so that the detailed router gets the guides of a full route rather than the incremental
routes of the repair, which gathered at the spine's west corners in route-6 (design
review R26)::

    [INFO GRT-0015] Inserted 1717 diodes.          (then 85, 10, 3 and 3)
    Total          3163642        984143           31.11%             0 /  0 /  0
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 1: 218
    [INFO GRT-0015] Inserted 499 diodes.           (then 21, 6, 1 and 3)
    Total          3163642        984766           31.13%             0 /  0 /  0
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 2: 124

Both global routes left no overflowed edge and took about a minute each. Violations by
round of the detailed route, with route-3 (no repair) and route-6 (repair, no new route)::

    round         0      1      2     3    4    5    6    7
    route-7   57031  27562  24687   663   19    2    2    0
    route-3   55391  26939  24851   624    5    2    2    0
    route-6   73583  36302  33882  2732  872  668  599  595   ... 0 after 28 rounds

    [INFO DRT-0267] cpu time = 08:58:08, elapsed time = 01:10:41 ...
    [INFO ANT-0002] Found 259 net violations.
    Total wire length = 7220319 um.   Total number of vias = 525111.

The whole stage took 80 minutes (route-6: 4 h 23 min). 259 antenna nets remain after
detailed routing (route-6: 345, route-3: 574); the ECO stage repairs them on the routed
wires. 2,348 diodes stand in the block.

A first try of the same idea took global-route capacity off about each corner with
``set_global_routing_region_adjustment`` (0.5 on Metal2 to Metal5 within 40 um). With
it the final congestion report of the new global route gave 8,401,075 tracks of
resource against 3,163,642 without it (measured on a copy of the stage's start), so
the adjustment changed far more than the two corners; that run was stopped ten minutes
in, before the first round of its detailed route ended.
