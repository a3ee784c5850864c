Two ECO rounds on route-8
=========================

``make final`` on the flow of ``a23bb8b`` (8 threads, started at ``dbe8499``): the ECO stage's two rounds on route-8's routed
database, each on the signoff command's extraction of its input
(``build/signoff/eco-parasitics-N``), then the final stage. Round 1 (``5_4_eco_1.rpt``)::

    before (extracted): setup WNS -0.381 ns TNS -1.7 ns, hold WNS -0.167 ns TNS -0.20 ns; slew 104, capacitance 2 misses
    pass 1 repaired (extracted; its new nets at the wire-load model): setup WNS 0.054 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.00 ns; slew 35, capacitance 2 misses
    ECO: 245 antenna nets on the routed wires before the repair
    ECO pass 1: 702 cells added, 93 resized, 0 moved; 989 nets to route again
    pass 1 repaired (estimated from the global routes): setup WNS 0.208 ns TNS 0.0 ns, hold WNS -0.678 ns TNS -60.34 ns; slew 82, capacitance 0 misses
    ECO pass 2: 0 cells added, 0 resized, 0 moved; 0 nets to route again

Round 2 (``5_4_eco_2.rpt``), on round 1's result::

    before (extracted): setup WNS -1.266 ns TNS -95.5 ns, hold WNS 0.037 ns TNS 0.00 ns; slew 152, capacitance 3 misses
    pass 1 repaired (extracted; its new nets at the wire-load model): setup WNS 0.031 ns TNS 0.0 ns, hold WNS 0.050 ns TNS 0.00 ns; slew 30, capacitance 3 misses
    ECO: 39 antenna nets on the routed wires before the repair
    ECO pass 1: 218 cells added, 39 resized, 0 moved; 247 nets to route again
    pass 1 repaired (estimated from the global routes): setup WNS 0.402 ns TNS 0.0 ns, hold WNS -0.678 ns TNS -68.56 ns; slew 23, capacitance 0 misses
    ECO pass 2: 0 cells added, 0 resized, 0 moved; 0 nets to route again

Routes: round 1 rerouted 989 nets clean after 7 rounds (1,527 s), 36 antenna nets left;
round 2 rerouted 247 nets clean after 6 rounds (1,860 s), 15 antenna nets left.

What the figures show:

- The layer RC of each corner worked where it counts: the extraction of route-8 read
  setup -0.381 ns and 104 slew misses before any ECO, against -1.200 ns and 2,205 on
  route-7 (eco-3's input).
- Round 1 made setup worse (-0.381 to -1.266 ns on the next extraction). Its repair
  found 124 fanout violations besides 141 slew and 7 capacitance violations, and put 246
  buffers into 221 nets: the route stage's antenna diodes count as fanout for the
  resizer (the kit's limit is 8), though the signoff command counts them as capacitance
  only. The worst path after round 1 runs through two of those buffers
  (``fanout23134``, ``sg13g2_buf_2`` on 346 fF, and ``fanout22939`` on 236 fF), whose
  nets the repair timed at the wire-load model.
- Pass 2's global-route estimate (+0.208 ns) was far from the next extraction (-1.266
  ns), for the nets that pass 1 made; why the incremental global routes give those nets
  so little is not known. Its hold figure (-0.68 ns) did not show in the extraction either
  (+0.037 ns). Pass 2 changed nothing in either round.

Next for the stage: keep the resizer from counting diodes as fanout in the ECO (the
grt stage repairs fanout before any diode stands), and time the nets that the ECO makes
on something nearer their routes than a wire-load model.
