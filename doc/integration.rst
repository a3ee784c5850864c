Integration notes
=================

The VSE block is delivered as a hard macro, ``vse``, for the chip team to place east of
the acoustic-model accelerator. Its core is an east-west rectangle of about 3:2, sized and
laid out in :doc:`specification`, with the core clock pin on the south edge near the
south-west corner, beside the chip's clock divider. Scores come in on the west edge, model
tables and word results move on the north edge, and the configuration ring enters on the
south edge and leaves on the east. The README gives the sign-off status and the measured
figures.

The block is not signed off. The figures on this page come from the final database of
the fourth full pass (eco-8, judged in signoff-6, ``runs/signoff-6.rst``), whose outline
is a core of 2640 x 1753.92 µm in a die of 2670.72 x 1784.16 µm, unless a figure names
another run. The committed views now come from the final database of signoff-17
(``runs/signoff-17.rst``: signoff-16's layout, ``runs/signoff-16.rst``, with a logic patch
on one clock-gate enable; signoff-18, ``runs/signoff-18.rst``, built them again
byte-identical), the RTL of ``f2be0d3`` on the same outline, pins, power grid
and feed points, with the slot-table fence 80 um short of the tree column and its own
clock tree, ECO and finishing rounds; its sign-off figures are in the README.

Views
-----

``make views`` builds every view from the final database into ``build/views/``
(``flow/views.tcl``). The Liberty models and the LEF are also committed under
``views/``, and the sign-off run holds the committed files to those just built.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``vse.gds``
     - layout of ``vse`` on Metal1 to TopMetal1, with the 13 SRAM macros in place
   * - ``vse.lef``
     - outline, signal pins on their edges, every layer from Metal1 to TopMetal1
       obstructed over the whole block, and the TopMetal1 straps of ``VDD`` and ``VSS``
       as supply pins
   * - ``vse_slow_1p08V_125C.lib``, ``vse_typ_1p20V_25C.lib``, ``vse_fast_1p32V_m40C.lib``
     - timing model of the ports at each corner, in the functional mode
   * - ``vse.v``, ``vse_pg.v``
     - final netlist with the scan chains stitched and the macros as instances, without
       and with supply pins, fill and tap cells left out
   * - ``vse_<corner>.spef``
     - parasitics of the final routing at each corner, from the sign-off extraction
   * - ``vse_func.sdc``, ``vse_shift.sdc``, ``vse_bist.sdc``
     - the block's constraints in each mode, as signed off. They source the sign-off
       command's helper for the port budgets (``at_mean_arrival``), which counts each
       budget from the mean clock arrival at the block's registers
   * - ``vse_model_<corner>.sdc``
     - the constraints from which each Liberty model was written (see below)

A view that comes from another database is made with ``make view-files VIEWS_ODB=...
VIEWS_GDS=... VIEWS_SPEF_DIR=...``, where the last folder holds the sign-off extraction
of that database, one ``<corner>.spef`` a corner.

Outline and pins
----------------

The table below is printed from the database by ``scripts/pin_table.tcl`` (``ODB=...
DOC=doc/integration.rst openroad -no_init -exit scripts/pin_table.tcl``), which rewrites
it in place. It was taken from the final database of eco-8 (signoff-6). Every signal pin is a rectangle that touches the die edge. The ports and
their behaviour are given in :doc:`interface`.

.. pin table begin

The die is 2670.72 x 1784.16 um and the core 2640.00 x 1753.92 um,
with its lower left corner at (15.36, 15.12) in the die. The LEF's origin is
the die's lower left corner, and positions below are pin centres along their edge.

