SRAM enable check counts a read by its use (sram-check-1)
=========================================================

The check of "No SRAM enabled on a cycle without an access" passed on every run because
it could not fail. Its monitor counted an enabled edge as an access whenever WEN or REN
was high, and the wrappers tie REN to ``~we`` on the single-port macros and to 1 on port
B of the score buffers. Every enabled edge was therefore a write or a read. A copy of the
design whose score buffers read on every cycle still passed (table below).

What the check counts
---------------------

``scripts/sram_enable_check.py`` still builds the testbench with a monitor on each of
the 15 macro ports and runs the twelve bench cases. An enabled edge with WEN high is a
write. An enabled edge that reads counts only if the unit takes the data. Every unit
takes it two edges after the enable, from the wrapper's capture register, on the same
gated clock as the macro. So the monitor reads a flag of the unit on that edge:

.. list-table::
   :header-rows: 1

   * - macro port
     - reader
     - the data is taken when, two edges after the read
   * - ``u_score0`` B, ``u_score1`` B
     - lane 0, lane 1
     - ``score_arriving``: the lane loads the byte into ``score0`` to ``score2``
   * - ``u_score0`` A, ``u_score1`` A
     - none (score loader writes)
     - never, so a read there is unused
   * - ``u_model0``, ``u_model1``
     - lane 0, lane 1
     - ``stage0_valid`` in phase 2: the period end takes the class and the first senone
   * - ``u_list0a`` to ``u_list1b``
     - active-list manager
     - ``pending2``, with ``pending_list2`` and ``parity`` naming this list
   * - ``u_tree0``, ``u_tree1``
     - expander
     - ``tag2_valid`` with ``tag2.node[0]`` naming this bank, and ``capped`` low
   * - ``u_bigram``
     - word-end unit
     - ``s3_valid`` and not ``s3_start``, outside an utterance start
   * - ``u_words``
     - word-end unit
     - ``s3_valid``, outside an utterance start
   * - ``u_trace``
     - traceback
     - state ``PASS_DATA``, ``BACK_CHECK`` or ``SEND_LOAD``, outside an utterance start
   * - every port in BIST
     - BIST
     - ``check2`` (``u_words``: with ``lower2``)

An enabled edge with neither a write nor a used read is a miss. A flag set with no read
two edges before is counted too (a stray use), and it must be zero. It shows a flag or an
alignment that is wrong, so the pairing above cannot pass by accident. Reads in flight
across a core reset and at the end of a run are listed and not judged. The monitors are
now instanced in ``tb/checks/vse_sram_check_top.sv`` by hierarchical name, one for each
port, instead of being bound to the macro types.

Seeded fault
------------

