Detailed routing of the grt-6 database
======================================

Run on commit ``a5168e7`` (8 threads), from the grt-6 global route, with the flow's
detailed router (64 rounds at most) and up to five rounds of antenna repair after it.
This is the RTL before the expander change of ``339d933``.

The router reached no violation after ten rounds, in 4,375 s::

    round      0       1       2     3    4    5   6   7   8   9
    left   47009   22851   20731   934  177  107  91  25  25   0

    Took 4375 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [INFO GRT-0012] Found 180 antenna violations.

Global routing had left 11 antenna violations after its own five repair rounds; the
routed wires had 180. Each antenna round inserts diodes and routes again: the first
reroute started at 7,451 violations and ended clean, leaving 17 antenna violations, and
the second left one. The sign-off run on a final database, the project's checks on the
final netlist, DRC and LVS have not been made in this run.

What the next pass changes: the expander RTL of ``339d933``, an ECO stage on the routed
database for setup, hold and slew (global routing repairs nothing, ``runs/grt-6.rst``),
and a look at where the 180 antenna violations lie before detailed routing, since each
antenna round reroutes much of the block.