==================  ===  =====  =========  ========  ===========
port                dir  edge   layer      position  size (um)
==================  ===  =====  =========  ========  ===========
``am_rst_n``        in   west   Metal3       868.56  0.72 x 0.20
``am_tdata[8]``     in   west   Metal3       869.82  0.72 x 0.20
``am_tuser[1]``     in   west   Metal3       871.08  0.72 x 0.20
``am_tdata[22]``    in   west   Metal3       872.34  0.72 x 0.20
``am_tdata[11]``    in   west   Metal3       873.60  0.72 x 0.20
``am_tdata[6]``     in   west   Metal3       874.86  0.72 x 0.20
``am_tdata[26]``    in   west   Metal3       876.12  0.72 x 0.20
``am_tdata[1]``     in   west   Metal3       877.38  0.72 x 0.20
``am_tdata[15]``    in   west   Metal3       878.64  0.72 x 0.20
``am_tdata[10]``    in   west   Metal3       879.90  0.72 x 0.20
``am_tuser[0]``     in   west   Metal3       881.16  0.72 x 0.20
``am_tdata[28]``    in   west   Metal3       882.42  0.72 x 0.20
``am_tdata[4]``     in   west   Metal3       883.68  0.72 x 0.20
``am_tdata[2]``     in   west   Metal3       884.94  0.72 x 0.20
``am_tdata[18]``    in   west   Metal3       886.20  0.72 x 0.20
``am_tvalid``       in   west   Metal3       887.46  0.72 x 0.20
``am_tdata[19]``    in   west   Metal3       888.72  0.72 x 0.20
``am_tlast``        in   west   Metal3       889.98  0.72 x 0.20
``am_tdata[29]``    in   west   Metal3       891.24  0.72 x 0.20
``am_tdata[0]``     in   west   Metal3       892.50  0.72 x 0.20
``am_tdata[31]``    in   west   Metal3       893.76  0.72 x 0.20
``am_tdata[12]``    in   west   Metal3       895.02  0.72 x 0.20
``am_tdata[13]``    in   west   Metal3       896.28  0.72 x 0.20
``am_tdata[14]``    in   west   Metal3       897.54  0.72 x 0.20
``am_tdata[16]``    in   west   Metal3       898.80  0.72 x 0.20
``am_tdata[17]``    in   west   Metal3       900.06  0.72 x 0.20
``am_tdata[5]``     in   west   Metal3       901.32  0.72 x 0.20
``am_tdata[30]``    in   west   Metal3       902.58  0.72 x 0.20
``am_tdata[20]``    in   west   Metal3       903.84  0.72 x 0.20
``am_tdata[21]``    in   west   Metal3       905.10  0.72 x 0.20
``am_tdata[23]``    in   west   Metal3       906.36  0.72 x 0.20
``am_tdata[24]``    in   west   Metal3       907.62  0.72 x 0.20
``am_tdata[25]``    in   west   Metal3       908.88  0.72 x 0.20
``am_tdata[27]``    in   west   Metal3       910.14  0.72 x 0.20
``am_tdata[3]``     in   west   Metal3       911.40  0.72 x 0.20
``am_tready``       out  west   Metal3       912.66  0.72 x 0.20
``am_tdata[7]``     in   west   Metal3       913.92  0.72 x 0.20
``am_tdata[9]``     in   west   Metal3       915.18  0.72 x 0.20
``am_clk``          in   west   Metal3      1072.68  0.72 x 0.20
``ml_tdata[10]``    in   north  Metal2      1724.16  0.20 x 0.72
``ml_tdata[11]``    in   north  Metal2      1725.60  0.20 x 0.72
``ml_tdata[12]``    in   north  Metal2      1727.04  0.20 x 0.72
``ml_tdata[13]``    in   north  Metal2      1728.48  0.20 x 0.72
``ml_tdata[14]``    in   north  Metal2      1729.92  0.20 x 0.72
``ml_tdata[15]``    in   north  Metal2      1731.36  0.20 x 0.72
``ml_tdata[16]``    in   north  Metal2      1732.80  0.20 x 0.72
``ml_tdata[17]``    in   north  Metal2      1734.24  0.20 x 0.72
``ml_tdata[18]``    in   north  Metal2      1735.68  0.20 x 0.72
``ml_tdata[19]``    in   north  Metal2      1737.12  0.20 x 0.72
``ml_tdata[1]``     in   north  Metal2      1738.56  0.20 x 0.72
``ml_tdata[20]``    in   north  Metal2      1740.00  0.20 x 0.72
``ml_tdata[21]``    in   north  Metal2      1741.44  0.20 x 0.72
``ml_tdata[22]``    in   north  Metal2      1742.88  0.20 x 0.72
``ml_tdata[23]``    in   north  Metal2      1744.32  0.20 x 0.72
``ml_tdata[24]``    in   north  Metal2      1745.76  0.20 x 0.72
``ml_tdata[25]``    in   north  Metal2      1747.20  0.20 x 0.72
``ml_tdata[26]``    in   north  Metal2      1748.64  0.20 x 0.72
``ml_tdata[27]``    in   north  Metal2      1750.08  0.20 x 0.72
``ml_tdata[28]``    in   north  Metal2      1751.52  0.20 x 0.72
``ml_tdata[29]``    in   north  Metal2      1752.96  0.20 x 0.72
``ml_tdata[2]``     in   north  Metal2      1754.40  0.20 x 0.72
``ml_tdata[30]``    in   north  Metal2      1755.84  0.20 x 0.72
``ml_tdata[31]``    in   north  Metal2      1757.28  0.20 x 0.72
``ml_tdata[3]``     in   north  Metal2      1758.72  0.20 x 0.72
``ml_tdata[4]``     in   north  Metal2      1760.16  0.20 x 0.72
``ml_tdata[5]``     in   north  Metal2      1761.60  0.20 x 0.72
``ml_tdata[6]``     in   north  Metal2      1763.04  0.20 x 0.72
``ml_tdata[7]``     in   north  Metal2      1764.48  0.20 x 0.72
``ml_tdata[8]``     in   north  Metal2      1765.92  0.20 x 0.72
``ml_tdata[9]``     in   north  Metal2      1767.36  0.20 x 0.72
``ml_tlast``        in   north  Metal2      1768.80  0.20 x 0.72
``ml_tready``       out  north  Metal2      1770.24  0.20 x 0.72
``ml_tvalid``       in   north  Metal2      1771.68  0.20 x 0.72
``word_data[0]``    out  north  Metal2      1773.12  0.20 x 0.72
``word_data[10]``   out  north  Metal2      1774.56  0.20 x 0.72
``word_data[11]``   out  north  Metal2      1776.00  0.20 x 0.72
``word_data[12]``   out  north  Metal2      1777.44  0.20 x 0.72
``word_data[13]``   out  north  Metal2      1778.88  0.20 x 0.72
``word_data[14]``   out  north  Metal2      1780.32  0.20 x 0.72
``word_data[15]``   out  north  Metal2      1781.76  0.20 x 0.72
``word_data[16]``   out  north  Metal2      1783.20  0.20 x 0.72
``word_data[17]``   out  north  Metal2      1784.64  0.20 x 0.72
``word_data[18]``   out  north  Metal2      1786.08  0.20 x 0.72
``word_data[19]``   out  north  Metal2      1787.52  0.20 x 0.72
``word_data[1]``    out  north  Metal2      1788.96  0.20 x 0.72
``word_data[20]``   out  north  Metal2      1790.40  0.20 x 0.72
``word_data[21]``   out  north  Metal2      1791.84  0.20 x 0.72
``word_data[22]``   out  north  Metal2      1793.28  0.20 x 0.72
``word_data[23]``   out  north  Metal2      1794.72  0.20 x 0.72
``word_data[24]``   out  north  Metal2      1796.16  0.20 x 0.72
``word_data[25]``   out  north  Metal2      1797.60  0.20 x 0.72
``word_data[26]``   out  north  Metal2      1799.04  0.20 x 0.72
``word_data[27]``   out  north  Metal2      1800.48  0.20 x 0.72
``word_data[28]``   out  north  Metal2      1801.92  0.20 x 0.72
``word_data[29]``   out  north  Metal2      1803.36  0.20 x 0.72
``word_data[2]``    out  north  Metal2      1804.80  0.20 x 0.72
``word_data[30]``   out  north  Metal2      1806.24  0.20 x 0.72
``word_data[31]``   out  north  Metal2      1807.68  0.20 x 0.72
``word_data[3]``    out  north  Metal2      1809.12  0.20 x 0.72
``word_data[4]``    out  north  Metal2      1810.56  0.20 x 0.72
``word_data[5]``    out  north  Metal2      1812.00  0.20 x 0.72
``word_data[6]``    out  north  Metal2      1813.44  0.20 x 0.72
``word_data[7]``    out  north  Metal2      1814.88  0.20 x 0.72
``word_data[8]``    out  north  Metal2      1816.32  0.20 x 0.72
``word_data[9]``    out  north  Metal2      1817.76  0.20 x 0.72
``word_ready``      in   north  Metal2      1819.20  0.20 x 0.72
``word_valid``      out  north  Metal2      1820.64  0.20 x 0.72
``ml_tdata[0]``     in   north  Metal2      1822.08  0.20 x 0.72
``cfg_dout``        out  east   Metal3       892.50  0.72 x 0.20
``clk``             in   south  Metal2       480.00  0.20 x 0.72
``rst_n``           in   south  Metal2       481.44  0.20 x 0.72
``scan_out[1]``     out  south  Metal2      1724.16  0.20 x 0.72
``cfg_shift``       in   south  Metal2      1725.60  0.20 x 0.72
``scan_out[7]``     out  south  Metal2      1727.04  0.20 x 0.72
``scan_out[2]``     out  south  Metal2      1728.48  0.20 x 0.72
``scan_out[4]``     out  south  Metal2      1729.92  0.20 x 0.72
``cfg_update``      in   south  Metal2      1731.36  0.20 x 0.72
``test_mode``       in   south  Metal2      1732.80  0.20 x 0.72
``scan_out[5]``     out  south  Metal2      1734.24  0.20 x 0.72
``scan_out[0]``     out  south  Metal2      1735.68  0.20 x 0.72
``scan_out[3]``     out  south  Metal2      1737.12  0.20 x 0.72
``scan_out[6]``     out  south  Metal2      1738.56  0.20 x 0.72
``cfg_din``         in   south  Metal2      1740.00  0.20 x 0.72
``cfg_rst_n``       in   south  Metal2      1741.44  0.20 x 0.72
``cfg_clk``         in   south  Metal2      1742.88  0.20 x 0.72
``scan_en``         in   south  Metal2      1744.32  0.20 x 0.72
``scan_in[0]``      in   south  Metal2      1745.76  0.20 x 0.72
``scan_in[1]``      in   south  Metal2      1747.20  0.20 x 0.72
``scan_in[2]``      in   south  Metal2      1748.64  0.20 x 0.72
``scan_in[3]``      in   south  Metal2      1750.08  0.20 x 0.72
``scan_in[4]``      in   south  Metal2      1751.52  0.20 x 0.72
``scan_in[5]``      in   south  Metal2      1752.96  0.20 x 0.72
``scan_in[6]``      in   south  Metal2      1754.40  0.20 x 0.72
``scan_in[7]``      in   south  Metal2      1755.84  0.20 x 0.72
==================  ===  =====  =========  ========  ===========

