The views check's slow-corner offsets and the clock port nets (views-2)
=======================================================================

The views check missed at the slow corner on signoff-9's database: the model's
``am_tvalid`` setup and hold checks sat 33.9 ps off flat timing (bar 30 ps) and the
``am_tready`` clock-to-output 125.4 ps (bar 120 ps). portbuf-1 had been read as showing that
the long ``am_clk`` port net was not the source. This record finds that it is, and why
portbuf-1 did not test it.

What was run
------------

All on signoff-9's final database (finish-2) with the views-parasitics extraction, at the
slow corner, in OpenROAD sessions with that corner alone loaded; no flow stage ran.

- ``scripts/views_check.tcl`` on both sides with three more lines printing the full path
  of the ``am_tvalid`` setup check (model read back in an empty top, and flat).
- A session as ``flow/views.tcl`` writes the model (``vse_model_slow_1p08V_125C.sdc``,
  ideal edges with the drivers' slews), printing the clock's arrival at
  ``clkbuf_0_am_clk/A`` and at the clock gate ``_75771_`` that the check ends on.
- The slow model written again from that SDC without ``set_timing_derate`` (v1) and
  without the derates and clock uncertainties (v2), each checked with
  ``scripts/views_check.sh``.
- The port nets of portbuf-1's databases (``4_1_cts.odb``, ``4_cts.odb``,
  ``5_1_grt.odb``, its ECO result) read by odb.

Findings
--------

The offsets grow with the clock port's net. At the slow corner the checks of the inputs
on ``clk`` (port net 33.4 fF, its loads beside the pin) are off by 1.4 to 2.2 ps, those
on ``cfg_clk`` (104.9 fF, 850 um to its first buffer) by 16.8 to 18.1 ps, and those on
``am_clk`` (157.4 fF, 1,236 um from the pin at (0, 1072.6) um to ``clkbuf_0_am_clk``) by
33.9 ps. Every figure of a port moves the same way: setup lower and hold higher by the
same amount, so the model's clock is late against flat timing.

The path of the ``am_tvalid`` setup check shows where::

    flat       am_clk (in)   cap 0.1574   slew 0.1388   delay 0.1217   (driver and port net)
    model      am_clk (in)   cap 0.1574   slew 0.1392   delay 0.0956   (driver into the lumped pin)
    model SDC  clkbuf_0_am_clk/A   arrival 0.0453   (the port net after an ideal edge)

Flat timing gives the driver and the port net 121.7 ps together, where the effective
load of the driver is well under the net's 157 fF. The model counts the net twice over:
the chip's timing drives the pin as one lumped 157 fF (95.6 ps), and the model itself,
written from an ideal edge with the driver's slew, holds the net's wire delay (45.3 ps)
and the slower edge that it gives ``clkbuf_0_am_clk``. With the same data path on both
sides, that puts the model's clock 34 ps late at the gate ``_75771_``. The derates and
uncertainties of the functional SDC do not enter: the v1 and v2 models gave every figure
to 0.1 ps as the committed one.

portbuf-1 did not shorten the port net. Its buffer was placed beside the pin, at
(25.2, 1072.5) um, before the tree builder ran; the tree builder then moved it, as the
driver of the root net that it was given, to the centre of the ``am_clk`` sinks,
(1236.0, 1096.2) um in portbuf-1's ``4_1_cts.odb``, where the flow's own first buffer
stands. The port then drove 1,247 um of wire and more load than before (217.3 fF pin
capacitance in its slow model), and the offsets grew. Its result is consistent with the
port net being the source, and the withdrawal of that cause in ``signoff/pending`` was
wrong.

Trial pass (portbuf-2), not taken
---------------------------------

