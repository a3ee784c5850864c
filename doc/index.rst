VSE search engine
=================

The VSE block is the lexical-tree HMM search back end of a voice-command recognizer. It
takes 1,024 senone scores every 10 ms from the acoustic-model accelerator, searches a
256-word command vocabulary with a bigram language model, and sends the recognized words
to the chip. It is implemented flat in IHP SG13G2 at 8.5 ns, with 13 SRAM macros. The
specification covers the organization, timing, clocks, power and floorplan, and the pages
after it give the ports, the exact search rules, the RTL units, the design review, the
notes for chip integration and the test plan.

.. toctree::
   :maxdepth: 2

   specification
   interface
   search
   microarchitecture
   design_review
   integration
   testplan
