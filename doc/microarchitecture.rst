Microarchitecture
=================

This page splits the block into its RTL units and fixes the signals between them. The
rules that the units implement together are in :doc:`search`, and everything seen at the
ports is in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - module
     - clock
     - work
   * - ``vse``
     -
     - top level: reset synchronizers, root clock gates, crossings, memory wrappers and
       the units below
   * - ``vse_frame_ctrl``
     - ``clk``
     - frame and utterance sequencing, configuration taken at frame start, the unit
       clock enables, status counters, BIST and model-load permission
   * - ``vse_search``
     - search gate
     - groups the expander, the active-list manager and the two lanes
   * - ``vse_expander``
     - search gate
     - merges the current stream with restart and exit entries in key order, makes every
       tree read, keeps the stack of open parents, and issues items alternately to the
       lanes
   * - ``vse_active_mgr``
     - search gate
     - reads the current lists in stream order, renormalizes and checks the beam, writes
       the next stream alternately to the next lists, and keeps the running best
   * - ``vse_lane``
     - search gate
     - one model read and three score reads an item, the HMM update, the traceback pointer
       rule and the word-end test
   * - ``vse_word_end``
     - word gate
     - slot table, language-model look-up, slot match and allocation, the merge loop, and
       the slot work at frame end
   * - ``vse_traceback``
     - word gate
     - traceback memory, free and mark bitmaps, the mark pass, record allocation, and the
       result walk and sender
   * - ``vse_score_loader``
     - ``am_clk``
     - score stream into both score buffers, frame check, halves, frame-ready toggle
   * - ``vse_model_loader``
     - load gate
     - ``ml_`` packets into the tables and transition-cost registers
   * - ``vse_cfg_ring``
     - ``cfg_clk``
     - ring, shadow registers, update toggle, status capture
   * - ``vse_bist``
     - BIST gate
     - March C- on all 13 macros through their BIST ports
   * - ``vse_sync``
     - receiver
     - two-flop synchronizer
   * - ``vse_reset_sync``
     - own
     - reset synchronizer with the ``test_mode`` bypass
   * - ``vse_clock_gate``
     -
     - ``sg13g2_slgcp_1`` with the test enable on ``test_mode``
   * - ``vse_sram_2p_512x32``, ``vse_sram_1p_512x32``, ``vse_sram_1p_512x64``,
       ``vse_sram_1p_256x32``
     - macro's
     - macro wrappers

Memory wrappers
---------------

Each wrapper is instantiated in ``vse`` under the macro's instance name (``u_score0`` and
so on) and holds the macro as ``u_mem``. It ties ``*_DLY`` high and ``*_BM`` and
``*_BIST_BM`` to all ones, drives ``MEN`` only on a cycle with a read or a write, and
registers ``DOUT`` in the cycle after a read (the capture register). The capture
register is the only load of ``DOUT``, and it is clock-gated by the read of the cycle
before.

.. list-table:: Functional port of a single-port wrapper
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``en``
     - in
     - access this cycle
   * - ``we``
     - in
     - write (with ``en``)
   * - ``addr``
     - in
     - address
   * - ``wdata``
     - in
     - write data
   * - ``rdata``
     - out
     - capture register: the data of a read issued in cycle ``c`` is in ``rdata`` in cycle
       ``c+2`` and stays until the next read

The two-port wrapper has the same signals for port A (write only, ``am_clk``) and port B
(read only, ``clk``). The BIST side of every wrapper takes ``bist_en`` (select the BIST
ports), ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and ``bist_din``, and its
comparisons read the same ``rdata``.

Memory owners
-------------

During a search each memory has one owner. The model loader writes the tables only while
no utterance is open, through an address and data multiplexer in ``vse`` selected by
``load_active``.

