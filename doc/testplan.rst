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
out which frames open, close or fall outside an utterance. The first line of
``config.hex`` is the ring value that the run writes before it loads the tables. Every
further line is a configuration update written in the middle of an utterance, with the
position of its frame in the case in bits 63:48 and the ring value below. The resets start
released and are then asserted together, so that every reset synchronizer sees a falling
edge whatever the flops held at time zero. They are released in the order ``cfg_rst_n``,
``am_rst_n``, ``rst_n``.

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

A configuration update is played as follows. The frames before the update's frame are
sent, the update is shifted into the ring, and the search gets 6,000 ``clk`` cycles, more
than two frames' searches, to finish those frames. The update's frame is then sent alone,
and 100 cycles after its last beat, while that frame is being searched, ``cfg_update``
copies the ring to the shadow registers. The core takes the new values at the start of the
next frame, and the model applies them from the next frame as well. Only ``utterances``,
``limits`` and ``long`` play the utterances one by one, so the other runs refuse a case
that has updates.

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
  ``frames_ignored``, and ``worst_frame_cycles`` between 1 and 2,499. In ``full_load``
  the field only has to be above 0, because that run measures the frame time at the
  score port instead (see `Figures`_).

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
     - ``full_load``, then ``worst_frame``, ``root_children``, ``chain_frame`` and
       ``late_children``
     - Worst-case frames back to back, as fast as ``am_tready`` allows. Words and status
       after each utterance. Prints the mean frame interval (first beat of the first frame
       to last beat of the last, divided by frames minus one) and fails when it is more
       than 5% from the bench's partial-load interval. This is the power workload, and the
       power window ends before the second case. The four look-ahead cases are then loaded
       in turn with their own tables and played the same way, with their words and status
       checked. In every case the bench measures the frame hand-over interval (see
       `Figures`_) and prints the worst of the five as ``worst_frame_cycles``.
     - R2, R15, R16, R31
   * - ``partial_load``
     - ``partial_load``
     - Silence frames started every 13,400 ns, the full-load interval, so that the two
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
       from ``utterance_open``. No word is lost or changed after release. The utterance
       after the held one has exactly two frames, so the two frames waiting in the core's
       frame queue differ in score half and in both flags. A last flag written to the
       wrong queue entry then leaves that utterance open without a result. The last word of
       the second-last utterance is then held until the opening frame of the last one has
       arrived, so that this frame starts as the result walk ends. The words of the
       language-model checks and the tie check (below) come out as the model says.
       Before all this, 20 rounds drop two frames at once. ``word_ready`` is held low from
       the first result word of a two-frame utterance, and two frames without
       ``am_tuser`` bits follow it. Both must be taken into the buffer while the results
       wait. When ``word_ready`` rises the walk ends and the core drops both frames on
       consecutive cycles, so their halves are freed 8.5 ns apart. ``am_tready`` must rise
       again within 1,000 ``am_clk`` cycles, and the next round's frames must be taken. The
       rounds raise ``word_ready`` on a ``clk`` edge of a new phase against ``am_clk`` each
       time (20 ``clk`` cycles make 17 ``am_clk`` cycles), so all 20 phases are tried.
       Then 24 rounds bring a frame in the cycle in which the frame ahead of it leaves the
       core's frame queue. The results of a one-frame utterance are held before their last
       word, the opening frame of a two-frame utterance waits in the queue, and the second
       frame stops before its last beat. From a ``clk`` falling edge, the last beat is
       released after 60 ns and the word after 34 ns plus one ``clk`` period more each
       round, 12 rounds at each of two phases against ``am_clk``. The last frame thus
       arrives in the same cycle every round while the walk ends one cycle later each
       time, so in one round of each twelve the opening frame is taken in the cycle in
       which the last frame arrives. Before every round the queue's second entry holds a
       frame without ``am_tuser`` bits (two of them wait behind the two-frame utterance's
       held results and are dropped when its walk ends), so a last frame written to that
       entry instead of the head loses its last flag, and the utterance stays open without
       a result. Each round checks the two-frame utterance's words and status.
     - R1, R4, R5, R14, R17, R30
   * - ``reset_core``
     - ``utterances``
     - ``rst_n`` at beat 100 of an utterance's second frame, with the deaf configuration
       (below) written before it. The utterance gives no word, a model-load packet offered
       in the first cycle after release is taken, the rest of the frame counts in
       ``frames_bad``, the following frames of that utterance in ``frames_ignored``, and
       ``worst_frame_cycles`` is 0 again. The next utterance gives its words on the reset
       configuration without an update. Then 24 captures around an ``rst_n`` of 10 to 14
       cycles, released at eight phases against ``cfg_clk``: a capture one or two edges
       before ``rst_n`` falls, one while ``rst_n`` is low, and one on the first
       ``cfg_clk`` edge after ``ml_tready`` is high again. Each must load the status word
       (``frames_bad`` 1, ``frames_ignored``, ``worst_frame_cycles``, ``bist_done`` and bits
       14 to 43 all 0), the last one within 12 edges of its request. The ring holds a word
       with bit 63 set, so ``cfg_dout`` shows the edge at which the status arrives. Then four
       updates to beam 0, scale 15 and penalty 255 around an ``rst_n`` released 2 ns after
       a ``cfg_clk`` edge: on the next edge (38 ns after release), on the one after, on the
       last edge with ``rst_n`` low, and on the edge before ``rst_n`` falls. Each is
       followed 50 cycles later by the shortest utterance that gives words, which must
       give the no-hypothesis word. A second ``rst_n`` comes while a result walk waits on
       ``word_ready``, and no further word of that utterance appears. A capture just before
       it must show the model's fields of that utterance (56 frames in ``frame_count``).
       After each ``rst_n`` of the run, bits 14 to 43 of the status word must read 0.
       Later utterances give their words.
     - R6, R18, R19, R29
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
     - A frame without ``am_tuser`` bits is sent to the idle core, and ``cfg_rst_n`` is
       pulsed twice. After the first release the ring is left alone on ``cfg_clk`` edges 1
       and 2, a capture is given on edge 3 and the ring is read 12 edges later. It must
       hold the status word with ``frames_ignored`` at 1 and every other field 0. The
       second time the capture goes on edge 4. An utterance on the deaf configuration
       then gives the no-hypothesis word. Then ``cfg_rst_n`` comes at beat 100 of the next
       utterance's opening frame, in the cycle after a status capture request. From the
       first cycle after release the ring is read back, and it must hold the reset value,
       not the status. That utterance gives its words without an update, which shows that
       the core dropped the deaf values at the next frame. Later utterances give their
       words.
     - R6, R29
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
       no-hypothesis word), and the reset value after ``cfg_rst_n``. Then five times an
       update to the deaf values followed by ``cfg_rst_n`` 0.5 ns plus 0 to 4 ``clk``
       cycles after the update edge, while the update toggle is still crossing into the
       core. The core takes an update about 4 cycles after its edge, so it sees the reset
       first in the early cases and the update first in the last one. Either way the next
       utterance must give its words on the defaults.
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
     - ``limits``, then ``saturated_restart``
     - Words and status of the 27 utterances listed below, with a list overflow, more
       distinct word ends than the 24 slots, two configuration updates in one utterance,
       the late-slot and high-slot utterances, the searches down the deep names, the
       saved-level search, and the widest beam and a saturating beam set between
       utterances. ``word_ready`` drops at random as in ``utterances``. The
       ``saturated_restart`` case is then loaded with its own tables, and its two
       utterances are played with words and status checked. The first must give the
       no-hypothesis word, because a next restart of cost ``INF`` never passes the frame
       end below the widest beam (:doc:`search`, One frame, step 8.2), even when
       ``B(t) + beam`` reaches 4,095. The second, at the widest beam, must give the word.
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

