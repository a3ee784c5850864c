Detailed routing of grt-12 with diodes only on the global routes
================================================================

Run on commit ``f3e06e0`` (8 threads, in a second working copy of the same global route)
while route-4's antenna round was running. The route stage repairs antennas on the
stored global routes with diodes only, in up to five rounds, and runs no round after
detailed routing::

    [INFO GRT-0012] Found 631 antenna violations.
    [INFO GRT-0015] Inserted 1717 diodes.          (then 85, 10, 3 and 3)
    [INFO FLW-0970] Antenna violations on the global routes before detailed routing: 2

Violations by round, against route-4 with 391 diodes::

    round          0      1
    route-5    73583  36302
    route-4    62734  33205

Round 0 took about 35 minutes. The run was stopped in round 2, so that route-4's second
antenna round had the cores, and whether it converges and how many antenna nets its
routes keep is not known.
