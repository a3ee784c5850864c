A buffer at each clock port (experiment portbuf-1)
==================================================

The views check misses at the slow corner (``am_tvalid`` checks 34 ps against 30 ps,
``am_tready`` clock-to-output 125 ps against 120 ps), and signoff-8 had found that the
``am_clk`` port drives its root buffer 1,236 um away (129.5 fF at the port; ``cfg_clk``
850 um). The guess was that the model, which lumps the port's load into one pin
capacitance, parts from flat timing on that net. This experiment put a buffer beside each
of the two pins before the tree builder and ran the flow on from the tree.

What was run
------------

A second worktree and build folder, with the placement of signoff-8's pass copied in
(``cp -p``, the stage hashes unchanged up to placement) and one change, not committed:
``flow/clock_tree.tcl`` places an ``sg13g2_buf_16`` (``clkbuf_port_*``) beside the
``am_clk`` and ``cfg_clk`` pins, moves the port nets' loads to its output, and
``flow/cts_rules.tcl`` names the buffers' output nets to the tree builder
(``-clk_nets``) in place of the port nets. The finishing round of ``d022891`` was in the
worktree as well. ``make eco``, 8 threads, beside the flow's own finishing round and
signoff-9.

The flow's lines::

    Clock tree: port buffer clkbuf_port_3422 of am_clk at (25.2, 1072.5), pin at (0.4, 1072.7)
    Clock tree: port buffer clkbuf_port_3454 of cfg_clk at (1747.7, 19.9), pin at (1742.9, 0.4)
    [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clkbuf_port_3422_net clkbuf_port_3454_net.

.. list-table::
   :header-rows: 1

   * - stage
     - flow (rebuild-1, signoff-8 and -9)
     - portbuf-1
   * - tree of clk (its own estimate)
     - latest 2.388 ns, earliest 2.000 ns; setup -0.004 ns, hold +0.050 ns after repair
     - the same to the picosecond
   * - global route, before repair
     - -2.060 ns, hold -0.181 ns, 249 slew misses
     - -1.643 ns, hold -0.089 ns, 220 slew and 3 capacitance misses
   * - global route, final
     - -0.196 ns, hold +0.013 ns, 40 slew misses
     - -0.066 ns, hold +0.037 ns, 12 slew misses
   * - extraction of the route (signoff command)
     - -1.076 ns, hold -0.160 ns, 297 slew misses
     - -0.692 ns, hold -0.211 ns, 215 slew misses
   * - after the ECO (signoff command)
     - -0.018 ns, hold +0.008 ns
     - -0.904 ns on 197 endpoints (TNS -84.8 ns; worst ``tree1_rdata[45]`` to
       ``u_expander.route_pair[2]``), hold -0.0009 ns on 1 endpoint

The ECO's own figures on the extraction with its new nets at the wire-load model read
+0.050 ns for setup and hold before its route; routed, setup fell to -0.904 ns, worse than
its input, and the stage's gate refused the result (``FAIL setup_slack_ns -0.9041 is worse
than the input's -0.6919``). The pass stopped there; no finishing round or final stage ran.

The views check on that ECO result
----------------------------------

To test the guess without a final database, ``make view-files`` and ``make check-views``
ran on the ECO's result with the signoff command's extraction of it (``VIEWS_ODB`` and
``VIEWS_SPEF_DIR`` set; the copy of the GDS was left out, so view-files stopped at its last
step after writing the LEF and the three models)::

    slow  am_tready/clock_to_output_rise   model 4.1789  flat 4.0326  diff +0.1463  FAIL
    slow  am_tvalid/setup_rise             model 2.3094  flat 2.3641  diff -0.0547  FAIL
    typ   am_tvalid/setup_rise             model 1.2744  flat 1.3060  diff -0.0316  FAIL
    fast  am_tvalid/setup_rise             model 0.7232  flat 0.7393  diff -0.0161

With the port buffers the offsets grew (slow 54.7 ps and 146.3 ps against 33.9 ps and
125.4 ps on signoff-9's database), and the typical corner now fails too. The long port
net is therefore not the source of the offsets, and the guess in ``signoff/pending`` is
withdrawn. Where the model and flat timing part was not found in this run. The ECO's
result is not a final database (setup fails and the clock nets of ``am_clk`` differ), so
the figures compare the two clock structures only roughly.

Taken and not taken
-------------------

Not taken: the port buffers do not mend the views check, and the pass's ECO broke its
gate. The change stays out of the flow.