Cases
-----

``model/gen_cases.py`` writes five of the ten cases from one synthetic vocabulary of 256
words (a lexical tree of 809 nodes and 24 levels, 285 tied triphones) and runs the
reference model on them for the expected words and status. The four look-ahead cases
(``worst_frame``, ``root_children``, ``chain_frame`` and ``late_children``) and
``saturated_restart`` have tables of their own. Running it twice gives identical
files.
Every case must still show what it was built for, and the generator stops with an error
naming what was lost otherwise. These purpose checks are listed in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - case
     - contents
     - purpose checks
   * - ``full_load``
     - One utterance of 40 frames. Flat scores with a share of the senones raised, so that
       the next frame's scored stream holds 1,000 to 1,024 items, odd-node senones first.
       Of the first three noise draws that reach 1,000 items, the one with the most even
       nodes is kept.
     - At least 20 frames of 1,000 to 1,024 items without a dropped item, one of them with
       540 or more items of one parity, 8 or more restarts in each, no list overflow.
   * - ``partial_load``
     - One utterance of 40 silence frames, in which only the first state of each root
       child scores well.
     - Under 64 items and one tree copy in every frame, no word end.
   * - ``utterances``
     - 15 utterances on the reset configuration: four spoken commands, a one-frame
       utterance, a two-frame utterance of noise after "set timer for ten minutes", an
       utterance that stops inside a word, the six language-model checks and the tie check.
     - The commands, the one-frame and no-hypothesis utterances, two frames in the
       utterance after the one whose results the bench holds, a word ending in
       consecutive frames, two restarts four frames apart meeting in one HMM, two new
       words in consecutive items, the words of every check, and the margin check's word
       ends from slot 5.
   * - ``limits``
     - 27 utterances with beam 116 and scale 1, described below.
     - See below.
   * - ``long``
     - One utterance of 257 frames. In the first 96 the first state of each root child
       scores well once every 24 frames, each child on its own frame, so every root-child
       HMM holds a pointer of its own and the 23 tree copies with a predecessor run out of
       the 511 records. The command "set timer for ten minutes please" follows.
     - Over 200 frames, ``restarts_dropped`` above 0 without a list overflow, more than
       511 records reclaimed, the command's words.
   * - ``worst_frame``
     - One utterance of 20 all-zero frames on a tree whose root has 256 one-node
       children, node ``n`` ending word ``n - 1`` with its exact look-ahead. Words 0 to 22
       have unigram 0 and the rest 250, with back-off 0, every bigram pair empty, every
       model entry senone 0 of class 0 and every transition cost 0. Beam 200, scale 0,
       penalty 0. Only words 0 to 22 pass the look-ahead, and each takes a slot, so all 24
       slots are in use and 23 of them restart in every frame from the fourth on. Each
       restart walks the root children in order, and every child carries the ordered flag
       and its sibling bound, so a restart stops at the last child that passes.
     - 15 or more frames with every slot in use and 23 restarts, no list overflow and no
       dropped slot or restart.
   * - ``root_children``
     - The ``worst_frame`` tables and frames with the ordered flag clear on every node,
       which the tree record allows. Only the sibling bound of the last passing child
       then ends a restart's walk.
     - As ``worst_frame``.
   * - ``chain_frame``
     - One utterance of 168 all-zero frames on a tree of 981 nodes numbered depth first:
       14 chains of 24 nodes under the root, where each chain node above the last has the
       next node of its chain as first child and two leaves after it. The last node of
       chain ``k`` ends word ``k``, and the leaves end words 200 to 249. Words 0 and 1
       have unigram 0, words 2 to 13 have 150 and the rest 250, with back-off 0 and the
       other tables as in ``worst_frame``. Beam 200, scale 15, penalty 0. The look-ahead
       is exact, so the ordered flag holds and is set on every node. The start slot reaches
       the chain ends after about 72 frames, and words 0 and 1 then restart in their own
       slots every frame. From frame 143 on, every frame has 1,008 items, and each of the
       966 items that is a parent enters its chain child (already active, so the entry
       merges). Both leaves fail, and the chain child's sibling bound closes the level
       before either is read. With the ordered flag alone, the first leaf would be read
       and fail, and the read of the second would be lost behind it.
     - 15 or more frames of 1,008 items, no list overflow and no dropped slot or restart.
   * - ``late_children``
     - As ``root_children``, but words 233 to 255 have unigram 0 and the rest 250, so the
       passing children are the last 23. The ordered flag is set where it holds, which is
       on those 23 alone, and every failing child has a later sibling at 0, so neither
       field ends a restart's walk before the 233 failing children have been read.
     - As ``worst_frame``.
   * - ``saturated_restart``
     - Two utterances of 12 frames on a tree whose root has two children: a leaf ``X``
       that ends no word, and a chain of four nodes that ends word 0. ``X`` scores 0 in
       every frame but the last, where it scores 100, and the chain scores 255. Word 0 has
       unigram 255, every transition cost is 0, and the case runs at beam 4,000, scale 15
       and penalty 255. The word's first end comes in the last frame with cost 3,060, so
       its language score of 956 and the penalty take the next restart to ``INF``, and
       ``B(t)`` is 100. An update to beam 4,095 is written during the first utterance's
       last frame.
     - Word ends in the closing frames alone, only ``INF`` next restarts there,
       ``B(t) + beam`` of 4,095 or more at beam 4,000 with no pending restart and the
       no-hypothesis word, then the widest beam, at which the restart is kept and gives
       one word.

