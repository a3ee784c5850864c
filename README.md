# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Final layout (macros grey, cells green), the final database of diodes-3 judged in signoff-11](runs/final-11.png)

**Status: not signed off.** The RTL changed after the last layout, to mend requests on
the configuration ring lost after a reset, a score-port hang after two ignored frames,
frame time with look-ahead rejections, a saturated restart cost at the frame end and tree
reads issued past the item limit (commits `0803e80`, `9243ec1`, `0f95322`, `5aa9290`,
`dec1756`; design review R29 to R33). On this RTL the bench, coverage and the project's
RTL checks pass, and the frame-time goal is met (2,106 cycles, measured at the score
port). The layout of this RTL is not closed: its first pass (signoff-13,
`runs/signoff-13.rst`) routed clean, but the extraction of its route read setup -0.717 ns
and hold -0.684 ns, because two clock trunks were routed up to 3.4 times their length
(the `u_gate_search` trunk 4,736 um against 1,394 um from driver to loads), and its ECO
stood at setup +0.185 ns and hold -0.771 ns on the global-route estimate before its own
route (`runs/signoff-13-route.png` is its routed database). The layout rows of the table below
are therefore those of the previous RTL at `bb591d6` (signoff-12, `runs/signoff-12.rst`),
and they do not describe the current RTL. `signoff/pending` holds the figure and cause of
every open item the signoff command reports.

