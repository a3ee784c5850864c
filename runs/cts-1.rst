Clock tree of clk by script
===========================

These runs took the place-2 database through the clock tree step in a work
folder of their own, with 8 threads. The tree builder's own tree of ``clk``
came first (cts-1a) and missed both limits by far. The tree that the flow now
builds by script (cts-1b) meets them. cts-1c repeats cts-1b on a fresh
placement that carries the two scan-stitch fixes below. Insertion and spread
are those of ``scripts/clock_insertion.tcl``: slow corner, the placer's
parasitic estimate, counted from the first load of the ``clk`` pin's net.

.. image:: cts-1.png

The picture shows cts-1b. The root gates are black at the clock pin, trunks
and H-tree nodes red, branch buffers and their nets blue, gate buffers dark
green, leaf buffers light green and delay cells orange. Nets are drawn as
straight Ls from driver to load, not as routed.

The stock tree
--------------

The tree builder takes every clock gate as a macro sink of the net above it
and builds one H-tree for each gated net, rooted at the middle of that net's
sinks::

    [INFO CTS-0011]  Clock net "clk" for macros has 39 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
    [INFO CTS-0011]  Clock net "clk_word" for macros has 147 sinks.
    [INFO CTS-0010]  Clock net "_31652_" has 511 sinks.

    latest   6.031 ns at u_word_end.bigram_base[36]$_DFF_P_/CLK
    earliest 4.816 ns at u_frame_ctrl.queue_half[0]$_DFF_P_/CLK
    FAIL insertion delay 6.031 ns is over 3.0 ns
    FAIL spread 1.215 ns is over 0.6 ns

The four root gates sit 40 um from the pin, but the 35 leaf gates that hang
on ``clk`` itself spread over the die, so the tree of ``clk`` was centred
mid-die and ``u_gate_word`` got its clock at 1.61 ns, at a leaf of that tree.
From there ``clk_word`` ran back to the middle of its own sinks (2.69 ns),
through eight more H-tree buffers, seven delay buffers and a leaf gate
(4.84 ns), and into a subtree of 32 registers in the slot-table fence. The
builder's buffers join no group, so the legalizer had put them outside the
fence, on alternate sides of it, and the subtree took 1.28 ns. The latest sink
saw 6.13 ns. Balancing then padded every shorter branch to that depth, and
the 67 registers on ``clk`` without a gate got 31 delay buffers in series. Behind the leaf gates, which drive 21 to 511 registers, 126 register
clock pins of ``clk`` still saw more than 150 ps of slew at the typical
corner, the sign-off limit.

The tree by script
------------------

``flow/clock_tree.tcl`` builds the tree of ``clk`` in the hook before the tree
builder, which then makes only the trees of ``am_clk`` and ``cfg_clk``. The
settings are in the clock section of ``flow/config.mk``.

Every register sits in a cluster of at most eight within 200 um behind an
``sg13g2_buf_4``, because ``sg13g2_slgcp_1`` driving eight registers directly
gave up to 0.27 ns of slew at the typical corner. Each leaf gate is split into
copies that share its enable, one for every eight of its leaf buffers within
300 um, and each copy drives them through an ``sg13g2_buf_8``. The 299 gates
became 767. The root gates stay beside the pin with a head buffer each, and a
fifth head buffer takes what hangs on ``clk`` itself. A root net whose sinks
span more than half of the core gets a trunk of ``sg13g2_buf_16`` about every
800 um to the centre of their box, then a two-level H-tree to four taps, so
that every tap has the same wire behind it. Each tap grows a tree of fanout
eight. The script then times the tree at the slow corner with the platform's
clock wire model and puts delay cells at the highest cell whose whole subtree
is at least 0.24 ns early, in two rounds. The 47 trunk and H-tree nets take
the double-width rule on Metal4 and Metal5.

The tree builder alone left ring registers of ``cfg_clk`` 500 um from their
buffer at 0.28 ns of typical slew, so the script gives ``am_clk`` and
``cfg_clk`` the same leaf buffers and gate copies, and the builder joins them
to the ports. After the trees, the hook reads the constraints again, repairs
the enable nets that the copies loaded and ``test_mode`` (306 loads with no
buffer before this run, 772 with the copies), and repairs hold at both
corners in two rounds.

A trace of every register and macro clock pin back to its port, listing the
source of each clock gate's enable on the way, gave the same list for all
9,925 pins in the place-2 database and after the tree (a scratch script, not
kept). The latest sink of cts-1a, step by step in cts-1b, against the plan's
budget:

