Detailed routing of grt-11 (stopped at the session's end)
=========================================================

Run on commit ``f436a44`` (8 threads) from the grt-11 global route: the frozen RTL, the
spine rows 5.04 um apart, repair at global route, no antenna repair before detailed
routing. Violations by round::

    round      0      1      2     3     4    5    6    7    8
    left   55153  29458  26635  1865  1075  974  864  854  843

Route-1 had reached 934 in round 3 and none in round 9. Here the last few hundred stay,
and each round now takes about nine minutes with little parallel work, as they lie in
one place. The router's report after round 5 puts all 974 of them in x = 300 to 600 um,
y = 200 to 300 um, mostly shorts on Metal2 to Metal5, around the north-west corner of
``u_model1`` (551, 206), for example::

    violation type: Short
        srcs: net:_34935_ net:net2521
        bbox = (550.4600, 206.7500) - (550.6600, 206.9500) on Layer Metal2

That is the spot where global routing overflowed in every run since grt-7: the slot-table
fence's south edge (y = 227 um) leaves about 11 um above ``u_model1``'s halo, and the
fence's nets to the south-west pocket, the clock root and ``u_score1`` squeeze through it
and past the macro's corner. Detailed routing was still running when the session ended,
so no routed database was written. The next floorplan should lift the fence clear of
``u_model1`` or narrow it at that corner, and the pocket should carry a lower placement
density, before this route is tried again.