The language-model checks are word pairs of one length and transition pattern, scored
alike, after a predecessor whose bigram look-up alone decides between them. Each exercises
one part of the look-up: a miss that backs off ("call anna", not "emma"), an empty pair
("for fifty"), the lowest-numbered matching pair in a bucket ("play song"), a bucket range
that wraps past bucket 511 ("two hour"), and a predecessor with 64 buckets, so that every
bit of the bucket mask is used ("the note"). In the margin check ("play music in office",
not "inside") the winner backs off and the rival's bigram costs 32 more, so a back-off
weight that is 64 too high makes the rival win. Its frames leave the predecessor "in" in
slot 5. In the tie check two opening words ("skip" and "stop") are scored alike with
equal language-model costs, and the earlier word end must stay ("skip song"). Without the
word after them, the walk starts from two slots of equal cost and the lower-numbered one
gives "skip".

The ``limits`` utterances are:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - utterance
     - frames and what they exercise
   * - 0
     - 16 flat frames. The stream reaches 1,024 records and the scored stream overflows.
       From the ninth frame on, 38 to 127 distinct words end in each frame, more than the
       24 slots can hold, so word ends are dropped and ``slots_dropped`` saturates at 255.
   * - 1
     - 12 slightly noisy frames. A configuration update (beam 116, scale 12, penalty 10)
       is written during the search of its sixth frame, and a second one, back to the case
       configuration, during its last frame. ``slots_dropped`` ends at 68, below
       saturation.
   * - 2
     - The late-slot utterance. 10 flat frames give every slot a predecessor and a
       restart. In the next 4 frames only the last state of "air", the predecessor in slot
       15, scores well and every other score lies between 140 and 220, so slot 15 alone
       has a pending restart and every other slot keeps the restart of the last flat frame
       in its registers. The word "unmute" follows.
   * - 3
     - The high-slot check. The same flood leaves "for" in slot 23, which then has the only
       pending restart, and "move" and "nine" follow, scored alike. Only the bigram of
       "for" makes "move" win, and its word ends come from slot 23.
   * - 4
     - The same flood with slot 23, followed by "unmute".
   * - 5 to 21
     - The searches down the long name "zyxwvutsrqponmlkjihgfedc" (24 units). Each keeps
       every node of the long name active and then ends in one name that branches off it
       ("zyz" to "zyxwvutsrqponmlkjz"), so the expander's stack of open parents fills to
       every depth from 2 to 17. The last of them ends in "zyxwvutsrqpy", a middle branch
       that puts the last branch of its level behind the sibling-after-next link.
   * - 22
     - The saved-level search (below). The same frames as the search for
       "zyxwvutsrqpz", with the first state of the root child "y" held as well, and each
       state of the name's last unit scored well in one frame only.
   * - 23
     - "show the weather". An update to the widest beam (4,095) is written during its last
       frame.
   * - 24
     - "call mom" searched with the widest beam, with which every restart passes. Up to 1,024
       items a frame and up to 552 restart entries (23 slots by 24 root children). The words
       come out as "all", with a list overflow and ``slots_dropped`` at 255. An update to
       beam 4,000 is written during its last frame.
   * - 25
     - "stop" searched with beam 4,000, with every score at 100 or more, so each frame's best
       cost lies between 101 and 114 and the restart limit (that best plus the beam) saturates
       at 4,094. The words come out as "no". An update back to the case configuration is
       written during its last frame.
   * - 26
     - "turn off the light", with all status fields clear.