``VDD``: 44 TopMetal1 straps 4.00 um wide, centred from x = 60.36 to 2640.36 um at a pitch of 60.00 um, from y = 14.90 to 1769.26 um.

``VSS``: 44 TopMetal1 straps 4.00 um wide, centred from x = 30.36 to 2610.36 um at a pitch of 60.00 um, from y = 14.90 to 1769.26 um.

.. pin table end

The LEF obstructs every layer over the whole outline, pins included, so the chip routes
to each pin from outside the block and never over it, on any layer up to TopMetal1.

Supply feed points
------------------

The chip's TopMetal2 must tap each rail at ten points, five on the north edge and five on
the south edge, at the ends of the TopMetal1 straps. The sign-off IR analysis fed the grid
at exactly these points. Currents below are the full-load workload's, read from the
signoff-6 run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` by
``scripts/feed_points.py`` (the current leaving each feed point into the block's grid), on
the final database of eco-8.

=====  =====  =========  ========  ========  ============
rail   edge   layer      x (um)    y (um)    current (mA)
=====  =====  =========  ========  ========  ============
VDD    north  TopMetal1    300.36   1767.26          4.74
VDD    north  TopMetal1    780.36   1767.26          6.61
VDD    north  TopMetal1   1320.36   1767.26          6.58
VDD    north  TopMetal1   1860.36   1767.26          2.68
VDD    north  TopMetal1   2400.36   1767.26          4.59
VDD    south  TopMetal1    300.36     16.90          4.63
VDD    south  TopMetal1    780.36     16.90          6.66
VDD    south  TopMetal1   1320.36     16.90          7.02
VDD    south  TopMetal1   1860.36     16.90          2.77
VDD    south  TopMetal1   2400.36     16.90          5.11
VDD    total                                        51.38
VSS    north  TopMetal1    270.36   1767.67          4.04
VSS    north  TopMetal1    810.36   1767.26          7.04
VSS    north  TopMetal1   1350.36   1767.26          7.06
VSS    north  TopMetal1   1890.36   1767.26          3.25
VSS    north  TopMetal1   2370.36   1767.26          3.45
VSS    south  TopMetal1    270.36     16.49          4.22
VSS    south  TopMetal1    810.36     16.90          7.11
VSS    south  TopMetal1   1350.36     16.90          7.57
VSS    south  TopMetal1   1890.36     16.90          3.71
VSS    south  TopMetal1   2370.36     16.90          3.95
VSS    total                                        51.38
=====  =====  =========  ========  ========  ============

The rail current of 51.38 mA is the full-load power of signoff-6 (61.7 mW at the typical
corner, cells and macros) at 1.2 V. The macros' share of it rests on their Liberty views
and is an estimate.

Clocks
------

The block's timing takes every clock pin as driven by an ``sg13g2_buf_8``, so the chip
should drive ``clk`` from a buffer of at least that strength placed at the pin, fed from
the clock divider. ``am_clk`` comes from the acoustic-model accelerator on the west edge
and ``cfg_clk`` from the chip's configuration controller on the south edge. The three
clocks are asynchronous to each other, every path between them inside the block is
synchronized, and in the chip's timing they should be declared as asynchronous clock
groups. The flops that talk to the ``ml_`` and ``word_`` ports must be clocked by ``clk``
itself or by its phase, never by another division of the source.

The chip's clock tree should balance its own flops at each interface against the
block's insertion delay, which the Liberty models carry as clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) from each clock pin to the block's
registers. For the rising edge, in ns, from the committed models of the final database
(eco-8, judged in signoff-6):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min
     - slow, max
     - typical, min
     - typical, max
     - fast, min
     - fast, max
   * - ``clk``
     - 2.272
     - 2.992
     - 1.483
     - 2.014
     - 1.030
     - 1.431
   * - ``am_clk``
     - 1.174
     - 1.574
     - 0.787
     - 1.027
     - 0.567
     - 0.717
   * - ``cfg_clk``
     - 0.523
     - 0.878
     - 0.349
     - 0.565
     - 0.247
     - 0.386

These values have no OCV derate and assume the slew of an ``sg13g2_buf_8`` at the pin.
With ideal clocks in the chip's timing, OpenSTA adds the block's insertion delay back to
the block's checks (reported as macro clock tree delay), so that the block's registers
are taken as ideally clocked too.

Port budgets and the timing model
---------------------------------

The block takes the share of each interface's period given under port budgets in
:doc:`specification` (4.5 ns for ``am_t*``, 4.25 ns for ``ml_t*`` and ``word_*``, 16 ns
for the ring, and 16 ns for the scan ports in ``shift``), counted from the mean clock
arrival at the block's registers. The chip's side of an interface gets the rest of the
period. Data inputs are taken as driven by ``sg13g2_buf_2`` and outputs as loaded with
20 fF.

Each Liberty model is written by OpenSTA's ``write_timing_model`` from the final
database with that corner's sign-off extraction and only that corner loaded. It holds,
for every port:

* a setup and a hold check against its clock pin for each input, a scalar at one input
  slew;
* a clock-to-output arc for each output, as a table of load, with the output net inside
  the block given as the pin's capacitance;
* the clock-tree arcs above for each clock pin.

The model rests on these assumptions, and the chip's timing must supply the rest:

* Functional mode only (``test_mode`` and ``scan_en`` held at 0). The ``shift`` and
  ``bist`` modes have no model, so the chip times scan shift at 25 MHz against the
  budgets above.
* No OCV derate and no clock uncertainty. The chip applies its own, at least the
  specification's 5% and 3% of the period.
* Each input and clock pin is driven at the slew that the specified driver gives into
  that pin at that corner, and no driver delay is inside an arc. The constraints are the
  functional ones with every ``set_driving_cell`` replaced by those slews
  (``vse_model_<corner>.sdc``), because ``write_timing_model`` otherwise adds a driver's
  delay to every arc from its port, the clock ports' to all of them.
* A clock-to-output arc is the late one alone, and the chip's hold checks use it too. At
  the slow corner of signoff-6's database the early clock-to-output is lower by up to
  1.58 ns (``am_tready`` 2.45 against the model's 4.03 ns) and 0.50 ns at ``ml_tready``
  (3.64 against 4.13 ns), so the chip's
  registers that capture block outputs need that much hold margin beyond the model.
* Asynchronous inputs (the three resets) have a setup arc to their synchronizer and no
  hold arc. Paths between the block's clocks are inside the block and are not modelled.

``make check-views`` (``scripts/views_check.sh``) reads each model back into OpenSTA with
the LEF, as an instance in an empty top with the specified drivers and loads, and compares
eight ports' arcs with flat timing of the database at the same corner. On signoff-6's
database, and again on signoff-8's (34 ps and 125.5 ps at the slow corner) and
signoff-9's (33.9 and 125.4 ps) and signoff-11's (34.1 and 125.7 ps), the typical and
fast models agreed with flat timing within the check's bars, and the slow model missed
them at the ``am_tvalid`` checks and the ``am_tready`` clock-to-output. The slow offsets
come from the ``am_clk`` port net (``runs/views-2.rst``): the port drove 1,236 um of wire
to its first buffer, which the model counts both as the pin's lumped capacitance and as
wire delay inside the model. On signoff-14's database all three
models passed (slow: ``am_tvalid`` checks 20.9 ps, ``am_tready`` clock-to-output 112.1 ps,
``am_clk`` pin 111 fF against 157 fF before; ``runs/signoff-14.rst``), and on
signoff-16's and signoff-17's, the committed views, they pass again (slow: worst check
``cfg_din`` 22.5 ps, worst clock-to-output ``cfg_dout`` 109.6 ps, ``am_clk`` pin 44.7 fF;
``runs/signoff-16.rst``, ``runs/signoff-17.rst``). ``runs/views-1.rst`` has signoff-4's figures and ``runs/signoff-6.rst`` this pass's.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer clocked by the domain's own clock. :doc:`interface` gives what
each reset does at the ports. The resets need no order between them. Any of them can be
asserted alone, at any time, and the block keeps its crossings consistent.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - clock
     - after release
   * - ``rst_n``
     - ``clk``
     - ``clk`` must run for the release to take effect. ``ml_tready`` and
       ``word_valid`` stay low until the core has left reset, so a handshake in the
       first cycle after release is handled normally. An update or a status capture
       given on the ring during the reset is held by the ring and made once the core
       has left reset. Tables keep their contents, but after power-up every table must
       be loaded before the first utterance.
   * - ``am_rst_n``
     - ``am_clk``
     - ``am_tready`` stays low until the core has finished or dropped its frame and
       both buffer halves are free, and then rises by itself.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the ring ignores the first two rising edges of ``cfg_clk`` after release. It
       must be driven from the third edge on. The defaults of beam, scale and penalty
       take effect at the next frame.

At power-up we recommend holding all three resets low while the clocks start, releasing
them in any order, then loading the configuration, then the model tables through
``ml_``, and only then sending scores.

Rules for the chip
------------------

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
* The frame time depends on the tree table. The table generator should number each
  node's children in order of look-ahead and fill the ordered flag and the sibling bound
  (:doc:`search`, Tables) wherever they hold. Children that fail the look-ahead ahead of
  one that passes are each read, so a frame can take far more than 2,499 cycles
  (:doc:`specification`, Frame timing). A flag or bound set where it does not hold drops
  children that pass.
* Configuration values take effect at the start of the next frame searched. After a status
  capture request, the ring must not be shifted or updated until the status word has been
  loaded, which takes longer when the request meets a core reset. Two updates must not be
  given on consecutive ``cfg_clk`` edges. When an update that takes ``bist_run`` from 0
  to 1 is given during a core reset, or just before it, no other update may follow until
  shortly after the release of ``rst_n``. :doc:`interface` (Configuration ring) gives
  both bounds.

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

The figures below come from the final database of eco-8 with signoff-6's extraction
(``make check-power``; the table is written to ``build/power/power_report.txt``). The last
column keeps the second pass's figures (final-4 with signoff-4's SPEF) for comparison.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - figure
     - limit
     - final database (eco-8, signoff-6's SPEF)
     - final-4 with signoff-4's SPEF
   * - full load, slow corner
     - reference
     - 35.59 mW
     - 35.33 mW
   * - partial load, slow corner
     - 35% of full load
     - 3.79 mW (10.7%)
     - 3.84 mW (10.9%)
   * - idle, slow corner
     - 15% of full load
     - 2.76 mW (7.8%)
     - 3.11 mW (8.8%)
   * - full load, typical corner
     -
     - 43.02 mW
     - 42.74 mW
   * - partial load, typical corner
     -
     - 4.54 mW (10.6%)
     - 4.60 mW (10.8%)
   * - idle, typical corner
     -
     - 3.30 mW (7.7%)
     - 3.72 mW (8.7%)
   * - macros at full load, typical corner
     - outside the targets
     - 24.36 mW *(estimate)*
     - 24.36 mW *(estimate)*

At the slow corner the clock tree takes 43.4% of full load (15.46 mW), 66.5% of partial
load (2.52 mW) and 83.8% of idle (2.32 mW). The slot table takes 1.7%, 0.7% and 0.2%, and
the SRAM interfaces 2.7%, 3.9% and 2.1%; the rest (the search logic) 52.1%, 28.9% and
13.9%. So in idle nearly all of the block's power is the clock tree's branches above the
closed leaf gates: the trunk and branch buffers that cross the block from the root gates
at the south-west corner. The windows were 36,581 to 592,481 ns (full load), 36,581 to
565,680 ns (partial load, frames every 13,465.4 ns against a mean of 13,368.5 ns in full
load, 0.7% apart) and 37,431 to 241,431 ns (idle). The simulation has no cell delays, so
glitch power is left out.

Static IR drop
~~~~~~~~~~~~~~

Static IR drops of the levels add, so the chip's budget is shared. The block's share is 2%
of the supply at 1.25 times its full-load power, measured from the tap points inward.

The grid is a resistive network held at fixed voltages at the tap points. Each cell draws
its power divided by the supply voltage, so at a fixed supply every current in the grid,
and every drop along it, is proportional to the block's power. At 1.25 times full-load
power each drop is 1.25 times its full-load value, and the limit at full-load power is
2% / 1.25 = 1.6%, or 19.2 mV of the typical 1.20 V supply. That is the limit that the
signoff command applies. For example, signoff-6 measured 9.74 mV (0.81%) on ``VDD``
at full-load power, which becomes 12.2 mV (1.01%) at 1.25 times and stays within 24 mV (2%).

The signoff command takes the full-load power over the whole ``full_load`` run, reset and
table load included: 61.66 mW at the typical corner in signoff-6. Over the power window
the same run draws about 67.4 mW (43.02 mW of cells and 24.36 mW of macros,
``make check-power``), so the drop in the window is about 9% higher than the one that
the signoff command reports, about 10.6 mV (0.89%) on ``VDD`` in signoff-6. The macros' currents
rest on their Liberty views *(estimate)*.

``make ir-map`` draws both rails from a signoff run's ``ir/`` results with the ten feed
points of each rail marked, and prints the worst drop of each rail and where it lies.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - rail
     - limit
     - signoff-6 on the final database (eco-8)
     - signoff-4 on final-4
   * - ``VDD``
     - 1.6%
     - 9.74 mV (0.81%) at the supply pin ``VDD!`` of ``u_score0.u_mem`` (194.3, 1425.9 µm),
       358 µm from the nearest feed point
     - 9.71 mV (0.81%) at the supply pin of ``u_score1`` (194.3, 357.9 µm)
   * - ``VSS``
     - 1.6%
     - 9.57 mV (0.80%) at the supply pin ``VSS!`` of ``u_score0.u_mem`` (125.3, 1425.9 µm),
       372 µm from the nearest feed point
     - 9.46 mV (0.79%) at the supply pin of ``u_score1`` (125.2, 357.9 µm)

The map of both rails with the feed points marked is ``runs/signoff-6-ir.png``.

The chip must keep its own drop up to the tap points within what remains of the chip's
budget, at the block's full-load current (the full-load power figure divided by the supply
voltage).

Memory BIST
-----------

Memory BIST runs at core speed in functional mode (``test_mode`` low), on all 13 macros
in parallel, and is controlled through the configuration ring (:doc:`interface`,
Configuration ring). A ring word is shifted in with its bit 63 first, one bit a rising
edge of ``cfg_clk`` with ``cfg_shift`` high.

1. Shift in a configuration word with ``bist_run`` (bit 24) set and the wanted beam,
   scale and penalty, then give an update (``cfg_update`` high with ``cfg_shift`` low
   for one edge). The test starts once no frame search, result walk or model-load
   packet is running, and aborts an open utterance. The score loader finishes or drops
   the frame it is receiving and holds ``am_tready`` low until the test ends.
2. Wait at least 5,200 ``clk`` cycles (about 44 µs at 8.5 ns). The wait counts from the
   update, or from the later moment at which the test can start: the acceptance of the
   last result word of a closing utterance, the last beat of a model-load packet, or the
   end of a frame search that was running at the update.
3. Request a status capture (``cfg_update`` and ``cfg_shift`` both high for one edge),
   wait 12 ``cfg_clk`` cycles without shifting, and shift the 64-bit status word out on
   ``cfg_dout``. Repeat this step until ``bist_done`` (bit 13) is set. Then ``bist_fail``
   (bits 12:0) has one bit for each macro that failed, in the order ``u_score0``,
   ``u_score1``, ``u_model0``, ``u_model1``, ``u_list0a``, ``u_list0b``, ``u_list1a``,
   ``u_list1b``, ``u_tree0``, ``u_tree1``, ``u_bigram``, ``u_words``, ``u_trace``.
   Both fields are cleared when the macros switch to their BIST ports, not at the
   request, so a capture made before the test has started still reads the previous
   test's result.
4. Load every table again before the next utterance. ``bist_run`` must be written back
   to 0 by a later update before another test can be started.

Scan test
---------

The block has full scan in eight chains, and no chain mixes clocks. In ``test_mode``
every clock gate is open and each reset comes straight from its pin, so the tester
controls the resets. ``scan_en`` selects shift. ``test_mode`` is held high for a whole
scan test and low in functional use.

.. list-table:: Chains of signoff-6's database (``scripts/scan_netlist.tcl``, ``make check-scan``)
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``
     - ``scan_out[0]`` to ``scan_out[5]``
     - ``clk``
     - 1,680 each, 1,679 in chain 3
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``am_clk``
     - 78
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``cfg_clk``
     - 102

To shift, the tester holds ``test_mode`` and ``scan_en`` high and the three resets high,
and pulses all three clocks together at up to 25 MHz, the rate that the ``shift`` mode
is timed at. It drives each ``scan_in`` on the falling edge, and a bit driven before
rising edge *t* appears on its ``scan_out`` after rising edge *t* + *n* − 1, where *n* is
the chain's length. So loading or unloading every chain takes as many cycles as the
longest chain. No path between the domains is timed in capture, so a capture cycle
should pulse one domain's clock at a time, with ``scan_en`` low. The scan shift
simulation (``make check-scan``) shifts a pattern through every chain of the final
netlist in exactly its length.

What is estimated or not signed off
-----------------------------------

* The block is not signed off. signoff-17, on the database of the committed views,
  passes setup (+0.053 ns), hold (+0.050 ns), slew and capacitance, antennas, DRC and
  LVS, and leaves the frame-time goal and the mutants bar missed (24 of 30 against 26). The README and ``signoff/pending``
  list the open items, the project's clock check among them.
* The clock-tree arcs of ``clk`` in eco-8's models reach 2.99 ns at the slow corner without
  OCV (not read again since); with the sign-off
  constraints' derates the project's check reads 2.996 ns on signoff-16's and signoff-17's databases
  (3.019 ns on signoff-14's), just within the specification's cap of 3.0 ns, with 0.627 ns of spread
  against a cap of 0.6 ns. The chip's tree must balance against the arcs, not
  against the specified cap.
* The clock ports ``am_clk`` and ``cfg_clk`` drive their root buffers directly, so the
  chip's clock drivers see that wire; the models carry it as pin capacitance (``am_clk``:
  44.7 fF in signoff-17's slow model, 111 fF in signoff-14's, 157 fF on an earlier RTL's database, where the
  slow model's ``am_clk`` arcs were about 34 ps late against flat timing,
  ``runs/views-2.rst``).
* The macros' timing, currents and power rest on their Liberty views, and their
  contribution to the feed-point currents is an estimate.
* The Liberty models cover the functional mode only, without OCV, and carry the late
  clock-to-output alone. Their agreement with flat timing was checked on eight ports
  (``runs/views-1.rst``), not on every port.
* DRC ran the kit's main rules only (no extra rules or density), as the release does for
  a block of over 10,000 cells.
