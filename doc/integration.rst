Integration notes
=================

The VSE block is delivered as a hard macro, ``vse``, for the chip team to place east of
the acoustic-model accelerator. Its core is an east-west rectangle of about 3:2, sized and
laid out in :doc:`specification`, with the core clock pin at the south-west corner beside
the chip's clock divider. Scores come in on the west edge, model tables and
word results move on the north edge, and the configuration ring enters on the south edge
and leaves on the east. The README gives the sign-off status and the measured figures.

Views
-----

The repository's Makefile builds every view from a clean checkout and the installed
tools.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - layout of ``vse`` on Metal1 to TopMetal1, with the 13 SRAM macros in place
   * - LEF
     - outline, signal pins, obstructions, and the supply pins at the tap points
   * - Liberty
     - timing model of the ports at the slow and fast corners, one file each, written
       from the functional constraints without the clock pins' driving cell
   * - netlist
     - final Verilog netlist with the scan chains stitched and the macros as instances
   * - SPEF
     - parasitics of the final routing, one file a corner
   * - SDC
     - the block's constraints in each mode (``func``, ``shift``, ``bist``)

The three power figures (full load, partial load and idle) and the static IR map come
with the views.

Ports and pins
--------------

Every port, packet and register is listed in :doc:`interface`. The pins sit on the edge
that faces their neighbour:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - ``am_clk``, ``am_rst_n`` and the ``am_t*`` score stream, between the two score
       buffers
   * - north
     - ``ml_t*`` model load and ``word_*`` results, in the middle of the edge
   * - south
     - ``clk`` and ``rst_n`` at the west end, ``cfg_clk``, ``cfg_rst_n``, ``cfg_shift``,
       ``cfg_update``, ``cfg_din``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` in the middle
   * - east
     - ``cfg_dout``

Clocks
------

``clk`` enters at the south-west corner, where the block's clock root and root gates sit.
The block's timing takes every clock pin as driven by an ``sg13g2_buf_8``, so the chip
should drive ``clk`` from a buffer of at least that strength placed at the pin, fed from
the clock divider. Inside the block the insertion delay is at most 3.0 ns. The Liberty
model carries it, so the chip's clock tree can balance the flops that talk to the ``ml_``
and ``word_`` ports against it. Those flops must be clocked by ``clk`` itself or by its
phase, never by another division of the source.

``am_clk`` comes from the acoustic-model accelerator on the west edge and ``cfg_clk`` from
the chip's configuration controller on the south edge. The three clocks are asynchronous
to each other, and every path between them inside the block is synchronized. In the
chip's timing they should be declared as asynchronous clock groups.

The block's share of each interface's period is given under port budgets in
:doc:`specification`. The chip's side of an interface gets the rest of the period.

Rules for the chip
------------------

* Each reset can be asserted alone, at any time. Assertion takes effect at once, and
  release is synchronized inside the block, so it may come at any time, but the domain's
  clock must run for the release to take effect. :doc:`interface` gives what each reset
  does.
* A score frame is exactly 256 beats with ``am_tlast`` on the 256th, and ``am_tuser`` is
  read on that beat. Any other frame is discarded up to its ``am_tlast`` and counted in
  ``frames_bad``.
* The score source must hold its beat while ``am_tready`` is low. The word receiver's
  ``word_ready`` back-pressures the score stream, because a new utterance does not open
  until every result word of the last one has been accepted. After two buffered frames
  ``am_tready`` stays low. The receiver must therefore never wait for further scores
  before it takes a result word, or the two will deadlock.
* Model tables can be loaded only while no utterance is open. The DMA must wait on
  ``ml_tready``, which stays low during an utterance and its result words.
* Configuration values take effect at the start of the next frame searched. After a status
  capture request, the ring must not be shifted for 12 ``cfg_clk`` cycles.

Power
-----

The block has one supply, ``VDD`` with ``VSS``. Its grid uses Metal5 and TopMetal1 and
draws nothing on TopMetal2, which belongs to the chip. Each rail is fed at ten points, five
on the north edge and five on the south edge, where the LEF has TopMetal1 supply pins. The
chip's TopMetal2 must tap down at all ten points of each rail.

Static IR drops of the levels add, so the chip's budget is shared. The block's share is 2%
of the supply at 1.25 times its full-load power, measured from the tap points inward. Its
sign-off checks 1.6% at full-load power, which is the same limit. The chip must keep its
own drop up to the tap points within what remains of the chip's budget, at the block's
full-load current (the full-load power figure divided by the supply voltage).

Test
----

``test_mode`` is held high for a whole scan test and low in functional use. In
``test_mode`` every clock gate is open and each reset comes straight from its pin, so the
tester controls the resets. ``scan_en`` selects shift. The eight chains are stitched to
``scan_in[7:0]`` and ``scan_out[7:0]``, chains 0 to 5 on ``clk``, chain 6 on ``am_clk`` and
chain 7 on ``cfg_clk``, and shift runs at 25 MHz on every clock. No path between the
domains is timed, so a capture cycle should pulse one domain's clock at a time.

Memory BIST runs at core speed in functional mode (``test_mode`` low) and is controlled
through the configuration ring:

1. Shift a configuration word with ``bist_run`` set and give an update. The test starts
   once no frame search, result walk or model-load packet is running, and aborts an open
   utterance.
2. Wait at least 5,200 ``clk`` cycles (about 44 µs at 8.5 ns).
3. Request a status capture and shift the status word out. ``bist_done`` (bit 13) is set
   when the test has finished, and ``bist_fail`` (bits 12:0) has one bit for each macro
   that failed.
4. Load every table again before the next utterance. ``bist_run`` must be written back
   to 0 by a later update before another test can be started.