.. list-table::
   :header-rows: 1

   * - stage
     - plan (ns)
     - cts-1b (ns)
   * - root gate into its head buffer
     - 0.38
     - 0.22
   * - trunk, 1.65 mm with two repeaters
     - 1.00 (3.9 mm of trunk)
     - 0.72
   * - H-tree, two levels
     -
     - 0.53
   * - branch buffers, two levels
     - 0.66 (three levels)
     - 0.62
   * - leaf gate copy, gate buffer and leaf buffer into the registers
     - 0.31
     - 0.57
   * - at the register (cts-1a: 6.13)
     - 2.6
     - 2.69

The wire model here is 2.5 ohm/um, where the plan took 0.25 ns/mm for the
trunk on Metal4 and Metal5 at double width. With Metal4's resistance for
every clock net the same tree reads 2.548 ns of insertion and 0.433 ns of
spread.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1a
     - cts-1b
     - cts-1c
   * - insertion delay of ``clk``
     - 6.031 ns
     - 2.768 ns
     - 2.813 ns
   * - spread, late arrivals
     - 1.215 ns
     - 0.250 ns
     - 0.287 ns
   * - spread, latest late against earliest early arrival
     - 1.754 ns
     - 0.552 ns
     - 0.596 ns
   * - register clock pins of all clocks over 150 ps at the typical corner
     - 144 (0.49 ns)
     - 0 (0.096 ns)
     - 0 (0.096 ns)
   * - clock cells
     - 4,096
     - 3,738 and 468 gate copies
     - 3,704 and 466 gate copies
   * - hold WNS, before and after repair
     - not repaired
     - -0.826, +0.050 ns
     - -0.830, +0.051 ns
   * - hold buffers
     -
     - 710
     - 716
   * - setup WNS and TNS
     - -7.40 ns, -4794 ns
     - -6.868 ns, -4612 ns
     - -7.002 ns, -4665 ns
   * - cell area, macros aside
     - 1,202,858 um2
     - 1,107,836 um2
     - 1,107,566 um2
   * - utilization
     - 62.9%
     - 60.9%
     - 60.9%

The clock cells of cts-1b are 2,070 leaf buffers, 767 gate buffers, 132
branch buffers, 23 H-tree nodes, 10 repeaters, 5 heads, 15 macro buffers and
716 delay cells. 577 of the delay cells are ``sg13g2_buf_2``, and most stand
in front of leaf buffers and gate copies. No clock net drives more than eight pins. ``am_clk`` spreads over
0.41 ns (the score buffers' ``A_CLK`` first) and ``cfg_clk`` over 0.51 ns.
The clock step took 5.3 minutes. Setup slack is the flow's (for cts-1a its
report before any repair), and the worst path is still the expander's.

Scan chain ends and names
-------------------------

The four-state reset check failed on the place-2 database, because six of the
eight chains ended on registers without a reset::

    unknown: scan_out = 0xxx0xxx at 131.9 ns (in reset)
    RESET CHECK FAIL: 1 control outputs unknown

``flow/stitch.tcl`` now ends each chain on the strand nearest its end whose
last register has an asynchronous reset, moved there whole, so that it is
never a synchronizer's first stage. The 1,415 scan-enable buffers also shared
their names with their nets. They are now ``scan_enable_buffer_L_N`` on nets
``scan_enable_L_N``. A fresh placement from the place-2 floorplan (setup WNS
-6.729 ns, TNS -4090.8 ns, hold -0.569 ns, 52,174 cells) then passed both
checks::

    FIGURE final am_tready=1 ml_tready=1 word_valid=0 cfg_dout=0 scan_out=00000000
    PASS no control output unknown after reset
    SCAN CHECK PASS
    PASS every chain shifts its pattern through in exactly its length

and no instance shares its name with a net. Both checks passed again on the
cts-1c database, with the chains shifting through the new tree and its gate
copies.

Open
----

- Routing was not run, so nothing here rests on extracted parasitics, and the
  trunk nets have the double-width rule but no layer range. Global routing
  decides whether they end up on Metal4 and Metal5.
- A leaf gate copy sees its clock about 0.55 ns before its registers, which
  every enable path loses.
- 34 pins are over the 1.0 ns slew limit at the slow corner: six ``scan_out``
  ports (up to 2.35 ns, as in place-2), 19 clock gate enables at the far end
  of split gates' enable nets (up to 1.96 ns) and nine data pins.
  ``repair_design -max_wire_length 600`` cleared them all with 1,112 buffers,
  which we left to the routing step.
- The ungated part of ``clk`` (67 registers and 35 leaf gates, 86 tree sinks
  after splitting) spreads over the die, so its H-tree toggles in idle. Power
  was not measured.
- ``QUICK_CTS=1`` in the insertion script sources the clock hook, which now
  needs the flow's settings, so it no longer gives an estimate outside the
  flow.
