queue-pop-1: a frame that arrives as the queue's only frame is taken
====================================================================

The core's frame queue holds two frames. A frame that arrives in the cycle in which a
queue of one frame is popped must be written to the head (``vse_frame_ctrl.sv``, line 247:
``queue_count == 2'd1 && queue_pop``). With that term read as a count of zero, the frame
goes to the second entry and the head takes the second entry's old frame. No run of the
bench brought a frame in such a cycle, so that change passed all twelve runs. At
``f498098`` the ``utterances`` run plays 24 rounds that do (``doc/testplan.rst``, Runs,
``utterances``).

Runs
----

All three on the RTL, with the bench at ``f498098``, built by Verilator 5.046 with the
signoff command's options (``--binary --timing``, ``-O1``), ``+period_ns=8.5``.

1. ``signoff run signoff/vse.toml --only lock,design,bench,mutants,coverage -j 8`` on the
   checkout::

     PASS  bench        17 of 17 items passed, 20 s
     PASS  coverage     3 of 3 items passed, 23 s
     OPEN  mutants      1 of 2 items passed, 266 s
             fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

   The seven survivors (six in the main draw, one in control) are those that
   ``signoff/pending`` lists; lines 98.8% and branches 98.3%, as in signoff-18. The
   ``utterances`` run takes 1.9 s of wall time (1.65 s before).

2. A scratch copy of the RTL with the term changed to ``queue_count == 2'd0 && queue_pop``,
   run ``+test=utterances``::

     CHECK FAIL 623658.8 ns [round 6: waiting for held results of utterance 3]: round 6: no result of utterance 3 within 20,000 cycles; its last beat was released 25.0 ns before the last word of utterance 1
     BENCH FAIL utterances: round 6: no result of utterance 3 within 20,000 cycles; its last beat was released 25.0 ns before the last word of utterance 1

   Utterance 3's last frame lands in the second entry, and the head takes the frame
   without ``am_tuser`` bits that the previous round left there, so the utterance is
   never closed.

3. A scratch copy of the unchanged RTL with a ``$display`` in ``vse_frame_ctrl`` on every
   push and pop (not committed: the design has no system task), all twelve runs. Every run
   passes. A push and a pop fall in one cycle only in ``utterances``, in rounds 6 and 18,
   each with one frame queued. In rounds 0 to 5 and 12 to 17 the frame arrives 1 to 6
   cycles after the pop, into an empty queue; in rounds 7 to 11 and 19 to 23 it arrives
   before the pop, into the second entry. No other run has a push and a pop in one cycle.

At ``b06d08e`` the bench's bounded wait for the frames behind held results became one
task shared by both round sets. Run 2 gives the same two lines on it, and
``signoff run signoff/vse.toml --only lock,design,bench -j 8`` passes 17 of 17 (the
``utterances`` run took 2.4 s of wall time there, with the other runs beside it).

Not run
-------

The gate-level runs (the signoff command's ``gatesim``) were not run with the new rounds:
this build holds no synthesized or final netlist. Their last figures (24 of 24 items) are
signoff-18's, on the bench of ``2888865``.

Limits of the test
------------------

The rounds are placed by the RTL's latencies: the word-to-pop latency and the time from
the last beat to the frame's arrival in the core. The twelve steps span six cycles either
side of the round that hits; a change that moves the pop or the arrival by more than that
moves the hit out of the steps, and the rounds then pass without exercising the case. The
bench cannot see the queue from its ports, so it cannot tell that from a pass.
