# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Final layout of the frozen RTL (macros grey, cells green), run signoff-4 on eco-5; not redrawn for signoff-5](runs/final-4.png)

**Status: not signed off.** Latest pass: signoff-5 on the flow of `65fb255`, every stage
rebuilt from synthesis (`runs/signoff-5.rst`). SIGNOFF FAIL with 25 checks passing, routing,
LVS and parasitics among them; open: setup -0.159 ns at the slow corner on 28 of 23,126
endpoints (the expander's merge path), 167 slew and 1 capacitance misses nearly all on one
net left by the ECO, 1 antenna net at an SRAM pin buffer, and mutants 24 of 30; `rebuilt`
failed because the views were regenerated from this database only after the run (`1b1aece`).
The project's clock check fails (insertion 3.529 ns, spread 0.970 ns on signoff-5's SPEF).
Release 1.0 is not made. The table below still carries signoff-4's figures where a row
names it; `signoff/pending` holds the current figure of every open item.

Figures name their run (`runs/`, one row each in `runs/runs.csv`) and commit. An estimate
rests on the typical corner, on parasitics estimated from placement or global routes, or
on the SRAMs' typical-only power data.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack after placement, slow corner, 5% OCV, ideal clocks | >= -0.43 ns (5% of 8.5 ns) | -0.636 ns, TNS -2.1 ns (misses: the layer RC of each corner reads long wires slower; +0.140 ns on place-10 with the kit's single RC set) | place-12 on the flow of `591162b` (`runs/grt-13.rst`); place-10 on `f436a44` |
| setup slack after the clock tree | >= 0 ns | -0.040 ns, TNS -0.1 ns (estimate: placement parasitics) | cts-6 on the flow of `591162b` (`runs/grt-13.rst`) |
| hold slack after the clock tree, fast corner | >= 0 ns | +0.050 ns | cts-6 on the flow of `591162b` |
| setup, hold and slew at global route | >= 0 ns, Liberty limits | before repair -1.675 ns, -0.226 ns, 287 slew misses; after repair, two hold rounds and three routes -0.232 ns (TNS -2.1 ns), -0.137 ns (TNS -0.14 ns), 11 slew and 0 capacitance misses (estimate: global-route parasitics with the layer RC of each corner) | grt-13 on the flow of `591162b` (`runs/grt-13.rst`) |
| global-route overflow | none | 0 after each of the three routes | grt-13 on the flow of `591162b` |
| detailed-routing violations | none | 0 after 8 rounds (70 minutes for the stage), with diodes placed on the global routes and the block routed globally again after each repair; route-7 the same in 80 minutes, route-6 without the new global routes in 28 rounds (4 h 23 min) | route-8 with the route stage of `34eb976` (`runs/route-8.rst`); route-7 with the same stage, route-6 on `40946ab` |
| antenna nets after detailed routing | none | 221 (route-8), against 259 (route-7) and 574 with no repair (route-3); the ECO rounds repair them on the routed wires | route-8; route-7 with the route stage of `34eb976`, route-3 on `219990c` |
| sign-off on the routed database: setup, hold, recovery | >= 0 ns | setup -0.588 ns at the slow corner (35 of 23,075 endpoints, TNS -8.2 ns) in `func` and `bist`, the five worst clock-gating checks at copies of one leaf gate; the typical corner, hold (+0.035 ns), recovery and the `shift` mode pass at every corner (signoff-3: -4.24 ns, 800 endpoints) | signoff-4 on `6244bed` on the final database of eco-5 (`runs/signoff-4.rst`; open, `signoff/pending`) |
| slew and capacitance | Liberty limits | 79 slew and 3 capacitance misses at the slow corner, 15 and 1 at the typical, 11 and 0 at the fast; the worst at SRAM address and BIST pins (1.033 ns against the macro's 0.595 ns) and SRAM data outputs (71.7 fF against 64 fF) (signoff-3: 1,371 and 56) | signoff-4 on `6244bed` (open, `signoff/pending`) |
| routing and extraction | no open net, every net extracted | two clock trunk nets in two pieces each (`clkbuf_node_1553_net`, `clkbuf_node_3169_net`), left by the second ECO round; 4 Min_Area misses on Metal4 on one of them (fails routing, LVS and parasitics) | signoff-4 on `6244bed` (`signoff/pending`) |
| placement, grid, macros, clocks, constraints, exceptions, corners, power | pass | pass (placement 3, grid 7, macros 19, clocks 33, constrained 26, sdc 31, exceptions 3, corners 15, power 5 items) | signoff-4 on `6244bed` |
| antennas | none | 15 nets break a rule (open; 80 on signoff-3) | signoff-4 on `6244bed` (open, `signoff/pending`) |
| LVS | clean | 12 of 13 items: the two open clock nets fail it (the SRAMs are black boxes) | signoff-4 on `6244bed` |
| DRC | clean | the kit's main rules: no error (3 of 3 items); extra rules (latch-up LU.c, LU.c1 among them) and density not checked, as the release does above 10,000 cells | signoff-4 on `6244bed` |
| ECO rounds on the routed database | converge | two rounds: 989 and 247 nets rerouted clean (25 and 31 min), antenna nets 245 to 36 to 15; round 1 left setup -1.266 ns on the next extraction (its repair buffered 221 nets that only the route stage's diodes took over the fanout limit) and round 2 left two clock nets open | eco-5 on `a23bb8b` (`runs/eco-5.rst`) |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | 2,108 cycles | bench `test=full_load`, CI on `4d45952` |
| bench runs on the RTL | all pass | 12 of 12 (17 of 17 items) | `signoff run --only bench`, CI on `4d45952` |
| bench on the synthesized and final netlists | all pass | 24 of 24, BIST among them | `signoff run` gatesim, signoff-4 on `6244bed` |
| line and branch coverage | 90% | passes (3 of 3 items); 98.6% of lines, 97.5% of branches when last read out, before the utterances case grew | `signoff run --only coverage`, CI on `4d45952`; percentages from CI on `339d933` |
| mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30, and 20 of 20 | signoff-4 on `6244bed` (open, `signoff/pending`) |
| equivalence with the synthesized netlist | proved | proved on the final netlist (6 of 6 items; with `scan_en` = 0) | signoff-4 on `6244bed` |
| netlist against the RTL | proved | proved on the final netlist with `scan_en` and `test_mode` held at 0 (6 of 6 items); with `test_mode` free the synthesized leaf gates' test enable differs from the RTL by design | signoff-4 on `6244bed`; `runs/cts-5.rst` |
| netlist structure | no latch, loop or unlisted constant | 7 of 7 items | signoff-4 on `6244bed` |
| clock-domain crossings | every crossing with a listed scheme | 12 of 12 items | signoff-4 on `6244bed` |
| cells | about 31,000 (estimate) | 39,444 logic cells, 9,925 buffers, 10,259 flops at `SLOTS` = 24 | CI synthesis on `339d933`; `runs/synthesis-slots.rst` |
| flops behind clock gates | at least 90% | 99.1% (10,162 flops) | `scripts/clock_gating_share.py`, CI on `4d45952` |
| starting utilization, outline | 53%, 3:2 | 50.6% (58.1% placed), core 2,699.5 x 1,814.4 um, 1.488:1 | `scripts/utilization.tcl` on place-12 (`make check-utilization`, `runs/signoff-4.rst`) |
| clock insertion delay from the corner pin | at most 3.0 ns | 2.920 ns on the final database with the flow's extraction (passes; 3.222 ns on signoff-3's database) | `scripts/clock_insertion.tcl` (`make check-clock`) on the database of signoff-4 |
| clock skew | at most 0.6 ns | 0.602 ns, as above (fails by 2 ps; 0.744 ns on signoff-3's database) | as above |
| SRAM enabled without an access | never | 0 over the twelve runs on the RTL and on the final netlist | `scripts/sram_enable_check.py` on the database of signoff-4 |
| idle power, share of full load | at most 15% | 8.7% (estimate: final netlist and the flow's SPEF, typical corner, macros left out) | `scripts/power_ratios.py` on the database of signoff-4 |
| partial-load power, share of full load | at most 35% | 10.8% (estimate, as above) | as above |
| static IR drop at full load | at most 1.6% | 0.81% on VDD, 0.79% on VSS, fed at the ten points (passes, 2 of 2 items) | `signoff run`, signoff-4 on `6244bed` |
| memory BIST, all 13 macros | passes on the final netlist | passes on the RTL and in gate-level simulation of the final netlist | bench; signoff-4 on `6244bed` |
| scan chains | 8, shifting through | 8 chains shift exactly their length (1,936 cycles) on the final netlist | `scripts/scan_shift_check.sh` on the database of signoff-4 |
| control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | `scripts/reset_x_check.sh` on the database of signoff-4 |

## RTL freeze

The RTL is frozen as of commit `339d933` (the files in `rtl/` have not changed since). The
die outline that 53% starting utilization gives is 2,730.24 x 1,844.64 um (5.036 mm2),
with a core of 2,699.52 x 1,814.40 um. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## What is open

- **Two open clock nets.** The second ECO round of the final database left two clock
  trunk nets (`clkbuf_node_1553_net`, `clkbuf_node_3169_net`, double-width rule, a new
  diode on each) in two pieces; routing, LVS and parasitics fail on them (signoff-4).
  `flow/eco.tcl`'s own check catches only nets with no wire at all
  (`scripts/eco_wire_check_test.tcl` shows it fail on such a net). The ECO stage now
  ends with `make eco-opens`: the signoff command's extraction of the last round's
  result, a route of the nets that it finds open (`flow/eco_opens.tcl`,
  `scripts/open_nets.py`) and the extraction again. That step ran by hand on round 2's
  result (ecotest-9, `runs/ecotest-9.rst`) and not yet through `make`.
- **Setup, slew and capacitance at the slow corner** (signoff-4): -0.588 ns on 35
  endpoints, the five worst clock-gating checks at copies of one leaf gate, whose CLK pin
  sees the clock about 0.8 ns before the registers that launch into the enable; 79 slew and 3 capacitance
  misses, mostly at SRAM pins with their own limits (0.595 ns, 64 fF). The extraction of
  route-8 read -0.381 ns before any ECO; the first ECO round made it -1.266 ns, since its
  repair buffered 221 nets that only the route stage's diodes took over the kit's fanout
  limit of 8 (the signoff command counts diodes as capacitance only), timing the new
  nets at the wire-load model (`runs/eco-5.rst`). `flow/eco.tcl` at the head of `main`
  holds such nets untouched during that repair. One such round by hand on route-8
  (ecotest-8, `runs/ecotest-8.rst`, not the final database) put 27 buffers in 97 nets
  instead of 246 in 221, and the signoff command on its result read setup -0.064 ns on
  one endpoint, 31 slew and 3 capacitance misses, 12 antenna nets, no open net, and hold
  passing by 0.14 ps. The stage as committed (two rounds, then `make eco-opens`) has not
  run through `make`.
  The ECO's second pass, on global-route estimates, read far better than the next
  extraction (+0.208 against -1.266 ns), for reasons not found.
- **Antennas**: 15 nets (signoff-4).
- **Clock skew**: 0.602 ns against 0.6 ns on the final database (insertion 2.920 ns,
  within 3.0 ns). The balance in `flow/clock_tree.tcl` aims roughly, measures before its
  last delay cells and takes no overshoot back; balancing on global-route estimates did
  not help (cts-7, `runs/cts-7.rst`).
- **Setup after placement** misses the flow's own 5% gate (-0.636 ns, place-12) since
  the layer RC of each corner reads long wires slower than the kit's single set did;
  the clock-tree stage ends at -0.040 ns and global route at -0.232 ns.
- DRC runs the kit's main rules only, as a release run does for a block of over 10,000
  cells, so the extra rules (one part holds the latch-up rules LU.c and LU.c1) and
  density are not checked on this block; the main rules find no error (signoff-4).
- The `rtl` check compares the netlist with `test_mode` held at 0, since synthesis ties
  the leaf gates' test enable to it (`runs/cts-5.rst`). Nothing proves the synthesized
  netlist equal to the RTL with `test_mode` at 1; the scan shift simulation and `equiv`
  (final against synthesized netlist, both values) cover part of it.
- The mutants check misses its bar (24 of 30); `signoff/pending` lists the six survivors
  and why no input exposes them.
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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make views` | later stages: clock tree, global route with repair, detailed route, the ECO rounds on the routed database (ending with `make eco-opens`), the GDS and the hand-off views (one timing view a corner, each written in a session of its own) |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, utilization) |
| `make ir-map` | the static IR-drop map from the signoff run's drop results |

`build/` holds every result and is never committed.
