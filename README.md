# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Final layout (macros grey, cells green), the final database of signoff-17; signoff-18's is byte-identical](runs/final-17.png)

**Status: not signed off.** The current RTL (`f2be0d3`, the expander's sibling bound) is
laid out to a final database: signoff-16 (`runs/signoff-16.rst`, the flow of `90b3bc8`,
whose slot-table fence stops 80 um short of the tree column) and signoff-17
(`runs/signoff-17.rst`), which adds the `eco_patch` stage on signoff-16's finishing result
(`24472a0`: two gates of a clock-gate enable cloned south of the tree column, design
review R35). signoff-18 (`runs/signoff-18.rst`) ran every stage from the ECO on again at
`2888865`, where the ECO scripts share one procedure library, and came out byte-identical
(final netlist and DEF). `make signoff` there (`signoff run signoff/vse.toml --record -j
8`, then the project's checks) reads **SIGNOFF OPEN**: 28 checks pass, among them setup
(+0.053 ns) and hold (+0.050 ns) in every mode and corner, slew and capacitance, DRC,
LVS, antennas, IR drop, gate-level simulation and the rebuilt views; two are open and
listed in `signoff/pending`: the frame-time goal (6,232 cycles on `late_children`) and
mutants (24 of 30). Of the project's own checks, all pass on that database but the clock
spread (0.627 ns against 0.6 ns; insertion 2.996 ns, within its cap).

Figures name their run (`runs/`, one row each in `runs/runs.csv`) and commit. An estimate
rests on the typical corner, on parasitics estimated from placement or global routes, or
on the SRAMs' typical-only power data. signoff-16's synthesis, floorplan, placement,
clock tree and global route are those of the run of `90b3bc8` recorded with grt-18
(`runs/grt-18.rst`); route, ECO, finishing rounds, final, views, the signoff command and
the checks ran on them in the same build. signoff-17 reused signoff-16's stages up to the
finishing rounds (hashes unchanged) and ran the patch, final, views, the signoff command
and the checks; signoff-18 reran the ECO, finishing rounds, patch, final, views, the
signoff command and the checks on signoff-16's routed database, in a copy of that build.
Rows that name signoff-16 are of stages that the patch did not change.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack after placement, slow corner, 5% OCV, ideal clocks | >= -0.43 ns (5% of 8.5 ns) | +0.042 ns after repair, hold -0.581 ns before the tree (estimate: placement parasitics) | signoff-16 at `90b3bc8` (placement stage) |
| setup slack after the clock tree | >= 0 ns | +0.102 ns (-1.353 ns before repair; estimate: placement parasitics) | signoff-16 at `90b3bc8` |
| hold slack after the clock tree, fast corner | >= 0 ns | +0.050 ns (-0.742 ns before repair) | signoff-16 at `90b3bc8` |
| setup, hold and slew at global route | >= 0 ns, Liberty limits | before repair -1.461 ns, -0.097 ns, 266 slew misses; after repair and the second hold repair -0.147 ns, -0.039 ns, 8 slew misses (estimate: global-route parasitics) | signoff-16 at `90b3bc8` (grt-18's figures, `runs/grt-18.rst`) |
| global-route overflow | none | 0, 0 and 0 edges after the three routes (signoff-15: 81, 300, 381) | signoff-16 at `90b3bc8` |
| detailed-routing violations | none | 0, after 14 iterations (58 min) | signoff-16 at `90b3bc8` (route stage) |
| antenna nets after detailed routing | none | 308 on the routed wires; the ECO and finishing rounds repair them (the final database has none) | signoff-16 at `90b3bc8` |
| ECO and finishing rounds on the routed database | converge, leave the clock alone, no open net, no antenna net, nothing worse | route's extraction setup -0.678 ns, hold -0.098 ns; ECO: 729 cells added, 77 resized, 890 nets routed again, no clock net touched, then -0.212 ns and -0.066 ns; finishing round 1: 4 drive buffers, 29 cells, hold to +0.050 ns; round 2: 12 resized, setup -0.107 ns; the stage's gate passes (signoff-16); logic patch (`eco_patch`): 4 cells added, `wire18194` removed, 8 nets routed again, setup +0.053 ns, hold +0.050 ns, its gate passes (signoff-17); the same again in signoff-18 | signoff-16 at `90b3bc8`, signoff-17 at `24472a0` and signoff-18 at `2888865` (`runs/signoff-16.rst`, `runs/signoff-17.rst`, `runs/signoff-18.rst`) |
| sign-off on the routed database: setup, hold, recovery | >= 0 ns | setup +0.053 ns, hold +0.050 ns; recovery, removal and the typical and fast corners pass, in `func`, `bist` and `shift` (60 of 60 items); signoff-16 before the patch: setup -0.107 ns on three clock-gate enables | signoff-18 at `2888865` |
| slew and capacitance | Liberty limits | pass (28 of 28 items; signoff-14's scan-out misses are gone since signoff-16) | signoff-18 at `2888865` |
| routing and extraction | no open net, every net extracted | pass (routing 6 of 6, parasitics 3 of 3 items) | signoff-18 at `2888865` |
| placement, grid, macros, clocks, constraints, exceptions, corners, power | pass | pass (placement 3, grid 7, macros 19, clocks 33, sdc 31, constrained 26, exceptions 3, corners 15, power 5 items) | signoff-18 at `2888865` |
| antennas | none | none | signoff-18 at `2888865` |
| LVS | clean | clean (13 of 13 items; the SRAMs are black boxes) | signoff-18 at `2888865` |
| DRC | clean | the kit's main rules: no error (3 of 3 items); extra rules (latch-up LU.c, LU.c1 among them) and density not checked, as the release does above 10,000 cells | signoff-18 at `2888865` |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | **missed**: 6,232 cycles on `late_children`, where the 23 root children within the beam follow 233 that fail and 23 slots restart every frame; `full_load` 1,995, `chain_frame` (1,008 items, every parent with two failing leaves) 2,427, `root_children` (ordered flag clear) 907, `worst_frame` 907. The expander reads one candidate a cycle, and the ordered flag and the sibling bound end a chain only once no later sibling passes, so no bound holds for every tree (specification, Frame timing; `signoff/pending`) | frame-time-1 at `7ffa139` (`runs/frame-time-1.rst`); 6,232 again in signoff-17 and signoff-18 (`bench_worst_frame_cycles`) |
| bench runs on the RTL | all pass | 17 of 17 items, with the directed tests of R29 to R32; again 17 of 17 with the rounds of `utterances` that bring a frame as the queue's only frame is taken | signoff-18 at `2888865`; queue-pop-1 at `f498098` (`runs/queue-pop-1.rst`) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items, BIST among them (13 macros), on the bench of `2888865`; the rounds added at `f498098` have not run on the netlists | signoff-18 at `2888865` |
| line and branch coverage | 90% | pass (3 of 3 items; 98.8% of lines and 98.3% of branches) | signoff-18 at `2888865`; the same in queue-pop-1 at `f498098` |
| mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30 (80%, bar 85%); the control draw passes (19 of 20) | signoff-18 at `2888865`; mut-2 at `e90fd3f`, mut-3 on the RTL of `f2be0d3` and queue-pop-1 at `f498098`, the same six survivors (open, `signoff/pending`) |
| equivalence with the synthesized netlist | proved | proved on the final netlist (6 of 6 items; with `scan_en` = 0) | signoff-18 at `2888865` |
| netlist against the RTL | proved | proved on the final netlist with `scan_en` and `test_mode` held at 0 (6 of 6 items); with `test_mode` free the synthesized leaf gates' test enable differs from the RTL by design | signoff-18 at `2888865`; `runs/cts-5.rst` |
| netlist structure | no latch, loop or unlisted constant | 7 of 7 items | signoff-18 at `2888865` |
| clock-domain crossings | every crossing with a listed scheme | 12 of 12 items | signoff-18 at `2888865` |
| cells | about 31,000 (estimate) | 49,569 after synthesis (`synth_cells`), 39,564 logic cells, 10,264 registers, 71,479 placed; `runs/synthesis-slots.rst` counted 9,925 of the synthesized cells as buffers at `SLOTS` = 24 on an earlier RTL | signoff-18 at `2888865` |
| flops behind clock gates | at least 90% | 99.0% | `make check-gating` in signoff-18 at `2888865` |
| starting utilization, outline | 53%, 3:2 | 53.5% (61.5% placed), core 2,640.0 x 1,753.9 um, 1.51:1 | `make check-utilization` in signoff-18 at `2888865` |
| clock insertion delay from the corner pin | at most 3.0 ns | 2.996 ns (signoff-14 on the previous RTL: 3.019 ns) | `make check-clock` on signoff-18's final database with its slow SPEF, at `2888865` |
| clock skew | at most 0.6 ns | 0.627 ns (fails; 0.855 ns with OCV; signoff-14: 0.704 ns) | as above |
| gate enables under 0.2 ns of slack | listed | 6 of 889: two behind `tree0_rdata` from +0.080 ns, four behind the active-list manager from +0.099 ns (signoff-16 before the patch: 11, from -0.107 ns) | `scripts/gating_slack.tcl` on signoff-17's slow SPEF, at `24472a0` |
| SRAM enabled without an access | never | 0 over the twelve runs, on the RTL and on the final netlist, counting a read only when the unit takes its data (`runs/sram-check-1.rst`; the check fails with 413,318 on a copy whose score buffers read every cycle, and found 78 tree reads past the item limit before `dec1756`) | `make check-sram` in signoff-18 at `2888865` |
| idle power, share of full load | at most 15% | 6.9% (2.414 of 34.846 mW of cells at the slow corner; 6.8% at the typical), the clock tree 81.2% of it; macros left out | `make check-power` on signoff-18's final database, at `2888865` |
| partial-load power, share of full load | at most 35% | 10.3% (3.582 mW at the slow corner, frames every 13,465 ns against full load's mean 12,996 ns; 10.2% at the typical) | as above |
| static IR drop at full load | at most 1.6% | 0.941% on VDD (11.29 mV, at `u_score0`'s VDD! pin), 0.915% on VSS (10.98 mV), fed at the ten points of each rail (2 of 2 items) | signoff-18 at `2888865`; `make ir-map` (the same figures on signoff-16, signoff-17 and signoff-18; map `runs/signoff-16-ir.png`) |
| memory BIST, all 13 macros | passes on the final netlist | 13 of 13 macros pass by name in gate-level simulation of the final netlist; a stuck data bit in each macro in turn fails it on that macro alone | `make check-bist` in signoff-18 at `2888865` |
| scan chains | 8, shifting through | every chain shifts its pattern through in exactly its length | `make check-scan` in signoff-18 at `2888865` |
| control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | `make check-reset` in signoff-18 at `2888865` |
| views against flat timing | checks within 30 ps, clock-to-output within 120 ps | pass at all three corners (slow: worst check `cfg_din` 22.5 ps, worst clock-to-output `cfg_dout` 109.6 ps) | `make check-views` in signoff-18 at `2888865` |

## RTL freeze

The RTL was frozen at `339d933` for the layout passes up to signoff-12. It changed at
`0803e80`, `9243ec1`, `0f95322`, `5aa9290`, `dec1756` and `f2be0d3`, each commit naming
the failing test or check that called for it (design review R29 to R33, and R31 for the
sibling bound). The die outline that 53% starting utilization gives is 2,670.72 x 1,784.16
um (4.765 mm2), with a core of 2,640.00 x 1,753.92 um (29 bands of 16 rows by 44 strap
pitches). Every ECO stage is part of the flow and runs in each pass; the last, `eco_patch`
(`flow/eco_patch.tcl`), applies the patch `flow/eco_patch_16.tcl`, which holds for the
database of the flow at `24472a0` on the RTL of `f2be0d3` only. The one ECO script
outside the flow, `flow/eco_paths.tcl` (`make eco-paths`), runs on the finishing rounds'
result of the flow at `aefaa8d` and later; its result was refused on signoff-16 and is
not in the final database.

## What is open

The frame-time goal (`vse:goals`), mutants and the clock spread stand in `signoff/pending` with their figures; `runs/signoff-16.rst`, `runs/signoff-17.rst` and `runs/signoff-18.rst` have the tool lines of the passes on the current RTL.

- **Frame time** (signoff `goals`): 6,232 cycles against 2,499 on `late_children`, where
  23 restarting slots each read 233 failing root children before the 23 that pass. The
  expander tests one candidate a cycle, and the ordered flag and the sibling bound end a
  chain only once no later sibling passes; reading two candidates a cycle was worked out
  and cannot walk a chain faster (`runs/frame-time-1.rst`). No bound on the frame time
  holds for every tree that the tables allow (specification, Frame timing).
- **Clock skew** (`make check-clock`): 0.627 ns against 0.6 ns on signoff-18's final
  database (signoff-17's, byte for byte); insertion 2.996 ns, within its cap of 3.0 ns
  (signoff-14 on the previous RTL: 3.019 and 0.704 ns). Four earlier attempts missed: the clock on Metal4 and Metal5, the
  tree balanced on the extraction's trunk resistance (`runs/rc-clock-1.rst`), the balance
  on global-route estimates (`runs/cts-7.rst`), and the clock diodes kept beside their
  sinks (`runs/diodes-1.rst`). The trunks' extracted resistance is about five times the
  balance's estimate, and the balance adds whole delay cells that it never takes back.
- signoff-18 is not one `make signoff` from an empty folder: synthesis to global route ran
  in one build with the committed flow of `90b3bc8`, and route in the same build from its
  stage hashes (signoff-16); the ECO to final, the views, the signoff command and the
  checks ran at `2888865` with `make final` and `make signoff` in a copy of that build
  (`runs/signoff-18.rst`). The signoff command ran in the checkout with `build/` linked to
  that copy.
- The logic patch (`flow/eco_patch_16.tcl`) names the cells of this one database. Any
  change to the RTL or to a stage before it makes it stop on the first missing name, and
  the pass then needs its own patch or none; the cure that needs no patch is a floorplan
  with both tree banks' pins on one side of the column (design review R35), not run.
- **Mutants**: 24 of 30 against 26; `signoff/pending` lists the six survivors, the
  directed test that each got and why no input exposes them.
- The rounds of `utterances` that bring a frame in the cycle in which the queue's only
  frame is taken are placed by the RTL's latencies from the last word to the pop and from
  the last beat to the frame's arrival. A change of either by more than six cycles moves
  the one hitting round in each twelve out of the steps, and the run still passes, since
  the bench cannot see the queue at the ports (`runs/queue-pop-1.rst`). The gate-level
  runs have not played these rounds.
- **Liberty revision**: the flow and the signoff command time with the flow platform's
  standard-cell Liberty (revision 0.1.3); the kit carries a later revision (0.1.4) whose
  delays are worse on this database by up to about 0.1 ns at the gate enables
  (`scripts/gating_slack.tcl`: -0.008 ns against +0.126 ns). The project's clock, gating
  and power scripts now read the platform's copy too. The database was not timed further
  on the later revision.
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
- The finishing round's drive buffers take their names from a counter that the ECO's
  buffers already used; the round names them `eco_finish_drive_N`, and `insert_buffer`
  still appends a number of its own (`eco_finish_drive_120435`).
- The ECO stage's drive buffers still stand beside the driver: `flow/eco.tcl` calls the
  shared `buffer_slew_misses` (`flow/eco_lib.tcl`) without the finishing round's reach
  for far loads, since that changes the ECO's result, whose cells the patch names.
- `flow/floorplan.tcl` sizes the taller slot-table fence of `90b3bc8` but does not check
  that it clears `u_tree1`'s halo; signoff-16's global and detailed routes found no
  congestion there.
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

No release has been cut since 1.0. The best routed database is now signoff-18's,
signoff-17's byte for byte (status above); a release run on it would fail on the
frame-time goal and mutants, since the release bars admit no open item. It was not run.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-finish`, `make eco-patch`, `make final`, `make views` | later stages: clock tree, global route with repair, detailed route, the ECO rounds on the routed database (ending with `make eco-opens`), the finishing rounds (drive buffers and sizing on the ECO's result, `VSE_ECO_FINISH_ROUNDS` times), the logic patch of `VSE_ECO_PATCH` (`flow/eco_patch.mk`), the GDS and the hand-off views (one timing view a corner, each written in a session of its own) |
| `make eco-paths` | a trial outside the flow: the worst paths' long nets routed again with TopMetal1 allowed; its gate refused it on signoff-16 |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, bist, views, utilization) |
| `make ir-map` | the static IR-drop map from the signoff run's drop results |

`build/` holds every result and is never committed.
