Global route with more tracks on Metal2 and Metal3
==================================================

Run on commit ``6412c2c`` (8 threads), from the grt-4 clock tree. Metal2 and
Metal3 kept 80% and 70% of their tracks, the upper layers 85%. The overflow was gone
within the first 30 rounds, and no trunk net lost its rule::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          653427        289602           44.32%             0 /  0 /  0
    Metal3          707905        371405           52.47%             0 /  0 /  0
    Metal4          666686        117791           17.67%             0 /  0 /  0
    Metal5          844963        182272           21.57%             0 /  0 /  0
    Total          2872981        961070           33.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8339212 um
    [INFO GRT-0014] Routed nets: 64563

The flow's repair then ran on global-route parasitics. ``repair_design`` took 230 s.
``repair_timing`` found 481 failing endpoints at -1.04 ns and, after 834 rounds in
17 minutes, stood at -0.92 ns, still on the expander's stack registers and leaf-gate
enables::

    [INFO RSZ-0094] Found 481 endpoints with setup violations.
         60* |      10 |      21 |       19 |      0 |    13 |    +0.0% |   -1.043 | ... | _75946_/GATE
        834* |      26 |      95 |       52 |      0 |    53 |    +0.0% |   -0.917 | ... | u_search.u_expander.sibling_to_be

The run was stopped there. The misses are in the RTL's structure (``runs/grt-4.rst``), so
repair at this step buys little for its time. The step now runs only ``repair_design`` on
global-route parasitics (``flow/route_repair.tcl``), and setup is left to an ECO on the
routed database.