Slot 15 (binary 01111) is the highest slot with bit 3 set and slot 23 (10111) the highest
with bit 4 set, so utterances 2 to 4 set every bit of the slot at which the expander
starts its scan of pending restarts. A start slot that loses bit 3 or bit 4 begins at slot
7, whose stale restart from the flood is then injected, and the words of utterance 2 or 4
begin with slot 7's word "no". A slot number that loses bit 4 on its way to the word-end
unit makes the word ends of utterance 3 look up the predecessor of slot 7 instead of
"for", and "nine" wins. The generator checks that each of utterances 2 to 4 has a frame
whose only pending restart is in slot 15 or 23, that the two slots together set every bit
of a slot number, the words after each slot's word, the high-slot check's word ends from
slot 23, a list overflow, 1,024 records written, ``slots_dropped`` between 1 and 254 in
one utterance, the two updates inside utterance 1, a tree of 24 levels, the deep names,
the saved-level name and the stream that its search rests on, the three updates in the last
frames of utterances 23 to 25, restarts entered at the widest beam, restarts entered with
the limit saturated at beam 4,000, and a clean last utterance.

The saved-level search checks the copy of a stack level that the expander keeps in its
saved array. Only the top three levels of the stack are registers. A level that sinks below
them lives in the saved array, and a link that arrives for it must be written there. The
node "zyxwvutsrqp" has three children, and the link to the third one, "zyxwvutsrqpz", comes
back with the read of the first child as its sibling after next. In the opening slot the
long name's nodes from "z" to its 14th unit are all parents, so the level of that node sits
at stack position 10. A frame's search issues 12 items back to back before the lanes hold
the expander, and the held "y" record is the one item that makes the pause fall just before
the first child. That child and its own first child are then read in consecutive cycles, so
the link arrives as level 10 moves from the registers into the saved array, and the stack
grows to 14 levels before the level is read back. A link lost there drops the entry into
"zyxwvutsrqpz" in the frame where its first state scores well. Every state of its last unit
scores well in one frame only, so the utterance then ends without a hypothesis. The
generator stops when the scored stream of that frame loses this shape: the opening slot
alone, 12 items before the first child, the node at stack position 10 and parents on the
three levels above it. The pause after 12 items comes from the RTL's queue sizes (four items
a lane), not from the model, so that figure must follow any change of them. The test shows a
lost link only while the expander keeps this cadence.