.. list-table::
   :header-rows: 1

   * - macro
     - owner in a search
     - loaded by
   * - ``u_score0``, ``u_score1`` port B
     - lane 0, lane 1
     - score loader, port A
   * - ``u_model0``, ``u_model1``
     - lane 0, lane 1
     - model loader (table 0 to both)
   * - ``u_list0a``, ``u_list0b``, ``u_list1a``, ``u_list1b``
     - active-list manager
     -
   * - ``u_tree0``, ``u_tree1``
     - expander
     - model loader
   * - ``u_bigram``, ``u_words``
     - word-end unit
     - model loader
   * - ``u_trace``
     - traceback unit
     -

Lists swap every frame. With the frame parity at 0, ``u_list0a`` and ``u_list1a`` hold the
current stream and ``u_list0b`` and ``u_list1b`` receive the next one.

Frame sequence
--------------

``vse_frame_ctrl`` runs one frame as follows.

1. A frame is handed over by the score loader (half, first and last flags). A frame that
   opens an utterance first pulses ``utt_start`` to the word-end and traceback units and
   clears the utterance's status. A frame outside an utterance is dropped and its half
   freed.
2. The configuration is taken, and ``start`` (with ``first``, ``half``, ``beam``,
   ``base_prev`` and the transition costs) goes to ``vse_search``, while ``frame_start``
   starts the mark pass in ``vse_traceback``.
3. ``done`` from ``vse_search`` gives ``best``, and the score half is freed.
4. When ``mark_done`` is high, ``reclaim`` frees every unmarked traceback record, and
   ``frame_end`` (with ``best``, ``beam`` and the frame number) starts the slot work in
   ``vse_word_end``, which ends with ``frame_end_done``.
5. ``base_prev`` takes ``best`` and the frame counter advances. After a last frame,
   ``walk_start`` starts the result walk, and the utterance closes at ``walk_done``.

The frame's cycle count runs from ``start`` to ``frame_end_done``.

Signals between units
---------------------

Costs are 12 bits, slots 6 bits, pointers 9 bits and words 8 bits. Every pulse is one
``clk`` cycle long. Values that go with a pulse hold until the next pulse.

.. list-table:: Frame control and ``vse_search``
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - to
     - meaning
   * - ``start``
     - search
     - pulse, begin a frame
   * - ``first``
     - search
     - with ``start``: the current stream is empty and the parity returns to 0
   * - ``half``
     - search
     - score-buffer half of the frame
   * - ``beam``
     - search
     - the frame's beam
   * - ``base_prev``
     - search
     - ``B(t-1)``
   * - ``trans_costs[63:0]``
     - search
     - ``self[k]`` in bits ``8k+7:8k``, ``next[k]`` in bits ``8k+39:8k+32``
   * - ``done``
     - control
     - pulse: every item is updated and written and every word end accepted
   * - ``best``
     - control
     - ``B(t)``, valid from ``done``
   * - ``overflow``
     - control
     - pulse: set ``list_overflow``

.. list-table:: ``vse_search`` and ``vse_word_end``
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - to
     - meaning
   * - ``pend_valid[SLOTS-1:0]``, ``pend_cost[SLOTS*12-1:0]``, ``pend_ptr[SLOTS*9-1:0]``
     - search
     - pending restarts, slot ``s`` in bits ``12s+11:12s`` and ``9s+8:9s``; stable during
       a search
   * - ``we_valid``, ``we_slot``, ``we_word``, ``we_cost``, ``we_ptr``
     - word end
     - one word end, in key order of its item
   * - ``we_ready``
     - search
     - the word end is taken in a cycle with both high
   * - ``rec_valid``, ``rec_slot``, ``rec_ptr``
     - word end, traceback
     - one record written to the next stream; at most one a cycle

