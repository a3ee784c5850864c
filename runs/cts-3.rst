Clock tree on the place-8 placement
===================================

Run on commit ``410bc23`` (8 threads), from the place-8 database. Set aside before global
routing ended, and the database was not kept.

::

    Clock tree: latest sink 3.042 ns, earliest 2.615 ns; 469 cells delayed by 469 delay cells
    setup WNS -1.095 ns TNS -62.7 ns (-1.357 ns before repair), hold WNS 0.050 ns TNS 0.0 ns (-0.911 ns before repair)

Setup repair after the tree ran some 1,400 rounds at -0.79 to -0.80 ns on
``u_search.record_free`` and a clock-gate enable (``_75947_/GATE``) without progress. The
worst path after the hook::

    tree0_rdata[39]$_DFF_P_/CLK                 2.894
    _65648_/Y (sg13g2_nand2_2)                  8.354
    rebuffer17978/X ... rebuffer17955/X         8.484 .. 10.921   (23 x sg13g2_buf_1)
    u_search.record_free$_DFF_PN0_/D           11.417
    slack                                      -1.095

The 23 buffers in a row each drive only the next, with 2 to 8 fF of load, so they add
2.4 ns and carry nothing. It is the pattern of place-7. On this database 99 rebuffer cells
stand in runs of eight or more, 106 in runs of four or more and 146 are chained at all.
The hook now removes the runs of eight or more after its setup repair
(``flow/repair.tcl``). Shorter runs stay, as removing every chained cell after the second
placement round cost 0.7 ns in grt-3.