The generator's figures for the cases in ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - items a frame, max and mean
     - frames of 1,000 to 1,024 items
     - slots in use, max
     - ``slots_dropped`` by utterance
     - ``restarts_dropped``
   * - ``full_load``
     - 40
     - 1,024 and 831.8 (busiest 568 even, 456 odd)
     - 29
     - 24
     - 255
     - 0
   * - ``partial_load``
     - 40
     - 50 and 28.7
     - 0
     - 1
     - 0
     - 0
   * - ``utterances``
     - 604
     - 264 and 61.4
     - 0
     - 6
     - 0
     - 0
   * - ``limits``
     - 1,140
     - 1,024 and 70.3
     - 46
     - 24
     - 255, 68, 45, 45, 45, then 0 but 255 in utterances 24 and 25
     - 0
   * - ``long``
     - 257
     - 930 and 239.9
     - 0
     - 24
     - 255
     - 106
   * - ``worst_frame``
     - 20
     - 552 and 472.6
     - 0
     - 24
     - 0
     - 0
   * - ``root_children``
     - 20
     - 552 and 472.6
     - 0
     - 24
     - 0
     - 0
   * - ``chain_frame``
     - 168
     - 1,008 and 513.0
     - 27
     - 3
     - 0
     - 0
   * - ``late_children``
     - 20
     - 552 and 472.6
     - 0
     - 24
     - 0
     - 0
   * - ``saturated_restart``
     - 24
     - 5 and 3.5
     - 0
     - 2
     - 0
     - 0