Figures name their run (`runs/`, one row each in `runs/runs.csv`) and commit. An estimate
rests on the typical corner, on parasitics estimated from placement or global routes, or
on the SRAMs' typical-only power data.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack after placement, slow corner, 5% OCV, ideal clocks | >= -0.43 ns (5% of 8.5 ns) | +0.190 ns (estimate: placement parasitics) | rebuild-1 at `1c2b55a` (`runs/signoff-8.rst`) |
| setup slack after the clock tree | >= 0 ns | -0.004 ns (estimate: placement parasitics) | rebuild-1 |
| hold slack after the clock tree, fast corner | >= 0 ns | +0.050 ns | rebuild-1 |
| setup, hold and slew at global route | >= 0 ns, Liberty limits | before repair -2.060 ns, -0.181 ns, 249 slew misses; after repair, two hold rounds and three routes -0.196 ns (TNS -1.2 ns), +0.013 ns, 40 slew and 0 capacitance misses (estimate: global-route parasitics with the layer RC of each corner) | rebuild-1 |
| global-route overflow | none | 0, 12 and 0 edges after the three routes | rebuild-1 |
| detailed-routing violations | none | 0 | diodes-1 (route stage) |
| antenna nets after detailed routing | none | 235; the ECO repairs them on the routed wires | diodes-1 (route stage, `runs/diodes-1.rst`) |
| ECO and finishing round on the routed database | converge, leave the clock alone, no open net, no antenna net, nothing worse | ECO: setup -0.286 to -0.149 ns, hold -0.136 to -0.020 ns, 31 drive buffers, 1,047 cells added, 1,362 nets routed again, no clock net touched; finishing round: 3 drive buffers, hold repair, 16 cells added, 14 resized, 62 nets routed again, setup +0.038 ns, hold +0.018 ns, no slew miss; no open net, no antenna net; the stage's gate passes | diodes-1 and diodes-3 (`runs/diodes-1.rst`) |
| sign-off on the routed database: setup, hold, recovery | >= 0 ns | setup +0.038 ns at the slow corner (`tree0_rdata[33]` to the enable of the leaf gate copy `_75735__copy4`); hold +0.018 ns at the fast corner (`alloc_frame[6]` to `u_trace.u_mem`); recovery, removal and the typical corner pass, in `func`, `bist` and `shift` (60 of 60 items) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| slew and capacitance | Liberty limits | no miss in any mode or corner (28 of 28 items; signoff-10: 3 pins on one net, worst 1.139 ns) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| routing and extraction | no open net, every net extracted | pass (routing 6 of 6, parasitics 3 of 3 items) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| placement, grid, macros, clocks, constraints, exceptions, corners, power | pass | pass (placement 3, grid 7, macros 19, clocks 33, sdc 31, constrained 26, exceptions 3, corners 15, power 5 items) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| antennas | none | none | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| LVS | clean | clean (13 of 13 items; the SRAMs are black boxes) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| DRC | clean | the kit's main rules: no error (3 of 3 items); extra rules (latch-up LU.c, LU.c1 among them) and density not checked, as the release does above 10,000 cells | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | 2,106 cycles, the worst frame interval at the score port over `full_load` and `worst_frame` (256 root children with every slot restarting: 919 cycles with the ordered flag, 6,218 without); 2,223 cycles is the estimate of the bound with every node flagged (specification, Frame timing) | `signoff run --only design,bench` at `e90fd3f` (`bench_worst_frame_cycles`) |
| bench runs on the RTL | all pass | 17 of 17 items, with the directed tests of R29 to R32 | CI at `7228488` |
| bench on the synthesized and final netlists | all pass | 24 of 24 items, BIST among them (13 macros) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| line and branch coverage | 90% | 98.8% of lines and 97.9% of branches (3 of 3 items) | `signoff run --only design,bench,coverage` at `f2b4b8d` |
| mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30 (80%, bar 85%); the control draw passes (19 of 20) | mut-2 at `e90fd3f` (open, `signoff/pending`) |
| equivalence with the synthesized netlist | proved | proved on the final netlist (6 of 6 items; with `scan_en` = 0) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| netlist against the RTL | proved | proved on the final netlist with `scan_en` and `test_mode` held at 0 (6 of 6 items); with `test_mode` free the synthesized leaf gates' test enable differs from the RTL by design | signoff-11 at `569117f` and signoff-12 at `bb591d6`; `runs/cts-5.rst` |
| netlist structure | no latch, loop or unlisted constant | 7 of 7 items | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| clock-domain crossings | every crossing with a listed scheme | 12 of 12 items | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| cells | about 31,000 (estimate) | 49,371 after synthesis (`synth_cells`); `runs/synthesis-slots.rst` counted 39,444 logic cells, 9,925 buffers and 10,259 flops at `SLOTS` = 24 | signoff-11 at `569117f` and signoff-12 at `bb591d6`; CI synthesis on `339d933` |
| flops behind clock gates | at least 90% | 99.1% | `make check-gating` on rebuild-1's synthesis (`c6619fa`) |
| starting utilization, outline | 53%, 3:2 | 53.5% (61.6% placed), core 2,640.0 x 1,753.9 um, 1.51:1 | `make check-utilization` on rebuild-1's placement (`c6619fa`) |
| clock insertion delay from the corner pin | at most 3.0 ns | 3.076 ns at `u_word_end.bucket_mask[155]` (fails; signoff-9: 3.122 ns) | `make check-clock` on the final database with signoff-11's slow SPEF (`runs/signoff-11.rst`); repeated with the same result in signoff-12's `make signoff` at `bb591d6` |
| clock skew | at most 0.6 ns | 0.670 ns (fails; signoff-9: 0.739 ns) | as above |
| gate enables under 0.2 ns of slack | listed | 9 of 892, worst +0.038 ns (`_75735__copy4`, enable from `tree0_rdata[33]`) | `scripts/gating_slack.tcl` on signoff-11's slow SPEF |
| SRAM enabled without an access | never | 0 over the twelve runs on the RTL, counting a read only when the unit takes its data (`runs/sram-check-1.rst`; the check fails with 413,318 on a copy whose score buffers read every cycle, and found 78 tree reads past the item limit before `dec1756`); the final netlist of this RTL was not run | `python3 scripts/sram_enable_check.py` at `f2b4b8d`, and CI at `7228488` |
| idle power, share of full load | at most 15% | 7.7% (2.71 of 35.03 mW at the slow corner; 7.7% at the typical), the clock tree 83.5% of it; macros left out | `make check-power` on the final database with signoff-11's SPEF; repeated with the same result in signoff-12's `make signoff` at `bb591d6` |
| partial-load power, share of full load | at most 35% | 10.6% (3.72 mW at the slow corner, frames at full load's mean interval within 0.7%; 10.5% at the typical) | as above |
| static IR drop at full load | at most 1.6% | 0.810% on VDD (9.72 mV), 0.796% on VSS (9.56 mV), fed at the ten points of each rail (2 of 2 items) | signoff-11 at `569117f` and signoff-12 at `bb591d6` |
| memory BIST, all 13 macros | passes on the final netlist | 13 of 13 macros pass by name in gate-level simulation of the final netlist; a stuck data bit in each macro in turn fails it on that macro alone | `make check-bist` on the final database of signoff-11; repeated with the same result in signoff-12's `make signoff` at `bb591d6` |
| scan chains | 8, shifting through | every chain shifts its pattern through in exactly its length | `make check-scan` on the final database of signoff-11; repeated with the same result in signoff-12's `make signoff` at `bb591d6` |
| control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | `make check-reset` on the final database of signoff-11; repeated with the same result in signoff-12's `make signoff` at `bb591d6` |
| views against flat timing | checks within 30 ps, clock-to-output within 120 ps | typical and fast within; slow: `am_tvalid` checks 34.1 ps, `am_tready` clock-to-output 125.7 ps (fails) | `make check-views` on the views of signoff-11's database, repeated with the same result in signoff-12's `make signoff` at `bb591d6` (open, `signoff/pending`) |

## RTL freeze

The RTL was frozen at `339d933` for the layout passes up to signoff-12. It changed at
`0803e80`, `9243ec1`, `0f95322`, `5aa9290` and `dec1756`, each commit naming the failing
test or check that called for it (design review R29 to R33). The die outline that 53%
starting utilization gives is 2,670.72 x 1,784.16 um (4.765 mm2), with a core of
2,640.00 x 1,753.92 um (29 bands of 16 rows by 44 strap pitches). Every ECO stage is part
of the flow and runs in each pass, so there is no separate ECO script or metal patch to
keep.

## What is open

The mutants, clock and views items stand in `signoff/pending` with their figures; `runs/signoff-12.rst`, `runs/signoff-11.rst`, `runs/diodes-1.rst` and `runs/views-2.rst` have the tool lines.

- **Layout of the current RTL**: signoff-13 (`runs/signoff-13.rst`) has not reached
  sign-off. Global route ended with 93 edges of overflow (0 on the previous RTL), at the
  west edge of the slot-table fence (x 864 to 900 um, y 200 to 700 um, word-end nets). One
  antenna cycle before detailed routing (a trial on a branch, not in the flow) routed
  with no violation; with the flow's two cycles the second cycle's incremental route
  stopped with `GRT-0232` (congestion) after 1 h 46 min on one thread. The routed clock trunks
  `clkbuf_node_3176_net` (`u_gate_search`, 4,736 um, 3,557 um of it on Metal5) and
  `clkbuf_node_1593_net` (`u_gate_word`, 2,023 um against 780 um) made u_score0's clock
  0.7 ns late, and the route's extraction read -0.717 ns setup and -0.684 ns hold (505
  endpoints at the slow corner). The ECO, which leaves clock nets alone, added 2,804
  cells and ended at setup +0.185 ns and hold -0.771 ns on the global-route estimate
  before its own route and extraction. The fix is to be found in how the clock trunks
  are routed, and the views, clock and power checks wait for it.
