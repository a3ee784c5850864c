Design review
=============

Before any design work, the architecture plan was given with the requirements alone to
reviewers who had no part in it. They worked concrete frames, limits, mode changes and
budgets through it, and each finding below is a case that fails under the plan as it
stood. Rows R1 to R13
come from that review. Rows R14 to R19 come from the same kind of review of the later
changes, when the search rules and the microarchitecture were settled. Row R20 was found
when the crossings were listed for the ``signoff`` crossings check.

The last column names the testbench run (``+test=``) or flow run that covers each row.
The last column says whether the test or run has passed, failed, or is still planned. Bench runs refer to the twelve runs of ``tb/vse_tb.sv`` on the RTL, which all pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot had one restart register, read by the lanes in frame t while frame t's word
       ends wrote it. A word end at cost 110 in cycle 200 replaced the restart at 120 from
       frame t-1, which was lost, and the lanes injected 110 one frame early.
     - high
     - Each slot has a pending restart, injected in this frame, and a next restart,
       merged in this frame. The frame end turns next into pending.
     - ``utterances`` (the same word ending in consecutive frames), passes
   * - R2
     - With lanes owning node parities, a frame of 544 even and 480 odd records overflows
       lane 0's 512-entry list, and key order made one lane wait about 900 cycles for the
       other, giving 2,586 cycles. Dropping the worst record was impossible in a stream
       written in key order.
     - high
     - One key-ordered stream, stored alternately in the two lists, each lane working on
       its own list. From 960 records the beam is halved for the rest of the frame, and
       records past 1,024 are refused with a sticky flag. The tree-bank sharing that came
       with this fix was later replaced (R15).
     - ``full_load`` (uneven parity split), ``limits`` (list overflow), both pass
   * - R3
     - A 512-entry traceback ring wraps inside one command. At 4 to 8 restarts a frame, a
       2 s utterance writes 800 records, and the final walk reads overwritten records,
       returns wrong words or loops.
     - high
     - Records come from a free list and are reclaimed by a mark pass from the lists and
       slots. Each record carries its frame number, and the walk stops when the number
       fails to decrease or after 512 steps, with a truncation bit.
     - ``long`` (over 200 frames, records run out), passes
   * - R4
     - One traceback pointer serves three states, so "turn lights on" can come out as "dim
       lights on" when two restarts a few frames apart meet in one HMM.
     - medium
     - One pointer per HMM by a fixed rule. The item takes the entry's pointer only when
       the entry wins state 0 and state 0 is the cheapest, and the reference model makes
       the same approximation.
     - ``utterances`` (two restarts of one copy four frames apart), passes
   * - R5
     - Two new words ending in consecutive cycles both see slot 9 as free, and the second
       overwrites the first's copy without counting a drop.
     - medium
     - The slot match stage's bypass covers an allocation of any slot in the cycle before.
     - ``utterances`` (back-to-back word ends of two new words) and the ``signoff``
       mutants check, bench run passes; the mutants check misses its bar (``signoff/pending``)
   * - R6
     - A reset of one domain alone desynchronizes the toggle crossings. After ``am_rst_n``
       alone, the loader overwrites the half the lanes still read, or the core sees a
       phantom frame. After ``cfg_rst_n`` the core can miss the default restore.
     - high
     - In-reset levels cross into the other domains. A receiver copies the synchronized
       toggle while its sender is in reset, and ``am_tready`` stays low until both sides
       restart with both halves free.
     - ``reset_core``, ``reset_am``, ``reset_cfg`` (each in mid-traffic, with an access in
       the first cycle after release), pass
   * - R7
     - ``*_BIST_EN`` switches the score buffers' port A clock between two asynchronous
       clocks while a frame loads. A runt pulse can corrupt a word, and the search resumes
       on March data.
     - high
     - A BIST request and acknowledge cross into ``am_clk``. The loader finishes or drops
       its frame and holds ``am_tready`` low before ``*_BIST_EN`` rises, and both sides
       clear their frame state.
     - ``bist`` (started while a frame is loading, then a clean utterance), passes
   * - R8
     - In ``bist`` the macros' read arcs start only at the functional clock pins, so reads
       launched by ``*_BIST_CLK`` on another branch are not timed, and ``A_DOUT`` compared
       on ``clk`` is an unsynchronized 32-bit crossing.
     - medium
     - Each ``*_BIST_CLK`` shares its macro's functional clock net, with the unit's gate
       held open. Score buffers are written through port A and read through port B, and
       ``A_DOUT`` is left open.
     - ``signoff`` timing in the ``bist`` mode, planned (needs a routed database); the
       crossings check passes in ``bist`` on the placed netlist
   * - R9
     - In scan shift, a 0 shifted into the second stage of the ``rst_n`` synchronizer
       resets every ``clk`` flop mid-shift, so the chains cannot be flushed.
     - medium
     - In ``test_mode`` each reset comes from its pin through a multiplexer after the
       synchronizer, and no chain ends on a synchronizer's first stage.
     - scan shift simulation through every chain, passes on the placed netlist; final netlist planned
   * - R10
     - Silence frames back to back at the stream rate arrive every 301 cycles, 6.6 times
       as often as worst-case frames, so partial load is at least 41% of full load from
       HMM work alone.
     - high
     - ``partial_load`` starts frames at the mean interval of ``full_load``, so the runs
       differ in work per frame and not in frame rate.
     - the three power figures, an estimate on the placed netlist passes (idle 3.7%, partial 9.2% of full load); final netlist planned
   * - R11
     - With the slow Liberty the gate and leaf levels of the clock tree take 1.35 ns, and
       the derated insertion delay reaches 3.01 ns against the cap of 3.0 ns.
     - medium
     - The trunk runs on Metal4 and Metal5 with a double-width rule and an
       ``sg13g2_buf_16`` about every millimetre, for about 2.6 ns derated.
     - insertion and skew script after clock tree synthesis, fails on a stock tree (6.1 ns, 0.85 ns); the block's own tree is being built
   * - R12
     - The hub left between the spine and the score column was 0.12 mm², too small for the
       slot table's 0.12 to 0.15 mm² of flops, and the overflow would block the only
       north-south passage. The cell area was also underestimated.
     - medium
     - The word index moves to the east end of the lane 1 channel, the slot table gets a
       fence in the hub, and the outline is sized from the first synthesis.
     - floorplan check in CI, passes
   * - R13
     - The turned score buffers' Metal4 supply stripes run parallel to the Metal5 straps,
       so no via forms and their supplies do not reach the grid. The word index, turned by
       the fix of R12, has the same fault.
     - medium
     - TopMetal1 straps over every turned macro, joined to its Metal4 stripes by stacked
       vias.
     - CI's unconnected-supply check, passes
   * - R14
     - Entries were written to the next stream without being scored, so every word start
       skipped one frame of scores. A word that ended in frame t first took scores in
       frame t+2.
     - high
     - Entries are made as the current stream is read and scored in the same frame. The
       restart of a word that ended in frame t is scored with frame t+1's scores
       (:doc:`search`, step 2).
     - ``utterances`` (words against the reference model), passes
   * - R15
     - The expander had one cycle in each three-cycle round of the tree banks and learned
       a child's next sibling only from that child's read, so it entered one child every
       three cycles. A worst-case frame with more than about 800 entries and rejected
       candidates cannot finish in 2,499 cycles.
     - high
     - The expander makes every tree read, one a cycle, and walks sibling chains with the
       tree record's two extra links (the sibling after next and the second child).
     - ``full_load`` (frame time at the score port: 1,995 cycles on its own frames in run
       frame-time-1), passes. Frames with many rejected candidates are under R31.
   * - R16
     - The traceback mark pass was not in the frame budget. With 511 live records it adds
       at least 511 reads after the search, and a worst-case frame of the plan's 2,000
       cycles runs past 2,499.
     - high
     - The pass runs during the next frame's search, its result is applied at that
       frame's end, and the frame end waits for it.
     - ``full_load`` (frame cycles) and ``long`` (a full traceback memory), both pass
   * - R17
     - While the receiver held ``word_ready`` low, the next utterance could open and free
       traceback records that the result walk still needed for the words not yet sent, so
       those words came out wrong.
     - high
     - The next utterance opens only after every result word of the last one has been
       accepted. The opening frame waits in the score buffer and back-pressures the stream.
     - ``utterances`` (``word_ready`` held low while the next utterance's frames arrive),
       passes
   * - R18
     - At the start of an ``am_rst_n`` reset, the loader's frame-ready toggle flop falls
       from 1 to 0, and the core could see that edge before the in-reset level and search
       a half that holds no frame. A ``rst_n`` reset does the same to the status answer
       toggle into ``cfg_clk``.
     - high
     - Each synchronized toggle lags its sender's in-reset level by one receiver cycle,
       and ``clk``'s in-reset level also crosses into ``cfg_clk``.
     - ``reset_am``, ``reset_core`` pass; the crossings check passes on the placed
       netlist, final netlist planned
   * - R19
     - After a reset in mid-frame, the rest of the interrupted frame, up to its
       ``am_tlast``, was counted as a new frame and searched with its ``am_tuser`` flags.
     - medium
     - A frame is good only when ``am_tlast`` is on its 256th beat. Any other frame is
       discarded up to its ``am_tlast`` and counted in ``frames_bad``.
     - ``reset_am``, ``reset_core``, pass
   * - R20
     - Two updates on consecutive ``cfg_clk`` edges, the first taking ``bist_run`` from 0
       to 1. ``shadow_bist_start`` is then high for one 40 ns period, while the core takes
       it on the fourth ``clk`` edge after the update toggle reaches its synchronizer. With
       the 8.5 ns bound on the crossing's delay that is up to 42.5 ns after the update
       edge, and 51 ns with a metastable first stage. The core can read the 0 of the
       second update, and the BIST never starts. An update held over a core reset (R29)
       meets the same case without consecutive edges. It is sent on the edge at which the
       ring sees the core leave reset, which the chip cannot see, and a second update
       given while it is held replaces its shadow values, the BIST start flag included.
     - low
     - None in the RTL. The interface forbids updates on consecutive edges, and any
       update after a held BIST request until shortly after the release of ``rst_n``.
       Turning the BIST start into a toggle of its own would remove both rules.
     - the crossings check (structure only) passes on the placed netlist; no bench run
       gives consecutive updates or two updates over one core reset
   * - R21
     - The model loader's root gate was enabled by ``ml_allow & ml_tvalid``. The gate sits
       at the clock root, 2.8 ns ahead of the registers, while ``ml_tvalid``'s budget
       counts from their mean arrival, so the enable missed setup by 0.86 ns after the
       tree, whatever the placement.
     - medium
     - The gate is enabled by ``ml_allow | load_busy``, both registered. The loader is
       clocked while a load may start.
     - ``runs/cts-2.rst`` (the miss), ``model_load`` and ``utterances`` pass; slack after
       the tree in the later runs
   * - R22
     - The spine of four SRAMs blocks Metal1 to Metal4 over 1,590 µm, and the slot-table
       fence's edges were packed. Global routing did not converge.
     - high
     - 150 µm between the spine's columns with a soft blockage, a placement density of
       0.50 and a slot fence filled to 40%.
     - ``runs/cts-2.rst``, ``runs/grt-2.rst``; global routing in the later runs
   * - R23
     - The expander's stack update ran about 40 cells from the tree banks' capture
       registers, which are clocked with their macros 0.4 ns after the expander, into the
       stack registers and into leaf-gate enables that see their clock 0.9 ns early. It
       missed by up to 0.84 ns after the tree.
     - high
     - The stack update is computed for both outcomes of the level-close decision into
       register pairs without enables, selected by the registered decision, and
       ``depth_select`` is decoded from ``depth``.
     - ``runs/grt-4.rst`` (the miss); the bench passes with unchanged figures, and a Yosys
       induction proof shows the expander's outputs equal to the earlier design's from
       reset, for stacks within 24 levels and one reset; setup and hold met after the
       tree on it (``runs/cts-5.rst``)
   * - R24
     - The spine's two macro rows abutted, 0.18 µm apart. The SRAMs' wells and Metal4
       shapes at their edges then break the kit's NW.b1 (1.8 µm of PWell between wells
       on different nets) and M4.b rules, 3,508 errors along the seam.
     - high
     - The rows stand 5.04 µm apart (``VSE_SPINE_ROW_GAP``), taken from the lane
       channels, and the floorplan check holds every pair of macros at least 1.8 µm
       apart.
     - ``runs/signoff-2.rst`` (the DRC errors on the route-1 GDS); the floorplan check in
       CI, seen to fail on the route-1 database; DRC on the next GDS
   * - R25
     - The slot-table fence's south edge stands about 11 µm above ``u_model1``'s halo,
       and the fence's nets to the south-west pocket, the clock root and ``u_score1``
       pass between them and round the macro's north-west corner. Global routing
       overflowed there in every run since grt-7, and detailed routing kept 843 shorts
       there after nine rounds.
     - high
     - Fixed: the fence's south edge stands 60 µm above the macro's halo
       (``VSE_SLOT_FENCE_LIFT``). Global routing then left no overflowed edge (grt-12, 89
       edges in grt-11). The pocket's density was not changed.
     - ``runs/grt-7.rst`` to ``runs/grt-12.rst``, ``runs/route-2.rst``; detailed routing
       of the next pass
   * - R26
     - Nets between the lanes that pass the spine's west end, such as one from a
       slew-repair buffer at (1236, 643) to a repeater at (1274, 1353), hug ``u_tree1``'s
       south-west corner (975.8, 728.3). With the antenna diodes placed, route-4 kept
       265 violations within 25 µm of that corner after round 5, and route-6 kept 547 of
       668 within 40 µm of it and 58 at ``u_tree0``'s north-west corner. The antenna
       repair on the global routes routes the nets it changes again incrementally, and
       those routes gathered at the corners.
     - medium
     - Fixed in the route stage: after each antenna repair the whole block is routed
       globally again (``VSE_DRT_ANTENNA_CYCLES``). Route-7 was then clean after eight
       rounds in 80 minutes, as route-3 with no repair (seven rounds), where route-6 took
       28 rounds and 4 h 23 min. On the RTL of ``f2be0d3`` the strip between the
       slot-table fence and ``u_tree1``'s halo overflowed again (signoff-15: 381 edges,
       an ECO route stalled at the corner), and the fence now stops 80 µm short of the
       macro's column (``VSE_SLOT_FENCE_EAST_GAP``).
     - ``runs/route-4.rst``, ``runs/route-6.rst``, ``runs/route-7.rst``;
       ``runs/signoff-15.rst``; ``runs/grt-18.rst`` (no overflowed edge at global
       route) and ``runs/signoff-16.rst`` (detailed route clean after 14 iterations, the
       ECO and finishing routes converged)
   * - R27
     - The flow timed every corner with the kit's one nominal layer RC (2 ohm a cut),
       while the signoff command extracts the slow corner at 1.12 times nominal
       capacitance and gives each cut 20 ohm. Nets over 20 fF came out 11 to 27% heavier
       in the slow extraction than in the global-route estimate; route-7's extraction read
       setup -1.20 ns and 2,205 slew misses where grt-12's estimate had read -0.25 ns and
       72, so the ECO had most of the block's repair to do.
     - high
     - Fixed from the floorplan on: ``flow/layer_rc.tcl`` scales the kit's RC for each
       corner from a net-by-net fit to the extraction (:doc:`correlation`). grt-13 then
       ended at -0.23 ns and 11 slew misses on the harder estimate, and the extraction of
       route-8, routed from it, read -0.381 ns and 104 slew misses before any ECO
       (route-7: -1.200 ns and 2,205).
     - ``doc/correlation.rst``, ``runs/grt-13.rst``, ``runs/eco-5.rst``
   * - R28
     - The clock tree's balance took its arrivals from the placement estimate, which put
       the latest sink at 2.665 ns where grt-13's global routes put it at 3.142 ns with
       0.618 ns of spread: branches that looked early got delay cells (0.38 and 0.36 ns on
       the loader's branch) and came out latest. The final database of signoff-3 read
       3.222 ns and 0.744 ns against the caps of 3.0 and 0.6 ns.
     - medium
     - Open. A trial that balanced on global-route estimates (cts-7, grt-14) did not
       help (3.152 ns, 0.693 ns on the global routes): the balance's last figure comes
       before its last delay cells, and it takes no overshoot back
       (``runs/cts-7.rst``).
     - ``runs/grt-13.rst``, ``runs/cts-7.rst``
   * - R29
     - Ring requests were lost after a reset of either side. A capture on the third or
       fourth ``cfg_clk`` edge after ``cfg_rst_n`` read back the ring's reset word 0x4190,
       a capture in the first 200 ns or so after ``rst_n`` read back the configuration
       word still in the ring, and an update on the first or second edge after ``rst_n``
       was dropped, so the utterance ran on the defaults. The ring's copy of the core's
       in-reset level resets to 1 and follows the core's 16-cycle hold-off two edges
       late, and both ends dropped the requests that they saw in that window.
     - high
     - The ring holds an update or a capture while it sees the core in reset and sends
       it once it sees the core out of reset. A capture that the core has not answered
       when its reset comes, and an update sent in the three edges before the ring sees
       that reset, are sent again after it (:doc:`interface`, Configuration ring).
     - directed tests in ``reset_cfg`` and ``reset_core``, pass
   * - R30
     - Two buffer halves freed one core cycle apart were lost. With ``word_ready`` low, two
       ignored frames queued behind an utterance were popped on consecutive ``clk``
       cycles, and the half-free toggle changed twice within one ``am_clk`` period. The
       score loader's synchronizer saw neither change, both halves stayed full and
       ``am_tready`` never rose again (in about one round in seven).
     - high
     - No frame is popped in the cycle after a toggle, so the half-free toggle changes at
       most once every two ``clk`` cycles (17 ns against the 10 ns ``am_clk`` period).
     - a directed test in ``utterances``, passes
   * - R31
     - A frame in which many slots restart and most children of the root fail the
       look-ahead. The expander reads the tree record of each candidate child to test its
       look-ahead, one read a cycle, and every restarting slot tests every child of the
       root, so the rejected reads go far beyond the 512 that the lanes' issue cycles
       leave free (:doc:`specification`, Frame timing). With 256 root children, 23 of them
       within the beam, and every slot restarting, a frame of 552 items took 6,218 cycles.
     - high
     - Two fields of a tree node (:doc:`search`, Tables) end a sibling chain early. The
       ordered flag closes the level at a flagged candidate that fails, and the sibling
       bound (bits 63:58) closes it at any candidate whose later siblings all fail. The
       case generator fills both. Neither helps when failing candidates come before a
       passing sibling, so no bound on the frame time holds for every tree. Reading two
       candidates a cycle, one from each tree bank, was worked out against the RTL and
       gains at most one cycle a chain, because a read's links come back two cycles after
       it is issued (:doc:`specification`, Frame timing). The target stays missed and is
       listed in ``signoff/pending``.
     - ``full_load`` look-ahead cases, frame time at the score port in run frame-time-1:
       ``worst_frame`` 907, ``root_children`` 907 and ``chain_frame`` 2,427 cycles pass;
       ``late_children`` 6,232 cycles fails the frame-time goal
   * - R32
     - A next restart whose cost saturated at ``INF`` passed the frame-end test whenever
       ``B(t) + beam`` reached 4,095 with a beam below 4,095, became a pending restart and
       could be sent as a result, where the search rules drop it (step 8.2).
     - medium
     - The word-end unit passes an ``INF`` cost only at the widest beam, and the record
       keeps ``INF``.
     - ``limits`` (the ``saturated_restart`` case at beam 4,000 and at 4,095), passes
   * - R33
     - When a frame reached 1,024 items, the up to two tree reads already in flight behind
       the read that found the list full returned data that the expander dropped, so the
       tree banks were enabled without a used access (78 reads over 45 frames of
       ``limits``).
     - low
     - Near the limit a read waits until the reads ahead of it have made their items, so
       at most one read can find the list full.
     - ``scripts/sram_enable_check.py`` (a read counts only when its data is taken),
       passes
   * - R34
     - The full global routes before detailed routing treated the clock nets like the
       signal nets: where Metal4 and Metal5 were crowded, south of the spine and at the
       slot-table fence's east edge, they ripped the clock trunks up and took them round.
       On signoff-13's one-cycle route the ``u_gate_search`` trunk
       ``clkbuf_node_3176_net`` had 6,363 µm of guides and 4,736 µm of wire against
       1,394 µm from its driver to its two loads, by way of the core's east edge, and
       ``u_score0``'s clock came 0.7 ns late: setup -0.717 ns and hold -0.684 ns (505
       endpoints) on the route's extraction.
     - high
     - Fixed in the route stage (``flow/drt_antennas.tcl``): after the last full route the
       clock nets are routed again on their own, which gives them the guides of an empty
       grid and leaves the signal nets' guides as they were. On signoff-14 the longest
       clock net's guides fell from 6,362 to 1,764 µm, its routed wire to 1,630 µm, and
       two clock nets instead of five are longer than 1.5 times their driver-to-load sum
       by over 200 µm. The route's extraction read setup -0.576 ns (49 endpoints) and
       hold -0.140 ns (262 endpoints at the fast corner).
     - ``runs/signoff-13.rst``, ``runs/signoff-14.rst``
   * - R35
     - The two tree banks' pins face opposite sides of the tree column (``u_tree0``
       north, ``u_tree1`` south), and the expander's selection and clock-gate enable
       logic serves both, so a path from ``tree0_rdata`` to the enable of the leaf gate
       ``_76134_`` and its copies crosses the column north-south three times. The macros
       block Metal2 and Metal4, so each crossing goes round the column's east end:
       0.230 and 0.368 ns of the path lie in two such wires on signoff-16's extraction.
     - high
     - Fixed on the routed database by a logic patch (``flow/eco_patch.tcl``,
       ``flow/eco_patch_16.tcl``): both inputs of the merging nand come from south of
       the column, so a copy of it and of the next nand stands there and drives the five
       south gates, with no crossing left on their path; setup +0.053 ns on the
       extraction (signoff-16: -0.107 ns). Buffers on the two wires and a route again
       with TopMetal1 allowed had made it worse. The floorplan itself is unchanged: a new
       pass from placement with the banks' pins on one side of the column would need no
       patch.
     - ``runs/signoff-16.rst``, ``runs/signoff-17.rst``

Budgets that the review recomputed and found to close: the SRAM read path (port B of the
score buffers at 6.69 ns leaves about 1.2 ns), the slot merge loop (about 4.5 ns at 40
slots), the macro fit and channel heights, the pins per edge (69 north, 39 west, 25 south,
1 east), the ``word_`` output path, and the conversion of the IR limit to 1.6% at full-load
power. SRAM hold at the fast corner needs about one delay cell per driven pin, which is
budgeted. The frame budget is derived again for the settled design in
:doc:`specification`.
