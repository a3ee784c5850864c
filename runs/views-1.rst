Hand-off views of the final database, and the models against flat timing
=========================================================================

``make view-files`` on the final database of signoff-4 (``6_final.odb`` of eco-5), with
signoff-4's own extraction (``VIEWS_SPEF_DIR`` its ``parasitics`` folder), then ``make
check-views`` on the same inputs. No flow stage was run. The three corners ran in parallel,
each in two OpenROAD sessions with that corner alone loaded, in 3 minutes::

    views: vse.lef, vse.v, vse_pg.v (136 ports, 2 physical-only masters left out)
    views: vse_model_slow_1p08V_125C.sdc (360 input transitions)
    views: vse_slow_1p08V_125C.lib
    ...

The first models were written, as the flow's ``do-generate_abstract`` writes them, from
the functional constraints with their drivers. ``write_timing_model`` adds each port's
drive-cell delay to every arc from it, and the clock port's to all of them. Read back in
an empty top with the same drivers, which the chip's timing times itself, every arc
counted its driver twice. Leaving every driver out instead starts each arc at a sharp
edge, and a slow edge on a long input net delays the first gates. The models now take
the functional constraints with each ``set_driving_cell`` replaced by the slew that the
driver gives into that pin, measured in a first session (``vse_model_<corner>.sdc``).

``scripts/views_check.sh`` compares eight ports at the slow corner, setup and hold of four
inputs and clock-to-output of four outputs, each rise and fall, with flat timing of the
database (both sides with the specified drivers and 20 fF, no derate). Largest
differences, model against flat, in ns:

.. list-table::
   :header-rows: 1

   * - model written from
     - setup and hold checks
     - clock to output, model minus flat
     - figures beyond 30 ps (checks) or 120 ps (outputs)
   * - the functional SDC with its drivers
     - 0.273, setup high and hold low (``word_ready``)
     - +0.151
     - 20 of 24
   * - no driver and no slew
     - 0.122, setup low and hold high (``word_ready``)
     - +0.073
     - 8 of 24
   * - drivers on data inputs only
     - 0.312, setup high and hold low (``word_ready``)
     - +0.073
     - 16 of 24
   * - drivers' slews on data inputs only
     - 0.039, setup high and hold low
     - +0.073
     - 12 of 24
   * - drivers' slews on every input and clock (committed)
     - 0.020
     - +0.109 (``am_tready``)
     - 0 of 24

We kept the last, which holds the input checks within 20 ps. Its clock-to-output is late
at every port, by up to 0.109 ns at the slow corner, since the chip's timing lumps the
clock pin's net and the output net into the pins' capacitance. A late clock-to-output is
pessimistic for the chip's setup. The tolerance is therefore 30 ps on checks and 120 ps
on clock-to-output.

With the committed models, ``make check-views``::

    slow_1p08V_125C: 24 figures, 0 beyond 30 ps (checks) or 120 ps (clock to output)
      am_tready/clock_to_output_rise  model 3.0314  flat 2.9225  diff +0.1089
      word_ready/setup_rise           model -0.2443 flat -0.2611 diff +0.0168
    typ_1p20V_25C: 24 figures, 0 beyond ...   (largest +0.0742, am_tready)
    fast_1p32V_m40C: 24 figures, 0 beyond ... (largest +0.0476, am_tready)
    PASS views against flat timing

and with the typical model in place of the slow one (``VIEWS_CORNERS=slow_1p08V_125C
VIEWS_LIB_CORNER=typ_1p20V_25C``), which must fail::

      ml_tready/clock_to_output_fall  model 3.1527  flat 4.8873  diff -1.7346  FAIL
      24 figures, 23 beyond 30 ps (checks) or 120 ps (clock to output)
    FAIL views against flat timing

The model built from the constraints with their drivers failed as well (20 of 24, in the
table). A missing view or a session that stops fails the check too.

The models give the late clock-to-output alone, which the chip's hold checks then use.
Flat timing at the slow corner has the early one lower by up to 0.79 ns (``am_tready``,
2.13 against 2.92 ns), which ``doc/integration.rst`` gives the chip team as hold margin.
Not checked: ports other than the eight, the ``shift`` and ``bist`` modes (no model), and
the LEF against the GDS beyond what ``signoff`` reads. ``signoff run --only rebuilt``
passed with the committed views equal to those just built (4 of 4 items). The views
come from signoff-4's database, whose two open clock nets are open in the SPEF too, and
are to be written again from the final run.
