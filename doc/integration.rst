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

Power figures
~~~~~~~~~~~~~

The three standard-cell power figures come from the final netlist with the signoff
command's extraction of each corner. ``make power-report`` simulates the bench runs
``full_load``, ``partial_load`` and ``idle`` on the netlist written from the final database,
saves the switching activity over the window that each run prints (``window_start_ns`` to
``window_end_ns``), and reads it into OpenROAD with the slow and the typical Liberty and
SPEF. The targets are named at the slow corner, and the typical figures stand beside them.
The simulation has no cell delays, so glitch power is left out.

The two loaded runs must cover the same frames per second. The test case generator
(``model/gen_cases.py``) gives ``partial_load`` 40 silence frames and its configuration,
but no timing. The bench starts those frames every 13,400 ns, the full-load interval
measured on the RTL, and ``full_load`` fails when its own interval is more than 5% away
from that. ``make power-report`` checks the same on the netlist: it fails when the two
runs' measured mean intervals differ by more than 5%.

Each figure is split into the clock tree (every cell that drives a clock net, the clock
gates included), the slot table (the flops that ``VSE_SLOT_REGISTERS`` names in
``flow/config.mk``, with the ``pend_*`` flops that synthesis names after the top-level nets
they drive), the SRAM interfaces (the buffers, delay cells and ties at the macro
inputs, the capture flops at their outputs, and the wrappers' own cells) and the rest. A
flop's clock-pin power stays with the flop. The macros' own power is outside the targets.
Their Liberty views give no leakage, so what the report shows for them is an
*(estimate)*.

The final database is still to be built. Until it is, the figures below come from the
database of the second full pass (final-4, judged in signoff-4) with signoff-4's
extraction. Note that signoff-4's typical SPEF holds the same parasitics as the flow's own
``6_final.spef``, and its slow SPEF the same with capacitance scaled by 1.12.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - figure
     - limit
     - final database
     - final-4 with signoff-4's SPEF
   * - full load, slow corner
     - reference
     - not yet measured on the final database
     - 35.33 mW
   * - partial load, slow corner
     - 35% of full load
     - not yet measured on the final database
     - 3.84 mW (10.9%)
   * - idle, slow corner
     - 15% of full load
     - not yet measured on the final database
     - 3.11 mW (8.8%)
   * - full load, typical corner
     -
     - not yet measured on the final database
     - 42.74 mW
   * - partial load, typical corner
     -
     - not yet measured on the final database
     - 4.60 mW (10.8%)
   * - idle, typical corner
     -
     - not yet measured on the final database
     - 3.72 mW (8.7%)
   * - macros at full load, typical corner
     - outside the targets
     - not yet measured on the final database
     - 24.36 mW *(estimate)*

On final-4 at the slow corner the clock tree takes 44.0% of full load, 67.3% of partial
load and 85.6% of idle. The slot table takes 1.7%, 0.7% and 0.2%, and the SRAM interfaces
2.6%, 4.1% and 1.9%. Of the clock tree's 2.66 mW in idle, the trunk and branch buffers
(``clkbuf_node_*`` and ``clkbuf_branch_*``) take 1.38 mW, about a quarter of what they take
at full load. The windows were 36,581 to 592,481 ns (full load), 36,581 to 565,680 ns (partial
load, frames every 13,465 ns against 13,369 ns in full load) and 37,431 to 241,431 ns
(idle).

Static IR drop
~~~~~~~~~~~~~~

Static IR drops of the levels add, so the chip's budget is shared. The block's share is 2%
of the supply at 1.25 times its full-load power, measured from the tap points inward.

The grid is a resistive network held at fixed voltages at the tap points. Each cell draws
its power divided by the supply voltage, so at a fixed supply every current in the grid,
and every drop along it, is proportional to the block's power. At 1.25 times full-load
power each drop is 1.25 times its full-load value, and the limit at full-load power is
2% / 1.25 = 1.6%, or 19.2 mV of the typical 1.20 V supply. That is the limit that the
signoff command applies. For example, signoff-4 measured 9.71 mV (0.81%) on ``VDD``
at full-load power, which becomes 12.1 mV (1.01%) at 1.25 times and stays within 24 mV (2%).

The signoff command takes the full-load power over the whole ``full_load`` run, reset and
table load included: 61.5 mW at the typical corner in signoff-4, of which 21.4 mW is the
macros' *(estimate)*. Over the power window the same run draws 67.1 mW (42.74 mW of cells
and 24.36 mW of macros), so the drop in the window is about 9% higher than the one that
the signoff command reports, 10.6 mV (0.88%) on ``VDD`` in signoff-4. The macros' currents
rest on their Liberty views *(estimate)*.

``make ir-map`` draws both rails from a signoff run's ``ir/`` results with the ten feed
points of each rail marked, and prints the worst drop of each rail and where it lies.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - rail
     - limit
     - final database
     - signoff-4 on final-4
   * - ``VDD``
     - 1.6%
     - not yet measured on the final database
     - 9.71 mV (0.81%) at the supply pin of ``u_score1`` (194.3, 357.9 µm)
   * - ``VSS``
     - 1.6%
     - not yet measured on the final database
     - 9.46 mV (0.79%) at the supply pin of ``u_score1`` (125.2, 357.9 µm)

The chip must keep its own drop up to the tap points within what remains of the chip's
budget, at the block's full-load current (the full-load power figure divided by the supply
voltage).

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