.. list-table:: ``vse_word_end``, ``vse_traceback`` and frame control
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - to
     - meaning
   * - ``utt_start``
     - both
     - pulse: clear slots and records, slot 0 takes the start mark and a pending restart
       of cost 0 and the null pointer
   * - ``lm_scale``, ``word_penalty``
     - word end
     - the frame's values
   * - ``frame_start``
     - traceback
     - pulse: the roots caught in the last frame start a new mark pass
   * - ``mark_done``
     - control
     - level: the pass has finished
   * - ``reclaim``
     - traceback
     - pulse: free every unmarked record
   * - ``frame_end``, ``best``, ``beam``, ``frame_num``
     - word end
     - pulse: slot work at frame end (step 8.2 and 8.3)
   * - ``alloc_req``, ``alloc_word``, ``alloc_frame``, ``alloc_pred``, ``alloc_cost``
     - traceback
     - request a record, held until ``alloc_ack``
   * - ``alloc_ack``, ``alloc_ok``, ``alloc_ptr``
     - word end
     - pulse: the record written, or none free (``alloc_ok`` low)
   * - ``frame_end_done``
     - control
     - pulse
   * - ``slot_drop``, ``restart_drop``
     - control
     - pulses for the status counters
   * - ``best_valid``, ``best_ptr``
     - traceback
     - the slot with the lowest pending cost, its record pointer
   * - ``walk_start``
     - traceback
     - pulse: walk and send the result words
   * - ``walk_done``
     - control
     - pulse: the last result word has been accepted

Expander stack
--------------

The expander keeps its open parents on a stack of at most 24 levels, with the bottom
level at position 0. The top level, the level below it and the third level are
registers (``top``, ``below`` and ``third``), and the levels under them sit in a saved
array of 22 entries. The one-hot ``depth_select`` that picks the fourth level out of
the array is decoded from ``depth``.

The links of a tree read issued in cycle ``c`` arrive in cycle ``c+2``, and in that cycle
they can close the top level. For example, when the link that fills the top level's next
candidate is 0, the level has no candidate left and is dropped, and the read of that
cycle must come from the level below. The choice of the read and the whole stack update
depend on this decision. To keep it off the end of the cycle, the expander works out the
choice and the update twice, once for a top that stays open and once for a top that
closes, and ``top_closed`` only selects between finished results:

* The tree read, the record queue, ``stack_slot`` and the spill into the saved array take
  the selected choice in the same cycle.
* The stack levels, the depth, the tag of the read in flight and the link routes load
  both results into register pairs. ``closed_q`` holds the decision for one cycle and
  picks one register of each pair.

.. list-table:: Register pairs of the expander
   :header-rows: 1
   :widths: 20 36 44

   * - pair
     - selected value
     - contents
   * - ``top_pair``
     - ``top``
     - top level
   * - ``below_pair``
     - ``below``
     - level below the top
   * - ``third_pair``
     - ``third``
     - third level
   * - ``depth_pair``
     - ``depth``
     - number of open levels, reset to 0
   * - ``tag1_pair``
     - ``tag1``
     - tag of the read issued in the cycle before
   * - ``route_pair``
     - ``sibling_to_*``, ``child_to_*``
     - the level register that each link of the next cycle fills, reset to 0

Element 0 of a pair holds the value for a top that stayed open and element 1 the value
for a top that closed. ``closed_q`` is reset to 0. The level registers and ``tag1_pair``
have no reset, because ``depth`` and the valid bit of each tag tell which contents are
live. The pairs load on every cycle, so synthesis gives them no leaf gate, and they are
clocked through the search group's root gate only.

Clock gating
------------

Root gates sit in ``vse`` near the clock pin, one for each group: the search group
(enabled from ``start`` to ``done``), the word group (from ``utt_start`` or ``start`` to ``frame_end_done``, and through the
walk),
the model loader (while a packet may start or is under way, from ``ml_allow`` and the
loader's busy flag, both registered), and BIST (while it runs). Frame
control, the synchronizers and the wake logic run on the free clock, and so does the
capture register of each wrapper, behind its own leaf gate. Registers with enables get
leaf gates from synthesis.
