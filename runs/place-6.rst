Placement in CI with the pipelined traceback search
===================================================

CI run on commit ``5581ac8`` from a clean clone with an empty HOME: every step passed
(``11 passed, 0 failed``), including the four-state reset check on the RTL and on the
placed netlist, which failed in place-5.

.. image:: place-6.png

Synthesis gave 38,890 logic cells, 9,860 buffers and 10,037 flops. The flow's report
after placement, before timing repair::

    setup WNS -7.221 ns TNS -1072.8 ns, hold WNS -0.605 ns
      -7.221    40  tree0_rdata[43]$_DFF_P_/Q -> u_search.u_expander.third[43]$_DFF_P_/D

The worst paths listed first run from the tree capture register into the expander's
third stack level; the rest of the list was not read for this record. Not run: timing repair,
the clock tree on this placement, global routing.