A clone of the branch with the clock diodes of ``runs/diodes-1.rst`` and one change more, not
committed to the flow: ``flow/cts.tcl`` placed an ``sg13g2_buf_16`` (``clkbuf_port_am_clk``,
``clkbuf_port_cfg_clk``) beside each of the two pins after the tree builder had run,
moved the port net's load to its output and did so before the constraints were read, so
that the port budgets saw the new latency. On a copy of the flow's ``4_cts.odb`` the
legalized buffers stood at (36.3, 1067.6) and (1753.7, 28.6) um, each port net with one
load. ``make views`` from an empty build folder, 8 threads::

    Clock tree: port buffer of am_clk at (36.3, 1067.6)
    Clock tree: port buffer of cfg_clk at (1753.7, 28.6)
    [INFO FLW-0951] Global route, after the second hold repair: setup WNS -0.380 ns TNS -3.1 ns, hold WNS -0.007 ns TNS -0.01 ns; slew 38, capacitance 0 misses
    [INFO FLW-0970] Antenna violations on the global routes after repair and route 1: 176
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The route stage's second antenna repair (``flow/drt_antennas.tcl``) spent 2 h 34 min on
one thread in the incremental route of the 743 nets that it had changed, and stopped
with GRT-0232, as route-10 and rc-clock-1 had. The global route before it read -0.380 ns
against -0.196 ns on the flow's pass, so the port buffers were not judged on a routed
database. The change stays out of the flow until a pass reaches the views check; the
GRT-0232 stop is listed in the README.

Second attempt (portbuf-2b): the same folder and changes, the route stage again with one
antenna repair cycle in place of two (``make views VSE_DRT_ANTENNA_CYCLES=1`` on the command
line, at the lowest priority beside signoff-11), so that the stalled second repair was
skipped and the ECO took the antenna nets left::

    [INFO FLW-0973] Clock diodes: 3 more than 20 um from their sink, the farthest 30.3 um
    figures: period_ns=8.5 setup_slack_ns=-0.54289 hold_slack_ns=-0.34485     (extraction of the route)

Its ECO and later stages had not ended when this record was written. The views were made
from the routed database itself (``make view-files`` and ``make check-views`` with
``VIEWS_ODB`` its ``5_route.odb``, ``VIEWS_SPEF_DIR`` the signoff command's extraction of
it, a placeholder GDS), which is enough to compare the models with flat timing on the same
database::

    slow   am_tvalid/setup_rise             model 2.3666  flat 2.3682  diff -0.0016
    slow   am_tready/clock_to_output_rise   model 4.1188  flat 4.0257  diff +0.0931
    slow   cfg_din/setup_fall               model -0.1984 flat -0.2020 diff +0.0036
    slow_1p08V_125C: 24 figures, 0 beyond 30 ps (checks) or 120 ps (clock to output)
    typ_1p20V_25C: 24 figures, 0 beyond ...   (largest +0.0605, am_tready)
    fast_1p32V_m40C: 24 figures, 0 beyond ... (largest +0.0392, am_tready)
    PASS views against flat timing

The ``am_clk`` pin capacitance in the slow model fell from 157.4 fF to 20.0 fF, the
``am_tvalid`` offsets from 34 ps to 1.6 ps, the ``cfg_din`` offsets from 18 ps to 3.6 ps,
and the ``am_tready`` clock-to-output from 125.7 ps to 93 ps late. This confirms the port
nets as the cause and the pin buffers as the fix. It is measured on a routed database
before the ECO (setup -0.543 ns, hold -0.345 ns there), not on a final one, so the change
is not yet in the flow: it enters with a full pass that reaches sign-off.

The lines that the trial put into ``flow/cts.tcl``, after the hook's first comment::

    # Port buffers of am_clk and cfg_clk, ahead of the constraints, whose port
    # budgets follow the trees. The tree builder puts the first buffer of each
    # of these trees at the centre of its sinks, and moved one placed at the pin
    # before it there too (portbuf-1), so each port drove a wire of 1,236 and
    # 850 um itself. A Liberty model lumps that net into the pin's capacitance
    # and adds its wire delay after an ideal edge, and the slow model of am_clk
    # came out 34 ps later than flat timing (runs/views-2.rst). A buffer beside
    # each pin, placed once the trees are built, keeps the port nets short.
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach port {am_clk cfg_clk} {
      set port_net [[$block findBTerm $port] getNet]
      set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 10000), [$core xMax] - 10000)}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 10000), [$core yMax] - 10000)}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_port_$port]
      set buffer_net [odb::dbNet_create $block clkbuf_port_${port}_net]
      $buffer_net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    detailed_placement
    foreach port {am_clk cfg_clk} {
      lassign [[[$block findInst clkbuf_port_$port] findITerm A] getAvgXY] found x y
      puts [format "Clock tree: port buffer of %s at (%.1f, %.1f)" $port [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    estimate_parasitics -placement