Figures
-------

The bench prints ``FIGURE mean_frame_interval_ns`` in ``full_load`` and ``partial_load``,
and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` around the part of
``full_load``, ``partial_load`` and ``idle`` that gives the power figures. Every run with a
final status capture prints its ``worst_frame_cycles`` field as
``FIGURE status_worst_frame_cycles``. ``reset_core`` prints the latest ``cfg_clk`` edge,
counted from the release of ``rst_n``, at which a capture around that reset loaded the
status word (``FIGURE status_load_edges_after_rst_n``).

The status field saturates at 4,095, so it cannot show how far a slow frame misses the
2,499-cycle limit. ``full_load`` therefore measures the frame time at the score port. With
frames sent back to back, a frame whose first beat has to wait gets its half when the
core finishes a search. The time from one such first beat to the next is one frame's
search and the step to the next frame, in ``clk`` cycles to within one ``am_clk`` period.
Only intervals between two frames that both waited are counted, and each case must give
at least half as many intervals as it has frames, or the run fails. The largest interval
over the five cases is printed as ``FIGURE worst_frame_cycles``, which sign-off
reads as ``bench_worst_frame_cycles`` (from the workload's run, ``full_load``) and holds
to the 2,499-cycle goal. A miss therefore shows at the goal and not as a bench failure.
On the RTL the intervals are as follows (run frame-time-1 at ``7ffa139``,
``runs/frame-time-1.rst``), so the goal fails on ``late_children``. The status field keeps
the largest value since ``rst_n`` and reads 4,095 at the end of the run.

.. list-table::
   :header-rows: 1

   * - case
     - largest interval, ``clk`` cycles
   * - ``full_load``
     - 1,995
   * - ``worst_frame``
     - 907
   * - ``root_children``
     - 907
   * - ``chain_frame``
     - 2,427
   * - ``late_children``
     - 6,232

The last two frames of each case do not give an interval, because no frame waits behind
them.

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

The partial-load interval of 13,400 ns is the full-load interval measured on the RTL
(13,369 ns with 24 slots). It is a constant of the bench, and ``full_load`` fails when its
own measurement moves more than 5% from it, so the constant must follow any change of the
search's throughput or of the ``full_load`` case.

What the bench leaves open
--------------------------

The interface does not fix every outcome, and the bench then checks less.

* Right after ``cfg_rst_n`` the ring may miss the shifts of the cycles in which its reset
  synchronizer still holds it, and up to two missed shifts are accepted.
* ``utterance_open`` during a result walk is not checked.
* Whether the rest of a frame dropped for a memory BIST counts in ``frames_bad`` is not
  checked.
* A capture followed by an update on the next edge is not exercised, because the update
  could copy the ring before or after the status arrives.
* During a memory BIST, a model-load packet is offered only once ``am_tready`` has been
  low for 2 us, since ``ml_tready`` between the abort of the utterance and the start of
  the test is not specified.

Surviving mutants
-----------------

The sign-off command's mutants check draws 30 mutants over all modules and asks the bench
to catch 26. Six survive the runs above. Each got a directed test aimed at what it changes,
and none of the six is caught by it, since the behaviour they change never occurs in
operation. To confirm this we built the bench once more with a monitor inside the design,
which the bench itself must not have, and ran all twelve runs. It saw no lane hold, at most
5 records in the expander's ring, no restart test under a changed limit, no frame start
outside the traceback's ``IDLE``, and no score capture that differed from the macro output
it would reload. The monitor is not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

   * - mutant
     - test
     - what it drives
     - result
   * - ``u_lane1.word_end2`` inverted while not loaded (``vse_lane.sv``, line 345), which
       changes a result's word-end flag when lane 1 holds for an odd number of cycles
     - ``limits``
     - ``word_ready`` dropped at random, with up to 194 word ends a frame in the flood and
       313 at the widest beam (1,024 items a frame)
     - not caught. Lane 1 never holds. ``word_ready`` only acts in the result walk, the
       word-end unit takes a word end every cycle of a search, and lane 0 gets every even
       item first, so lane 1 never runs ahead of it.
   * - ``u_cfg_ring.update_toggle`` never reset (``vse_cfg_ring.sv``, line 86)
     - ``cfg_ring``
     - ``cfg_rst_n`` 0 to 4 ``clk`` cycles after an update to the deaf values, then an
       utterance on the defaults
     - not caught. The toggle edge that the reset makes is always masked by the in-reset
       level, which crosses one cycle ahead of it, so only the edges of updates act.
   * - ``u_score1`` capture register loaded every cycle (``vse_sram_2p_512x32.sv``, line 78)
     - ``limits``
     - lane 1 at full load with the widest beam, and the back-pressure above
     - not caught. Port B's output changes only on a port B read, and the enable follows
       every read, BIST reads included, so the extra loads reload the same value.
   * - bit 3 of the expander's buffered count stuck at 0 (``vse_expander.sv``, line 241)
     - ``limits``
     - the widest-beam frames, with 1,024 items and up to 552 restart entries each
     - not caught. The active-list manager reads a record only against one of six credits,
       so the head and the ring never hold more than six records and the count stays at
       5 or below.
   * - ``u_traceback.pass_mode`` also set from ``PASS_WAIT`` (``vse_traceback.sv``, line 413)
     - ``utterances``
     - the next utterance's opening frame arriving while the last word waits, so that the
       frame starts as the walk ends. ``long`` queues frames behind a mark pass over 511
       records.
     - not caught. A frame starts only after ``mark_done`` or ``walk_done``, with the
       traceback in ``IDLE``, and ``pass_mode`` is already set through the whole pass.
   * - ``restart_limit`` recomputed every cycle (``vse_expander.sv``, line 320)
     - ``limits``
     - the widest beam and beam 4,000 written in the last frame of an utterance, so the
       next one opens on them with a base of 0, and a saturated limit at beam 4,000
     - not caught. The beam changes only as a frame starts, and the base only at a frame
       end or an opening, so the limit is the same in every cycle in which a restart is
       tested.

The directed tests still check something of their own. A restart limit that wraps past
4,094 instead of saturating fails ``limits`` in utterance 25, and a core that does not
return to the defaults while the ring is in reset fails ``cfg_ring`` at the reset 4 cycles
after the update. We saw both by planting the fault in a scratch copy of the RTL. In the
same way, a ``frame_count`` that ``rst_n`` does not clear fails ``reset_core`` at every
status check after a reset. A frame-end test that keeps an ``INF`` next restart whenever
``B(t) + beam`` reaches 4,095, as the word-end unit did before it was fixed, fails
``limits`` in the first ``saturated_restart`` utterance with word 0 in place of the
no-hypothesis word. We ran that case on a copy of the RTL from before the fix.

A frame that arrives in the cycle in which the queue's only frame is taken must be written
to the queue's head. With the head's condition on a count of one read as a count of zero
(``vse_frame_ctrl.sv``, line 247), it goes to the second entry instead, and the head takes
that entry's old frame. In a scratch copy of the RTL with that change, ``utterances`` fails
in round 6 of the rounds that bring a frame as a walk ends, with no result of the
two-frame utterance, and a monitor in another scratch copy of the unchanged RTL saw the
opening frame taken in the cycle in which the last frame arrived in rounds 6 and 18 alone
(``runs/queue-pop-1.rst``).
