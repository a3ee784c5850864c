signoff-18: the ECO stages again, with the ECO scripts' shared procedures
===========================================================================

``2888865`` moves the setup, clock hold and routing tail that ``flow/eco.tcl``,
``flow/eco_finish.tcl``, ``flow/eco_patch.tcl`` and ``flow/eco_paths.tcl`` each carried
into procedures of ``flow/eco_lib.tcl``, which ``flow/eco.tcl`` now sources too. That
file is an input of the ECO stage, so every stage from the ECO on ran again: in a copy
of signoff-17's build, from signoff-16's routed database (route stage and earlier
unchanged, hashes equal), 8 threads, 11:36 to 13:57 UTC (``make final``, then
``make signoff``; ``make eco-paths`` beside the views and the signoff command).

Stages
------

========================  ==============================================================
stage                     result against signoff-16 and signoff-17
========================  ==============================================================
eco                       report identical (729 cells added, 77 resized, 890 nets routed
                          again; extraction setup -0.212 ns, hold -0.066 ns); eco-check
                          figures identical
eco_finish                both rounds' reports identical; finish-check figures identical
                          (setup -0.107 ns, hold +0.050 ns)
eco_patch                 report identical but one new line (4,755 clock nets held); the
                          same 4 cells, 8 nets routed again; patch-check figures identical
                          (setup +0.053 ns, hold +0.050 ns); the gate passes
final                     ``6_final.v`` and ``6_final.def`` byte-identical to signoff-17's
views                     LEF and the three Liberty models byte-identical to ``views/``
eco-paths (not a stage)   setup -0.193 ns, refused by its gate, as in signoff-16;
                          paths-check figures identical
========================  ==============================================================

Sign-off
--------

``make signoff`` at ``2888865`` (``signoff run signoff/vse.toml --record -j 8``, then the
project's checks), 13:13 to 13:57 UTC: **SIGNOFF OPEN**, 28 checks passed; open (listed
in ``signoff/pending``): ``goals`` (``bench_worst_frame_cycles`` 6,232) and ``mutants``
(24 of 30). All 127 figures of the report equal signoff-17's but the RTL simulation's
run time (17.7 s against 20.0 s); ``runs/signoff.csv`` came out unchanged.

The project's checks gave signoff-17's results: reset, SRAM enables, scan shift,
gating (99.0%), BIST (13 of 13), utilization and views pass; power idle 6.9% and
partial load 10.3% of full load at the slow corner; check-clock fails as before
(insertion 2.996 ns within 3.0 ns, spread 0.627 ns over 0.6 ns; ``signoff/pending``);
ir-map worst VDD 11.29 mV.

The layout is signoff-17's (``final-17.png``). Not run: ``--release``; a ``make
signoff`` from an empty folder (the stages up to route are signoff-16's).
