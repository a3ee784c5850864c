Parasitic correlation: the flow's estimate against the extraction
===================================================================

The signoff command times the block on its own extraction: the kit's OpenRCX rules, which
are nominal only, with the slow corner's capacitance taken at 1.12 times nominal and the
fast corner's at 0.88 times (its note under ``corners``), and 20 ohm for each cut of Via1
to Via4 (4 and 2.2 ohm for TopVia1 and TopVia2; its extraction script). Up to 2f262e2 the
flow estimated every corner with the kit's one nominal set (the platform's ``setRC.tcl``,
2 ohm a cut). On route-7 that estimate read setup -0.25 ns after the global-route repair
(grt-12), where the extraction of the routed block read -1.20 ns and 2,205 slew misses at
the slow corner (eco-3's figures before its repair).

Measurement (rc-corr-1)
-----------------------

``scripts/rc_estimate.tcl`` writes the global-route estimate of every net as SPEF, and
``scripts/rc_fit.py`` compares it, net by net, with the extraction. Inputs: grt-12's
``5_1_grt.odb`` (global routes) and the signoff command's extraction of route-7's
``5_3_fillcell.odb`` (``build/signoff/eco-parasitics``), both from 2f262e2's build;
66,840 nets in both. With the kit's set, the slow corner's extraction against the
estimate, by the estimate's capacitance:

======================  ==========  =========================  ======================
estimated capacitance   nets        C ratio (median, total)    R ratio (median)
======================  ==========  =========================  ======================
under 5 fF              30,468      0.580, 0.620               1.648
5 to 20 fF              17,083      0.974, 1.006               1.108
20 to 50 fF             12,816      1.107, 1.152               0.934
50 to 200 fF            6,090       1.167, 1.240               0.689
over 200 fF             383         1.251, 1.274               0.651
======================  ==========  =========================  ======================

So nets over 20 fF, which set most of the delay, carry 11 to 27% more capacitance in the
slow extraction than in the estimate (the 1.12 of the corner and some 5% of nominal), and
their resistance is over-estimated on long nets and under-estimated on short ones. A
least-squares fit of the extraction's net resistance on the estimate's wire resistance
(estimate with no cut resistance) and its number of cuts (estimate at 1 ohm a cut and no
wire resistance), over the 39,118 nets above 5 fF, gives 0.397 times the kit's wire
resistance and 15.7 ohm a cut; by bin, 0.29 to 0.35 and 14 to 28 ohm.

The flow's layer RC
-------------------

``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sets each corner's layer and wire RC
from the kit's values: capacitance times 1.18 at the slow corner and 0.92 at the fast
(the signoff command's 1.12 and 0.88, times 1.05), resistance times 0.32, and the
extraction's own 20 ohm a cut. With it, the same comparison reads (rc-corr-1):

======================  ==========  =========================  ======================
estimated capacitance   nets        C ratio (median, total)    R ratio (median)
======================  ==========  =========================  ======================
under 5 fF              27,722      0.485, 0.515               0.626
5 to 20 fF              17,715      0.785, 0.812               0.696
20 to 50 fF             12,849      0.928, 0.956               0.850
50 to 200 fF            7,961       0.984, 1.042               0.957
over 200 fF             593         1.074, 1.094               1.130
======================  ==========  =========================  ======================

and the fast corner, against the fast extraction, 0.95 to 1.07 in capacitance above
20 fF. Nets under 20 fF are now over-estimated, mostly by the cuts' resistance and the
global route's pin access; their delay is set by the pins they drive. The global-route
estimate of grt-12's database with this RC reads setup -0.90 ns and 1,178 slew misses at
the slow corner (rc-corr-1, against -0.10 ns and 57 with the kit's set). On route-7's
routed database (``5_3_fillcell.odb``, the global routes kept in it) it reads -0.93 ns and
1,987 slew misses, against the extraction's -1.20 ns and 2,205 (ecotest-1, the first step
of a trial ECO round): the routed wires' detours and the antenna diodes are not in the
estimate, which the ECO's setup margin allows for (``flow/eco.mk``).

Not measured: the clock nets on their own (the tree's balance uses the same RC), the
typical corner (the flow does not time it), and any database after this change; the
comparison above is one block's, on one floorplan.

Commands (from the repository root, 8 threads not needed; each takes about 20 s)::

    for fit in none wires cuts; do
      extra=; test $fit = none || extra="VSE_RC_FIT=$fit VSE_RC_R=1"
      make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
        run RUN_SCRIPT=$PWD/scripts/rc_estimate.tcl RUN_LOG_NAME_STEM=rc_estimate_$fit \
        VSE_RC_ODB=5_1_grt.odb VSE_RC_SPEF=/tmp/rc_$fit $extra
    done
    python3 scripts/rc_fit.py /tmp/rc_none_slow build/signoff/eco-parasitics/parasitics/slow_1p08V_125C.spef \
      --wires /tmp/rc_wires_slow --cuts /tmp/rc_cuts_slow

The first table was made the same way with ``LAYER_PARASITICS_FILE`` set to the
platform's ``setRC.tcl``.

Clock nets (clock-rc-1)
-----------------------

Since 5765731 the clock routes on Metal4 and Metal5 only, and its estimate was the mean of
those two layers' values above: 0.21 ohm/um (the kit's 0.63 and 0.68 times 0.32) and
0.149 fF/um at the slow corner. ``scripts/clock_rc.py`` reads the routed DEF of eco-8's
final database and signoff-6's slow extraction of it, and gives each clock net's
capacitance and resistance (all its resistors, cuts included) per um of routed wire::

    5288 routed clock nets, 5288 in the extraction, 2952 of 50 um or more
       routed length   nets   length um   fF/um   ohm/um  median ohm/um
           50-200 um   2136      272158   0.198    2.650          2.609
          200-500 um    692      189756   0.180    2.306          2.255
         500-1000 um     92       64456   0.181    1.576          1.701
        over 1000 um     32       42133   0.179    1.053          1.064
      clkbuf_node_3213_net: 1995 um (Metal2 5, Metal3 2, Metal4 290, Metal5 1698), 382.0 fF, 1380 ohm

So the trunks, which set the insertion delay, carry five times the resistance that the tree
was balanced on, and a fifth more capacitance; the leaf nets' resistance is mostly the
cuts from Metal1 up to Metal4 at each sink (20 ohm each in the extraction). The
extraction rules' own wire resistance at minimum width is 0.44 ohm/um on Metal2 to Metal5
(``RESOVER`` in the platform's OpenRCX rules), against 0.20 and 0.22 that the factor of 0.32
gives Metal4 and Metal5; the factor was fitted where most long wires ran on Metal2 and
Metal3.

Not measured here: the signal nets on Metal4 and Metal5 on their own, and the typical and
fast corners (the resistance is the same at every corner; the capacitance scales with the
corner).

Command, from a folder holding the final DEF and the signoff run's parasitics::

    python3 scripts/clock_rc.py 6_final.def parasitics/slow_1p08V_125C.spef --top 5
