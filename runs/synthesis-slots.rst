Synthesis cell count and the choice of SLOTS
============================================

The plan sizes the block at about 31,000 cells with 32 tree-copy slots, and allows 24 to
40 slots after the first synthesis. We synthesized the RTL of commit ``fc732d5`` three
times with ``synth/vse.tcl`` (flat, clock gates inferred ahead of flop mapping,
delay-oriented ABC script, slow Liberty), changing only ``SLOTS`` on the command line
of ``read_slang``. Logic cells are counted with buffers aside, as the summary of the script reports
them.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - logic cells
     - buffers
     - flops
     - clock gates
     - flops behind a gate
   * - 24
     - 34,321
     - 8,274
     - 9,181
     - 280
     - 98.9%
   * - 32
     - 35,927
     - 8,536
     - 9,837
     - 304
     - 99.0%
   * - 40
     - 38,284
     - 8,970
     - 10,495
     - 328
     - 99.1%

Each slot costs 200 to 300 logic cells and 82 flops, mostly in the slot table of the
word-end unit. Every setting lies above the estimate, and 24 slots comes nearest, so
the block is built with ``SLOTS = 24``. The rest of the excess over the estimate sits
in the traceback bitmaps (about 1,500 flops) and the expander's stack and queues.

What was not run: an area-oriented ABC script, which would lower the count but not the
flops.