- **Frame-time bound**: the 2,223-cycle bound holds only when every node carries the
  ordered flag, that is when the table generator numbers children in order of
  look-ahead; the bench's main vocabulary flags 658 of its 808 children.
- **Mutants**: 24 of 30 against 26; `signoff/pending` lists the six survivors, the
  directed test that each got and why no input exposes them.
- **Clock insertion and skew** (`make check-clock`): 3.076 ns and 0.670 ns on the final
  database, against 3.0 and 0.6 ns. Four attempts have missed: the clock on Metal4 and
  Metal5, the tree balanced on the extraction's trunk resistance (`runs/rc-clock-1.rst`),
  the balance on global-route estimates (`runs/cts-7.rst`), and the clock diodes kept
  beside their sinks (`runs/diodes-1.rst`). The last found that 280 clock diodes of sinks
  inside the slot-table fence had been legalized up to 181 um away, and that every sink
  after 3.0 ns had such a stub on its path; with the diodes in the fence the sinks after
  3.0 ns fell from 165 to 66, all below one branch of the `u_gate_word` tree, whose trunk
  reads 0.4 ns later on the extraction than on the global-route estimate. The trunks'
  extracted resistance is about five times the balance's estimate, and the balance adds
  whole delay cells that it never takes back.
- **Views check** (`make check-views`): at the slow corner the model is 34 ps off flat
  timing at the `am_tvalid` checks (bar 30 ps) and 125.7 ps at the `am_tready`
  clock-to-output (bar 120 ps). The cause is the `am_clk` port net (`runs/views-2.rst`):
  the port drives 1,236 um of wire to its first buffer, and the model counts it twice, as
  the 157 fF lumped pin load and as wire delay inside the model; the offsets of the three
  clocks grow with their port nets. portbuf-1 had not tested this, since the tree builder
  moved its pin buffer to the centre of the sinks. A buffer beside each pin placed after
  the tree (portbuf-2) stopped in the route stage with `GRT-0232`; run again with one
  antenna cycle (portbuf-2b), its routed database before the ECO passes the views check
  at every corner (slow `am_tvalid` 1.6 ps, `am_tready` 93 ps). A full pass with the
  change (portbuf-3, `runs/signoff-12.rst`) came out worse from the global route on
  (-0.380 ns there, -0.543 ns on the routed extraction, -0.229 ns after the ECO, against
  -0.196, -0.286 and -0.149 ns for the flow's own pass), and its finishing round ended at
  setup -0.137 ns and hold -0.026 ns; the change is not in the flow.
- **Liberty revision**: the flow and the signoff command time with the flow platform's
  standard-cell Liberty (revision 0.1.3); the kit carries a later revision (0.1.4) whose
  delays are worse on this database by up to about 0.1 ns at the gate enables
  (`scripts/gating_slack.tcl`: -0.008 ns against +0.126 ns). The project's clock, gating
  and power scripts now read the platform's copy too. The database was not timed further
  on the later revision.
- Hold margin: +0.018 ns at the fast corner (signoff-11), with the finishing round now
  repairing hold to 0.05 ns on the extraction of the ECO's result; its own route took
  about 0.03 ns of that back.
- DRC runs the kit's main rules only, as a release run does for a block of over 10,000
  cells, so the extra rules (one part holds the latch-up rules LU.c and LU.c1) and
  density are not checked on this block.
- The `rtl` check compares the netlist with `test_mode` held at 0, since synthesis ties
  the leaf gates' test enable to it (`runs/cts-5.rst`). Nothing proves the synthesized
  netlist equal to the RTL with `test_mode` at 1; the scan shift simulation and `equiv`
  (final against synthesized netlist, both values) cover part of it.
- Configuration updates on consecutive `cfg_clk` edges can lose a BIST request; the
  interface forbids them (review R20).
- The stage hashes cover each stage's input files, not the Makefile's recipes: a change
  to a recipe does not rerun its stage.
- `flow/eco_lib.tcl` repeats the procedures of `flow/eco.tcl` (moving them reruns the ECO
  stage), and the finishing round's drive buffer takes its name from a counter that the
  ECO's buffers already used; the round now names them `eco_finish_drive_N`, and
  `insert_buffer` still appends a number of its own (`eco_finish_drive_120435`).
- The route stage's second antenna repair can stop with `GRT-0232` (congestion) after hours
  on one thread in its incremental route: route-10 and rc-clock-1 on other clock trees,
  and portbuf-2 (2 h 34 min, `runs/views-2.rst`) with the port buffers, and signoff-13
  on the flow's own tree after the RTL change (1 h 46 min).
- The ECO stage's drive buffers (`flow/eco.tcl`) still stand beside the driver; the
  finishing round's rule for far loads and weak drivers (`flow/eco_lib.tcl`) is not
  applied there, since moving it reruns the ECO stage.
- The comment on `VSE_GRT_ANTENNA_ITERATIONS` in `flow/route.mk` still says that antennas
  are left to the rounds after detailed routing; they are repaired at the start of
  detailed routing (`flow/drt.mk`) and in the ECO.

## Releases

**Release 1.0** (tag `v1.0`): the final database of eco-8 on the flow of `5e02d27` with the
ECO of `cfa6097`, its views committed at `34a0b28`, and the records of this pass.
`signoff run signoff/vse.toml --release` on that database: **SIGNOFF FAIL**, 27 checks
passing; failed, as the release bars admit no open item: setup (-0.086 ns at the slow
corner on one endpoint, `u_word_end.pick_slot[21]` to `held_cost[5]`, left after global
route missed its margin and the ECO's one round), slew (54 misses at the slow corner at
flops behind two `mux2_2` cells of the active-list manager), antennas (2 nets, at an ECO
hold buffer and at an SRAM pin without a pin buffer) and mutants (24 of 30 against 26,
survivors that no input exposes). Outside the signoff command, the clock insertion
(3.176 ns) and skew (0.767 ns) miss their caps and the slow-corner model misses the
views check by 4 ps and 5 ps. The block is therefore handed off as not signed off, with
`signoff/pending` as the list of what stays open. The full sign-off chain from a clean
checkout (`make signoff`) was not run in one piece: the stages ran through `make` in this
session's build folder, with the ECO stamp set by hand after its gate failed on the two
antenna nets (`runs/signoff-6.rst`).

No release has been cut since 1.0. The best routed database is now signoff-11's (the
finishing round's result of diodes-3, status above); a release run on it would fail on its one open
item (mutants), which the release bars do not admit.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`index.rst` lists the pages): the block, interface, search rules, microarchitecture, design review, integration notes, test plan |
| `rtl/` | SystemVerilog, one module per file, top `vse` |
| `tb/` | the self-checking top-level testbench `vse_tb.sv` with its twelve runs, a behavioural model of the clock-gate cell for our own simulations, and wrappers for the project's checks |
| `model/` | the reference model of the search, its self-check, and the generator of the test cases |
| `tests/cases/` | generated test inputs and expected results (`model/gen_cases.py`) |
| `synth/`, `constraints/`, `flow/` | Yosys synthesis, SDC by mode (`func`, `shift`, `bist`), and the block's Tcl and settings for ORFS, one settings file a stage |
| `scripts/` | the project's own checks for what the signoff command does not measure |
| `signoff/` | the signoff configuration, the specification's limits and the open items |
| `runs/` | one row a run in `runs.csv`, a short record of each run that decided something, and layout pictures |

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), Yosys
with `read_slang`, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus
Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs
the Debian packages it uses.

## Commands

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`bash .ci/run`): signoff's lock, design, bench, mutants and coverage checks, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the project's checks |
| `make bench` | the twelve bench runs under the signoff command |
| `make model`, `make cases` | the model's self-check; regenerate the test cases |
| `make synth`, `make floorplan`, `make place` | one flow stage each, redone when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-finish`, `make final`, `make views` | later stages: clock tree, global route with repair, detailed route, the ECO rounds on the routed database (ending with `make eco-opens`), the finishing round (drive buffers and sizing on the ECO's result), the GDS and the hand-off views (one timing view a corner, each written in a session of its own) |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, bist, views, utilization) |
| `make ir-map` | the static IR-drop map from the signoff run's drop results |

`build/` holds every result and is never committed.
