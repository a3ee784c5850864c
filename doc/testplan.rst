Test plan
=========

The top-level testbench ``tb/vse_tb.sv`` drives ``vse`` only through its ports and checks
everything it sees against :doc:`interface` and against the reference model's test cases
in ``tests/cases``. The same bench runs on the RTL and on the netlists. Verilator builds it
with ``--binary --timing``, and each run is started from the repository root with one
``+test=`` argument, to which the sign-off command appends ``+period_ns=`` for ``clk``. A
run passes when its last line is ``BENCH PASS``. Every check that fails prints one
``CHECK FAIL`` line with the time, the step the run was in, and what was expected and
seen, and the run then ends with ``BENCH FAIL``.

How the bench works
-------------------

``clk`` takes its period from ``+period_ns`` (8.5 ns by default). ``am_clk`` runs at 10 ns
from 3.3 ns and ``cfg_clk`` at 40 ns from 11.9 ns, so the three clocks keep drifting
against each other. Inputs change 1 ns after a rising edge of their own clock, and outputs
are sampled at the falling edge before the edge that uses them, so a transfer is counted
exactly when the design makes it.

Each run loads one case (``counts.hex`` first, then the tables, configuration, frames,
expected words and status lines), checks that the files agree with each other, and works
out which frames open, close or fall outside an utterance. The resets start released and
are then asserted together, so that every reset synchronizer sees a falling edge whatever
the flops held at time zero. They are released in the order ``cfg_rst_n``, ``am_rst_n``,
``rst_n``.

Small processes do the port work, one for each interface. The score sender plays a queue
of frames (whole frames from the case, or short, long and unflagged frames made by the
bench) as fast as ``am_tready`` allows, or at a fixed frame interval. The model-load
process sends table packets and bench-made packets, and also pulses ``rst_n`` when a
model-load beat must follow in the first cycle after release. The ring process shifts,
updates and captures on ``cfg_clk``. The utterance process sends one utterance's frames,
waits for its result words and checks the status captured after them. Result words are
checked as they are accepted. Exact words come from ``expected.hex``, and the status fields
``list_overflow``, ``utterance_open``, ``slots_dropped``, ``restarts_dropped`` and
``frame_count`` come from ``status.hex``. The next utterance's frames are only sent once
that status has been read, because opening an utterance clears those fields.

Some checks hold in every run:

* ``word_data`` stays unchanged and ``word_valid`` stays high until a word is taken, and no
  word arrives where none is expected.
* From the second cycle of ``rst_n``, ``word_valid`` and ``ml_tready`` are low. From the
  second ``am_clk`` cycle of ``am_rst_n``, and the fourth of ``rst_n``, ``am_tready`` is low.
  From the second cycle of ``cfg_rst_n``, ``cfg_dout`` shows the ring's reset value.
* ``ml_tready`` stays high from the header to the last beat of a packet.
* A run fails when no score, model-load or result transfer happens for 60,000 ``clk``
  cycles, and when it is not finished by a time limit set from the case's size.
