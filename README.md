# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Final layout of the frozen RTL (macros grey, cells green), run signoff-3 on eco-3](runs/final-3.png)

**Status: not signed off.** The RTL, the reference model, the testbench and the flow to
GDS are in place, and every bench run passes. One full pass to GDS was made on the RTL
before `339d933` (route-1 and signoff-1). The pass on the frozen RTL meets setup and hold
after the clock tree (cts-5 on `f436a44`); its global route leaves no overflow (grt-12 on
`4cbf39f`), and its detailed route, with antenna diodes placed on the global routes and
the block routed globally again after each repair, is clean after eight rounds in 80
minutes with 259 antenna nets left (route-7, route stage of `34eb976`). The ECO round on
it routed clean (eco-3), but its repair took the new nets' wires as free. The first
`signoff run` on the final database of the frozen RTL (signoff-3, `runs/signoff-3.rst`)
ends in SIGNOFF FAIL: failed antenna (80 nets) and drc (only on the pending row `vse:drc`,
written before any DRC run had ended and since removed; the kit's main rules found no
error); open slack (setup -4.24 ns at the slow corner), electrical (1,371 slew misses) and
mutants. 24 checks pass, among them hold, LVS, IR drop, gate-level simulation with BIST
and equivalence. The figures come from the commits and runs named in each row.

