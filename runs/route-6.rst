Detailed routing of grt-12 with diodes only on the global routes, to the end
============================================================================

Run on commit ``40946ab`` (the route stage of ``f3e06e0``: diodes only, on the stored
global routes, no antenna round after detailed routing; 8 threads) from grt-12's
database, 12:23 to 16:46. The antenna repair inserted 1,717 diodes, then 85, 10, 3 and 3,
and left 2 violations on the global routes. Violations by round::

    round      0      1      2     3    4    5    6    7    8    9   10   11   12   13
    left   73583  36302  33882  2732  872  668  599  595  548  526  503  202  198  185

    round     14   15   16   17   18   19 ... 26   27
    left     146  112   77  243    9    3       1    0

    Elapsed time: 4:23:03 ... CPU time: user 59204.80 (375%)
    [INFO ANT-0002] Found 345 net violations.

Rounds 0 to 2 took about 27 minutes each, and from round 5 on the router ran on about
one thread. The report after round 5 (``5_route_drc.rpt-5.rpt``) placed 547 of its 668
violations within 40 um of ``u_tree1``'s south-west corner (975.8, 728.3), most at
(960..980, 700..730), and 58 at ``u_tree0``'s north-west corner (975.8, 1116.2): 589
shorts and 79 spacing violations on Metal2 (255), Metal3 (150), Metal4 (156) and Metal5
(107) (design review R26).

The diodes do not stand there (one diode within (940..1000, 690..745) after the repair).
What changes at the corners is the global routes: ``repair_antennas`` routes the nets
it repairs again incrementally and rips up others around them. Compared net by net on a
copy of the repair, a second repair after a full route changed the guides of the 222
repaired nets and of 626 others. The number of nets with a guide in a window west of
``u_tree1``'s corner (955..975.8, 700..760) went from 94 to 113 on Metal2 and 120 to 148
on Metal3 with the repair, and under the macro's west end (975.8..1000, 700..728) from 71
to 104 on Metal3; a full global route of the repaired block brought them back to 99, 117
and 72. Route-3, on the same global routes with no repair, was clean after seven rounds.

Antennas: 345 nets after detailed routing, against 574 with no repair (route-3) and 278
with jumpers and diodes (route-4). Diodes on the global routes do not carry over to the
detailed routes well; the ECO stage now puts its diodes in on the routed wires, in the
same incremental route as the timing repair (``flow/eco.tcl``).