A copy of the checkout at 0f95322 had ``.B_MEN (1'b1)`` in
``rtl/vse_sram_2p_512x32.sv``, so port B reads on every edge whether or not a lane wants
a score. The bench passes all twelve runs on it.

.. list-table::
   :header-rows: 1

   * - check on the seeded copy
     - ``u_score0`` B
     - ``u_score1`` B
     - verdict
   * - before (WEN or REN)
     - 791,268 accesses of 793,832 edges, 0 idle
     - 791,268 accesses, 0 idle
     - PASS
   * - after (use)
     - 588,301 used reads, 202,939 unused
     - 580,939 used reads, 210,301 unused
     - FAIL

::

    u_score0  B         793832           0      588301      202939           0           4          24           0
    u_score1  B         793832           0      580939      210301           0           4          24           0
    FIGURE sram_unused_enables 413318
    FAIL 413318 enabled edges without a write or a used read, 0 uses without a read, 0 unknown, 0 runs that failed or were not fully reported

The 413,318 are the 413,240 of the two score buffers and the 78 tree reads below.

Figures on the design
---------------------

RTL at 0f95322, summed over the twelve runs:

.. list-table::
   :header-rows: 1

   * - macro
     - port
     - edges
     - writes
     - used reads
     - unused
   * - ``u_score0``
     - A / B
     - 1,739,877 / 793,832
     - 1,327,860 / 0
     - 0 / 588,301
     - 0 / 0
   * - ``u_score1``
     - A / B
     - 1,739,877 / 793,832
     - 1,327,860 / 0
     - 0 / 580,939
     - 0 / 0
   * - ``u_model0``
     - A
     - 793,832
     - 9,728
     - 197,807
     - 0
   * - ``u_model1``
     - A
     - 793,832
     - 9,728
     - 195,353
     - 0
   * - ``u_list0a``
     - A
     - 793,832
     - 89,094
     - 86,149
     - 0
   * - ``u_list0b``
     - A
     - 793,832
     - 86,989
     - 83,959
     - 0
   * - ``u_list1a``
     - A
     - 793,832
     - 87,948
     - 85,019
     - 0
   * - ``u_list1b``
     - A
     - 793,832
     - 85,811
     - 82,824
     - 0
   * - ``u_tree0``
     - A
     - 793,832
     - 9,728
     - 232,828
     - 35
   * - ``u_tree1``
     - A
     - 793,832
     - 9,728
     - 234,339
     - 43
   * - ``u_bigram``
     - A
     - 852,893
     - 9,728
     - 19,765
     - 0
   * - ``u_words``
     - A
     - 852,893
     - 5,120
     - 31,995
     - 0
   * - ``u_trace``
     - A
     - 852,893
     - 8,875
     - 49,889
     - 0

No stray use, no read cut by a reset and none in flight at the end of a run. For every
port, writes, used reads and unused reads add up to the old check's access count.

The check fails on the design with 78 unused reads, all of them tree reads of the limits
run. In 45 frames of that run the expander reaches its item limit. ``capped`` is set when
a read that would make an item arrives after the 1,024th, and it stops new reads. Up to
two reads are in flight at that moment. They arrive, and the expander drops their data.
A probe in a scratch copy counted 45 overflow pulses and 78 tree reads arriving with
``capped`` high, and with ``capped`` left out of the tree flags the check found no miss.
This was a miss of the requirement (at most two reads a capped frame).

The expander was then mended at dec1756: near the item limit a read waits until the
reads ahead of it have made their items, so at most one read can find the list full. On
the RTL at f2b4b8d (the mend, and the bench with its new directed tests and the
``worst_frame`` case) the check passes, with no unused read on any port::

    u_tree0   A         815157       10240      238168           0           0           0           0           0
    u_tree1   A         815157       10240      240080           0           0           0           0           0
    FIGURE sram_unused_enables 0
    FIGURE sram_stray_uses 0
    PASS every enabled SRAM edge is a write or a read whose data is used, over 12 runs

Netlist
-------

The check still runs on a netlist (``--netlist``, or ``--odb`` as the second line of
``make check-sram``), with ``VSE_NETLIST`` defined. The flags are read by the register
names that the flat synthesis keeps, such as ``\u_search.u_lane0.score_arriving`` and
``\u_search.u_expander.tag2[84]`` (``tag2.node[0]``). On a netlist synthesized from
0f95322 by ``synth/vse.tcl`` (not placed) every port gave the figures above, and the
check failed with the same 78. The same netlist with the name of
``\u_search.u_lane0.score_arriving`` changed stops the Verilator build, and the check
fails. The final database was not run, because there is none on this machine. If the
flow renames one of these nets, the check will fail in the same way until the check top
follows it.

Not checked
-----------

Verilator simulates two states, so the unknown column reads 0 here, as before. A use is
the load into a unit register. Whether the loaded value is needed later (a score byte
held in ``score0`` until the cost sum, for example) is not traced. The 24 reads in flight
at the ends of the seeded runs were not judged.

Commands
--------

::

    python3 scripts/sram_enable_check.py                    copy at 0f95322 with this change: FAIL, 78
    python3 scripts/sram_enable_check.py                    the same, B_MEN tied high: FAIL, 413318
    python3 scripts/sram_enable_check.py                    copy at 0f95322 before this change, B_MEN tied high: PASS
    SYNTH_OUT=... SYNTH_RTL="rtl/*.sv" yosys -c synth/vse.tcl
    python3 scripts/sram_enable_check.py --netlist vse.v    FAIL, 78 (run time 100 s)
    python3 scripts/sram_enable_check.py --odb 6_final.odb  no database: FAIL
    python3 scripts/sram_enable_check.py                    f2b4b8d: PASS, 0