Figures name their run (`runs/`, one row each in `runs/runs.csv`) and commit. An estimate
rests on the typical corner, on parasitics estimated from placement or global routes, or
on the SRAMs' typical-only power data.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack after placement, slow corner, 5% OCV, ideal clocks | >= -0.43 ns (5% of 8.5 ns) | +0.140 ns, TNS 0 ns | place-10 on `f436a44` (`runs/cts-5.rst`) |
| setup slack after the clock tree | >= 0 ns | +0.035 ns, TNS 0 ns (estimate: placement parasitics); -0.557 ns on 68 endpoints in cts-4, with the rows abutted | cts-5 on `f436a44` |
| hold slack after the clock tree, fast corner | >= 0 ns | +0.050 ns | cts-5 on `f436a44` |
| setup, hold and slew at global route | >= 0 ns, Liberty limits | before repair -1.69 ns, -0.56 ns, 583 slew misses; after repair, two hold rounds and three routes -0.254 ns (TNS -5.8 ns), +0.004 ns, 72 slew and 3 capacitance misses (estimate: global-route parasitics) | grt-12 on `4cbf39f` (`runs/grt-12.rst`) |
| global-route overflow | none | 0 after each of the three routes (89 and 128 in grt-11, with the fence on `u_model1`'s halo) | grt-12 on `4cbf39f` |
| detailed-routing violations | none | 0 after 8 rounds (80 minutes for the stage) with diodes placed on the global routes and the block routed globally again after each repair; 0 after 28 rounds (4 h 23 min) without the new global routes (route-6), 7 rounds with no repair (route-3) | route-7 with the route stage of `34eb976` (`runs/route-7.rst`), route-6 on `40946ab`, route-3 on `219990c` |
| antenna nets after detailed routing | none | 259 (route-7), against 345 (route-6), 278 with jumpers and diodes (route-4) and 574 with no repair (route-3); the ECO stage repairs them on the routed wires | route-7 with the route stage of `34eb976`; route-3 on `219990c`, route-4 on `a61fe4b`, route-6 on `40946ab` |
| sign-off on the routed database: setup, hold, recovery | >= 0 ns | setup -4.24 ns at the slow corner (800 of 23,072 endpoints, TNS -990 ns) and -0.49 ns at the typical corner (5) in `func` and `bist`; hold, recovery and the `shift` mode pass at every corner | signoff-3 on `b288b6f` on the final database of eco-3 (`runs/signoff-3.rst`; open, `signoff/pending`) |
| slew and capacitance | Liberty limits | 1,371 slew and 56 capacitance misses at the slow corner (worst 3.97 ns against 1 ns, behind a `sg13g2_buf_1` from the ECO driving 630 fF) | signoff-3 on `b288b6f` (open, `signoff/pending`) |
| routing, placement, grid, macros, clocks, constraints, exceptions, corners, parasitics, power | pass | pass (routing 6, placement 3, grid 7, macros 19, clocks 33, constrained 26, sdc 31, exceptions 3, corners 15, parasitics 3, power 5 items) | signoff-3 on `b288b6f` |
| antennas | none | 80 nets break a rule (fail) | signoff-3 on `b288b6f` (open, `signoff/pending`) |
| LVS | clean | pass, 13 of 13 items (the SRAMs are black boxes) | signoff-3 on `b288b6f` |
| DRC | clean | the kit's main rules: no error (the one failing item was a stale pending row, since removed); extra rules (latch-up LU.c, LU.c1 among them) and density not checked, as the release does above 10,000 cells | signoff-3 on `b288b6f` |
| ECO round on the routed database | converges | routed clean: 2,135 nets after 6 rounds (28 min), 291 antenna nets to 80; its repair figures (setup -1.20 to +0.052 ns) took the new nets' wires as free, and signoff-3 on the result finds setup -4.24 ns | eco-3 on `34eb976` (`runs/eco-3.rst`) |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | 2,108 cycles | bench `test=full_load`, CI on `4d45952` |
| bench runs on the RTL | all pass | 12 of 12 (17 of 17 items) | `signoff run --only bench`, CI on `4d45952` |
| bench on the synthesized and final netlists | all pass | 24 of 24, BIST among them (1,688 s) | `signoff run` gatesim, signoff-3 on `b288b6f` |
| line and branch coverage | 90% | passes (3 of 3 items); 98.6% of lines, 97.5% of branches when last read out, before the utterances case grew | `signoff run --only coverage`, CI on `4d45952`; percentages from CI on `339d933` |
| mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30, and 20 of 20 | `signoff run --only mutants`, CI on `4d45952` (open, `signoff/pending`) |
| equivalence with the synthesized netlist | proved | proved on the final netlist (6 of 6 items, 360 s; with `scan_en` = 0) | signoff-3 on `b288b6f` |
| netlist against the RTL | proved | proved on the final netlist with `scan_en` and `test_mode` held at 0 (6 of 6 items, 2,281 s); with `test_mode` free the synthesized leaf gates' test enable differs from the RTL by design | signoff-3 on `b288b6f`; `runs/cts-5.rst` |
| netlist structure | no latch, loop or unlisted constant | 7 of 7 items | signoff-3 on `b288b6f` |
| clock-domain crossings | every crossing with a listed scheme | 12 of 12 items | signoff-3 on `b288b6f` |
| cells | about 31,000 (estimate) | 39,444 logic cells, 9,925 buffers, 10,259 flops at `SLOTS` = 24 | CI synthesis on `339d933`; `runs/synthesis-slots.rst` |
| flops behind clock gates | at least 90% | 99.1% (10,162 flops) | `scripts/clock_gating_share.py`, CI on `4d45952` |
| starting utilization, outline | 53%, 3:2 | 50.6% (57.2% placed), core 2,699.5 x 1,814.4 um, 1.488:1 | floorplan check, CI on `4d45952` |
| clock insertion delay from the corner pin | at most 3.0 ns | 3.222 ns on the final database with the flow's extraction (fails; 2.986 ns on route-1) | `scripts/clock_insertion.tcl` (`make check-clock`), signoff-3 on `b288b6f` |
| clock skew | at most 0.6 ns | 0.744 ns, as above (fails; 0.519 ns on route-1) | as above |
| SRAM enabled without an access | never | 0 over the twelve runs on the RTL and on the final netlist | `scripts/sram_enable_check.py`, signoff-3 on `b288b6f` |
| idle power, share of full load | at most 15% | 8.4% (estimate: final netlist and the flow's SPEF, typical corner, macros left out) | `scripts/power_ratios.py`, signoff-3 on `b288b6f` |
| partial-load power, share of full load | at most 35% | 10.6% (estimate, as above) | as above |
| static IR drop at full load | at most 1.6% | 0.82% on VDD, 0.79% on VSS, fed at the ten points (passes, 2 of 2 items) | `signoff run`, signoff-3 on `b288b6f` |
| memory BIST, all 13 macros | passes on the final netlist | passes on the RTL and in gate-level simulation of the final netlist | bench; signoff-3 on `b288b6f` |
| scan chains | 8, shifting through | 8 chains shift exactly their length (1,936 cycles) on the final netlist | `scripts/scan_shift_check.sh`, signoff-3 on `b288b6f` |
| control outputs after reset, four-state | never unknown | none unknown over 899 samples, RTL and final netlist | `scripts/reset_x_check.sh`, signoff-3 on `b288b6f` |

## RTL freeze

The RTL is frozen as of commit `339d933` (the files in `rtl/` have not changed since). The
die outline that 53% starting utilization gives is 2,730.24 x 1,844.64 um (5.036 mm2),
with a core of 2,699.52 x 1,814.40 um. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## What is open

- Detailed routing of the frozen RTL is clean (route-7), and the ECO round on it routed
  clean (eco-3), but its repair did not hold. With the extracted parasitics loaded, the
  resizer has no estimate for the nets it creates (`EST-0027 no estimated parasitics`),
  so it took the new buffers' wires as free: its own figures after repair (setup +0.052
  ns, hold +0.056 ns) were wrong. The signoff run on the final database (signoff-3)
  found setup -4.24 ns at the slow corner with 800 of 23,072 endpoints missing, -0.49 ns at the typical corner, 1,371 slew and 56
  capacitance misses at the slow corner (worst `fanout20015/X`, a `sg13g2_buf_1` that the
  ECO put in, driving 630 fF), and 80 antenna nets. The ECO needs wire estimates for the
  nets it changes before it can close on the extracted block. A second round by hand on
  signoff-3's extraction (eco-4, `runs/eco-4.rst`, not the final database) brought setup
  to -2.20 ns, slew misses to 703 and antenna nets to 38, but left one clock net that the
  signoff command's extraction finds open or unrouted.
- DRC runs the kit's main rules only, as a release run does for a block of over 10,000
  cells, so the extra rules (one part holds the latch-up rules LU.c and LU.c1) and
  density are not checked on this block; the main rules find no error (signoff-3).
- The `rtl` check compares the netlist with `test_mode` held at 0, since synthesis ties
  the leaf gates' test enable to it (`runs/cts-5.rst`). Nothing proves the synthesized
  netlist equal to the RTL with `test_mode` at 1; the scan shift simulation and `equiv`
  (final against synthesized netlist, both values) cover part of it.
- The mutants check misses its bar (24 of 30); `signoff/pending` lists the six survivors
  and why no input exposes them.
- The clock tree's insertion delay (3.222 ns) and spread (0.744 ns) on the final
  database break the 3.0 ns and 0.6 ns caps (signoff-3; 2.986 ns and 0.519 ns on
  route-1). The tree's first stage after `clk` is a 0.67 ns delay cell that
  `flow/clock_tree.tcl` puts in to balance the ungated branch against the branches
  behind the root clock gates.
- The flow times every corner with the kit's one nominal set of layer RC values
  (`setRC.tcl`), while the signoff command extracts the slow corner at the rule deck's
  capacitance times 1.12; the ECO read -1.20 ns on the extraction where the global-route
  estimate had given -0.25 ns (eco-3, grt-12).
- Configuration updates on consecutive `cfg_clk` edges can lose a BIST request; the
  interface forbids them (review R20).
- The comment on `VSE_GRT_ANTENNA_ITERATIONS` in `flow/route.mk` still says that antennas
  are left to the rounds after detailed routing; they are now repaired at the start of
  detailed routing (`flow/drt.mk`). The file was left as it is, since it is an input of
  the global route.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make views` | later stages: clock tree, global route with repair, detailed route, the ECO round on the routed database, the GDS and the hand-off views (one timing view a corner, each written in a session of its own) |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, utilization) |
| `make ir-map` | the static IR-drop map from the signoff run's drop results |

`build/` holds every result and is never committed.
