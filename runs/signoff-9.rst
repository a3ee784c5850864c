The finishing round's drive buffer at the far loads (finish-2, signoff-9)
========================================================================

One change to the finishing round (``d022891``): on a net with a slew miss, the loads
that lie more than ``VSE_ECO_DRIVE_REACH`` (300 um, ``flow/eco_finish.mk``) from the
driver take the drive buffer, which stands beside the nearest of them; the loads within
reach stay on the driver. Before, the buffer stood beside the driver and took every load.
The ECO stage and everything before it are unchanged, so the round ran again on eco-10's
result in the build folder of signoff-8 (``make views``, 8 threads; the stage hashes
reran the finishing round, the final stage and the views only).

Why this placement
------------------

signoff-8's one slew miss sat on ``net16534``: the finishing round's buffer beside
eco-10's drive buffer at (762, 648) um drove a scan input beside it and two repair buffers
at (1,544, 603) and (1,545, 1,136) um, on either side of the central SRAM pair. Routed, the
net carried 0.48 pF and the far input read 1.175 ns against 1 ns. finishtest-2 had put the
buffer at the centre of the two far loads; the legalizer moved it into the channel east of
the SRAM pair, and its new input wire ran about 1,000 um beside the clock trunk net
``clkbuf_node_230`` (337 fF on the extraction against 273 fF, the same wires on the trunk
net before and after, read here with an odb wire comparison of the two databases), so
hold broke by 0.051 ns. Beside the nearest far load, the driver's wire ends at a point
that the old net already reached, and the buffer's own wire runs on from there to the
second far load, so the two new nets have the old net's two legs as their shortest
courses and none has to run to a new spot in the channel. Where the router put them was
not read; the extraction's figures below are the check.

finishtest-3 and finish-2
-------------------------

finishtest-3 ran the round with this change in a build folder of its own on a copy of
eco-10's result; finish-2 ran it in the flow's build folder at ``d022891``. Both gave the
same lines::

    before (extracted): setup WNS -0.018 ns TNS -0.1 ns, hold WNS 0.008 ns TNS 0.00 ns; slew 1, capacitance 0 misses
    ECO finish: net net16534, 2 of 3 loads beyond 300 um of the driver, buffered beside the nearest of them, 829 um away, at (1543.8, 603.1)
    ECO finish: 1 drive buffers (sg13g2_buf_8) on nets with a slew or capacitance miss
    sized (extracted; ...): setup WNS 0.090 ns TNS 0.0 ns, hold WNS 0.008 ns TNS 0.00 ns; slew 0, capacitance 0 misses
    ECO finish: 1 cells added, 5 resized, 0 moved; 12 nets to route again

and the signoff command on the result (finish-check; finishtest-3 also ran ``electrical``)::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row vse:electrical: remove the row
    PASS  parasitics   3 of 3 items passed
    PASS  slack        60 of 60 items passed
    figures: period_ns=8.5 setup_slack_ns=0.089248 hold_slack_ns=0.006654

The stage's gate (``scripts/eco_gate.py`` against eco-parasitics-1) passed: setup -1.0756
to +0.0892 ns, hold -0.1604 to +0.0067 ns, no open net, no antenna violation. The pending
row of the slew class was then removed.

signoff-9
---------

``signoff run signoff/vse.toml --record -j 8`` at ``0c65b54`` (views of finish-2
committed), 1,267 s::

    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  antenna, routing, parasitics, lvs (13), drc (3), ir (2), gatesim (24), equiv (6), rtl (6) ...
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN vse (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

.. list-table:: Before and after, by class
   :header-rows: 1

   * - class
     - signoff-8 (finish-1)
     - signoff-9 (finish-2)
   * - setup, slow corner
     - +0.089 ns (``norm_class[0]`` to ``u_expander.head[12]``)
     - +0.089 ns (the same path)
   * - hold, fast corner
     - +0.0079 ns
     - +0.0067 ns (``u_frame_ctrl.state[3]`` to ``best_ptr[6]``'s scan input)
   * - slew, capacitance
     - 1 slew miss (``wire16536/A`` 1.175 ns)
     - none
   * - antenna nets
     - 0
     - 0
   * - IR drop
     - 0.812%
     - 0.812% (VDD 9.74 mV, VSS 9.57 mV)
   * - mutants
     - 24 of 30 (bar 26)
     - 24 of 30 (bar 26)
   * - cell area, power
     - 1,296,160 um2, 61.66 mW
     - 1.2962e6 um2, 61.657 mW

Hold is 1.2 ps thinner than on finish-1; no hold margin is held back at this stage.

The project's checks
--------------------

On finish-2's final database with signoff-9's extraction (``make -k check-reset check-sram
check-scan check-gating check-clock check-power check-bist check-views check-utilization
ir-map``): reset, SRAM enables, scan shift, gating share (99.1%), power (idle 7.8%,
partial load 10.6%; full load 35.175 mW at the slow corner), BIST (13 of 13, a stuck bit
fails its macro alone) and utilization (53.5%, 61.6% placed) pass. ``check-clock`` fails
with the figures of signoff-8 (3.122 ns, 0.739 ns), and ``check-views`` fails at the slow
corner as before (``am_tvalid`` checks 33.8 to 33.9 ps, ``am_tready`` clock-to-output
125.4 ps). ``scripts/gating_slack.tcl`` lists the same 4 gates under 0.2 ns (worst
+0.126 ns, ``u_gate_word.u_cell``).

The clock's tails
-----------------

A standalone OpenSTA run on the final database with signoff-9's slow SPEF (the platform's
Liberty, the func SDC, propagated clocks; a script in a scratch folder, not committed)
read the late arrival of clk at every register and macro clock pin, and at the input of
every clock cell, and summed the sinks below each delay cell of the tree:

.. list-table::
   :header-rows: 1

   * - late arrival
     - sinks (of 10,107)
   * - over 3.0 ns (the insertion cap)
     - 177
   * - over 2.9 ns
     - 809
   * - under 2.52 ns (3.122 less the 0.6 ns spread cap)
     - 154
   * - 2.405 to 3.144 ns
     - all

So the two caps are missed by tails of under 2% of the sinks each. The late tail lies
below ``clkbuf_node_232`` on the free head's tree: behind ``clock_delay_3454``
(``sg13g2_buf_2``, 0.258 ns with 0.314 ns at its input) are 74 sinks, all over 3.0 ns;
that branch also sits below the free head's own ``clock_delay_3453``
(``sg13g2_dlygate4sd2_1``, 0.363 ns), so the latest path carries 0.885 ns of delay cells.
The early tail is the ``u_gate_load`` tree (128 sinks from 2.405 ns behind
``clock_delay_4118``, ``4119`` and ``4364``). On the placement estimate, which the balance
uses, the same tree read 2.000 to 2.388 ns. The delay cells that would have to change are
``sg13g2_buf_2`` and ``sg13g2_dlygate4sd3_1`` as well as the two ``dlygate4sd1/2`` sizes
that share one footprint, so a swap of masters on the routed database alone cannot close
both tails; the balance has to see delays nearer the extraction's before the route. Not
tried in this pass.