* Unless the run says otherwise, the final status capture must show ``bist_done`` and
  ``bist_fail`` at 0, no open utterance, the expected ``frames_bad`` and
  ``frames_ignored``, and ``worst_frame_cycles`` between 1 and 2,499.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 56 18

   * - run
     - case
     - what it checks
     - design review rows
   * - ``full_load``
     - ``full_load``
     - Worst-case frames back to back, as fast as ``am_tready`` allows. Words and status
       after each utterance. Prints ``worst_frame_cycles`` from the status word and fails
       at 2,500 or more. Prints the mean frame interval (first beat of the first frame to
       last beat of the last, divided by frames minus one) and fails when it is more than
       5% from the bench's partial-load interval. This is the power workload.
     - R2, R15, R16
   * - ``partial_load``
     - ``partial_load``
     - Silence frames started every 17,900 ns, the full-load interval, so that the two
       power figures differ in work per frame and not in frame rate. Words and status.
     - R10
   * - ``idle``
     - ``full_load``
     - Tables and configuration loaded, then 24,000 ``clk`` cycles without a beat, in which
       ``word_valid`` stays low and ``am_tready`` and ``ml_tready`` stay high. The status
       word is then all zero.
     - R10
   * - ``utterances``
     - ``utterances``
     - Every utterance with ``word_ready`` dropped at random (three cycles in eight,
       ``+seed=`` changes the pattern). The results of the utterance with the most words
       are held after two words while the next utterance's frames arrive. Exactly two
       frames (512 beats) are then accepted, ``am_tready`` stays low for 2,000 cycles, a
       word waits unchanged, and the status read during the walk matches the model apart
       from ``utterance_open``. No word is lost or changed after release.
     - R1, R4, R5, R14, R17
   * - ``reset_core``
     - ``utterances``
     - ``rst_n`` at beat 100 of an utterance's second frame, with the deaf configuration
       (below) written before it. The utterance gives no word, a model-load packet offered
       in the first cycle after release is taken, the rest of the frame counts in
       ``frames_bad``, the following frames of that utterance in ``frames_ignored``, and
       ``worst_frame_cycles`` is 0 again. The next utterance gives its words on the reset
       configuration without an update. A second ``rst_n`` comes while a result walk waits
       on ``word_ready``, and no further word of that utterance appears. Later utterances
       give their words.
     - R6, R18, R19
   * - ``reset_am``
     - ``utterances``
     - ``am_rst_n`` at beat 100 of an utterance's second frame, with ``am_tvalid`` held high
       through the reset and its first cycle after release. ``am_tready`` comes back, the
       utterance is aborted without a word (``ml_tready`` is high again), the rest of the
       frame counts in ``frames_bad``, the following frames in ``frames_ignored``, and later
       utterances give their words.
     - R6, R18, R19
   * - ``reset_cfg``
     - ``utterances``
     - An utterance on the deaf configuration gives the no-hypothesis word. Then
       ``cfg_rst_n`` comes at beat 100 of the next utterance's opening frame, in the cycle
       after a status capture request. From the first cycle after release the ring is
       read back, and it must hold the reset value, not the status. That utterance gives
       its words without an update, which shows that the core dropped the deaf values at
       the next frame. Later utterances give their words.
     - R6
   * - ``model_load``
     - ``utterances``
     - A packet offered while an utterance is open is taken only after the utterance's
       last word. That packet is for table 5, and three one-beat packets follow. None of
       them changes the next utterance's words. The table of the last packet is then
       overwritten with ones and the tables are reloaded. The first 24 beats of the last
       packet come one every 121 cycles, and the next utterance's opening frame arrives
       inside it. That frame must wait for
       the packet's last beat, and the utterance gives its words.
     - none
   * - ``cfg_ring``
     - ``utterances``
     - The ring's reset value, its length of 64 and bit order (``cfg_dout`` is bit 63,
       bit 63 is shifted in first), an all-zero status after reset, ``utterance_open`` and
       ``frame_count`` in an open utterance, ``frames_bad`` after a 100-beat frame and a
       300-beat frame, ``frames_ignored`` after a frame outside an utterance, a clean
       utterance after those, an update followed by a capture on the next edge (the
       capture answers and the update reaches the next utterance, which gives the
       no-hypothesis word), and the reset value after ``cfg_rst_n``.
     - none
   * - ``bist``
     - ``utterances``
     - ``bist_run`` rises by an update at beat 40 of an utterance's second frame, whose
       remaining beats come slowly. ``am_tready`` falls and stays low until ``bist_done`` is
       set, for at least 4,000 ``clk`` cycles, a model-load packet offered during the test
       waits for its end, ``bist_fail`` is zero, and the aborted utterance gives no word.
       After a reload the same utterance gives its words.
     - R7
   * - ``limits``
     - ``limits``
     - Words and status of utterances with a list overflow and more word ends than slots,
       including ``list_overflow`` and ``slots_dropped``.
     - R2, R5
   * - ``long``
     - ``long``
     - Words and status of an utterance of over 200 frames that runs out of traceback
       records, including ``restarts_dropped`` and ``frame_count``.
     - R3, R16
   * -
     -
     - The words of every utterance against the model, in every run that plays them.
     - R14

The bench prints ``FIGURE worst_frame_cycles``, ``FIGURE mean_frame_interval_ns`` in
``full_load`` and ``partial_load``, and ``FIGURE window_start_ns`` and
``FIGURE window_end_ns`` around the part of ``full_load``, ``partial_load`` and ``idle``
that gives the power figures.

Expected values that the bench works out
----------------------------------------

The deaf configuration (beam 0, scale 4, word penalty 1, ring value ``0x14000``) lets no
restart pass a frame end, because a word end's cost is at least the frame's best cost
plus the penalty. An utterance whose last frame is searched with it therefore ends in the
single no-hypothesis word ``0x00500000``, whatever the tables and scores. The bench uses
it to see that an update reaches the core, and that ``rst_n`` and ``cfg_rst_n`` take it away
again. The second use needs the ``utterances`` case at the reset configuration (beam 400,
scale 4, penalty 0), and the reset runs say in a note when it is not.

After a reset in mid-frame, ``frames_bad`` goes up by exactly one for the interrupted
frame, and each later frame of the aborted utterance adds one to ``frames_ignored``.
``rst_n`` clears ``frames_ignored`` and ``worst_frame_cycles``, and ``am_rst_n`` clears
``frames_bad``.

The partial-load interval of 17,900 ns is the full-load interval measured on the RTL. It
is a constant of the bench, and ``full_load`` fails when its own measurement moves more
than 5% from it, so the constant must follow any change of the search's throughput.

What the bench leaves open
--------------------------

The interface does not fix every outcome, and the bench then checks less.

* Right after ``cfg_rst_n`` the ring may miss the shifts of the cycles in which its reset
  synchronizer still holds it, and up to two missed shifts are accepted.
* ``utterance_open`` during a result walk is not checked.
* Whether the rest of a frame dropped for a memory BIST counts in ``frames_bad`` is not
  checked.
* The model's status fields after an ``rst_n`` in mid-utterance are not checked.
* A capture followed by an update on the next edge is not exercised, because the update
  could copy the ring before or after the status arrives.
* During a memory BIST, a model-load packet is offered only once ``am_tready`` has been
  low for 2 us, since ``ml_tready`` between the abort of the utterance and the start of
  the test is not specified.
