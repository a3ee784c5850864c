# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Placed layout, run place-8](runs/place-8.png)

**Status: not signed off.** The RTL, the reference model, the testbench, and the flow
through placement, clock tree and global routing are in place, and every bench run passes.
Placement meets the placed-timing target once repaired, and global routing ends with no
overflow (`runs/grt-6.rst`). After the clock tree the tree banks' capture registers into
the expander miss 8.5 ns by up to 0.84 ns (2.8 ns on global-route parasitics). Detailed
routing ended with no violation after ten rounds and no antenna violation after three
antenna rounds (`runs/route-1.rst`). On that routed database the layout checks of the
signoff command pass, and setup, hold and the slew limits fail, because nothing repaired
the design after the clock tree (`runs/signoff-1.rst`). The full sign-off run has not
been made.
The table gives the state of each target.

Figures come from commit `410bc23` (CI run in a clean clone, and the place-8 run) unless
the row names another run or commit. An estimate rests on the typical corner, on parasitics
estimated from placement, or on the SRAMs' typical-only power data.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack after placement, slow corner, 5% OCV, ideal clocks | >= -0.43 ns (5% of 8.5 ns) | +0.087 ns, TNS 0 ns with the expander change (worst path now `u_search.u_expander.head` into `third_pair`); -0.099 ns before it | CI run on `339d933`; place-8 (`runs/place-8.rst`) on `410bc23` |
| setup slack after the clock tree | >= 0 ns | -0.841 ns, TNS -64.2 ns (estimate: placement parasitics) | cts-3 with long rebuffer runs removed (`runs/grt-4.rst`) |
| hold slack after the clock tree, fast corner | >= 0 ns | +0.050 ns | as above |
| setup and hold after global route | >= 0 ns | -2.79 ns and -0.42 ns, 735 slew misses (estimate: global-route parasitics, no repair) | grt-6 |
| global-route overflow | none | 0 edges | grt-5, grt-6 |
| detailed-routing violations | none | 0 after ten rounds in 4,375 s; 180 antenna violations then, repair not finished | route-1 |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | 2,108 cycles | bench `test=full_load` in CI |
| bench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` in CI |
| bench on the synthesized and placed netlists | all pass | 24 of 24 | `signoff run -D stage=3_place --only gatesim` on `13e3010` |
| line and branch coverage | 90% | 98.6% of lines, 97.5% of branches | `signoff run --only coverage` in CI |
| mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30, and 20 of 20 | `signoff run --only mutants` in CI (open, `signoff/pending`) |
| equivalence with the synthesized netlist | proved | proved on the clock-tree netlist (6 of 6 items, 34 s) | `signoff run -D stage=4_cts --only equiv` on `ce4bee9` |
| netlist structure | no latch, loop or unlisted constant | 7 of 7 items on the clock-tree netlist | `signoff run -D stage=4_cts --only structure` on `ce4bee9` |
| clock-domain crossings | every crossing with a listed scheme | 12 of 12 items on the placed netlist | `signoff run -D stage=3_place --only crossings` on `13e3010` |
| cells | about 31,000 (estimate) | 39,444 logic cells, 9,925 buffers, 10,259 flops at `SLOTS` = 24 | CI synthesis on `339d933`; `runs/synthesis-slots.rst` |
| flops behind clock gates | at least 90% | 99.0% | `scripts/clock_gating_share.py` in CI |
| starting utilization, outline | 53%, 3:2 | 50.6% (57.4% placed), core 2,699.5 x 1,814.4 um | `scripts/utilization.tcl` in CI on `339d933` |
| clock insertion delay from the corner pin | at most 3.0 ns | 2.986 ns on the routed database with extracted parasitics (3.044 ns estimated on placement parasitics in grt-2) | `scripts/clock_insertion.tcl`, `runs/signoff-1.rst` |
| clock skew | at most 0.6 ns | 0.519 ns, as above | as above |
| sign-off on the routed database: setup, hold, recovery | >= 0 ns | -5.29 ns (720 endpoints), -0.08 ns (50), -0.20 ns (16); no repair after the tree | `runs/signoff-1.rst` on `a5168e7` |
| slew and capacitance | Liberty limits | 2,160 slew and 83 capacitance misses at the slow corner | as above |
| routing, antennas, placement, grid, macros, clocks, constraints, exceptions, corners, parasitics | pass | pass (11 checks) | as above |
| SRAM enabled without an access | never | 0 over the twelve runs on the RTL | `scripts/sram_enable_check.py` in CI |
| idle power, share of full load | at most 15% | 3.7% (estimate, placed netlist of place-3, no clock tree) | `scripts/power_ratios.py` |
| partial-load power, share of full load | at most 35% | 9.2% (estimate, as above) | `scripts/power_ratios.py` |
| static IR drop at full load | at most 1.6% | 0.79% on VDD, 0.77% on VSS, fed at the ten points (routed database, RTL before `339d933`) | `signoff run --only ir`, `runs/signoff-1.rst` |
| memory BIST, all 13 macros | passes on the final netlist | passes on the RTL and in gatesim on the placed netlist | bench, gatesim |
| scan chains | 8, shifting through | 8 chains shift exactly their length on the placed netlist | `scripts/scan_shift_check.sh` in CI |
| DRC, LVS | clean | not run (a GDS was written from route-1, but the decks were not run) | |

## What is open

- Setup after the clock tree missed by up to 0.84 ns on 164 endpoints, 150 of them from
  the tree banks' capture registers into the expander's stack (`runs/grt-4.rst`). Commit
  `339d933` computes the stack update for both outcomes of the level-close decision, so
  that those registers need no gate and a shallower path (review R23). The bench, coverage
  and mutants pass on it as before, but the physical flow has not been run on it: every
  layout figure above comes from the RTL before that commit.
- Global routing repairs nothing (`runs/grt-6.rst`), so the routed database carries
  setup, hold and slew misses (`runs/signoff-1.rst`) until an ECO stage on it repairs
  them. That stage has not been written.
- The hand-off views and the full `signoff run` in the `func`, `shift` and `bist` modes
  have not been made, so function checks on the final netlist, the power ratios, DRC and
  LVS are open (IR drop passes, 0.79%), as are the project's checks on the final netlist apart from the insertion
  check. The 180 antenna violations on the routed wires cost three reroute rounds
  (`runs/route-1.rst`). Equivalence, gate-level simulation of the
  final netlist, IR drop, DRC and LVS are therefore open, as are the project's checks on
  the final netlist (power with extracted parasitics, insertion delay and skew, SRAM
  enables, scan shift, four-state reset).
- The clock tree's insertion delay is 2.986 ns against the 3.0 ns cap on the routed
  database, with little margin.
- The mutants check misses its bar (24 of 30); `signoff/pending` lists the six survivors
  and why no input exposes them.
- Configuration updates on consecutive `cfg_clk` edges can lose a BIST request; the
  interface forbids them (review R20).
- RTL freeze has not been declared. The outline (core 2,699.5 x 1,814.4 um, die
  2,730.2 x 1,844.6 um) follows the netlist until then, and the supply feed points in
  `signoff/vse.toml` are rewritten with `scripts/power_sources.tcl` when it moves.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`index.rst` lists the pages): the block, interface, search rules, microarchitecture, design review, integration notes, test plan |
| `rtl/` | SystemVerilog, one module per file, top `vse` |
| `tb/` | the self-checking top-level testbench `vse_tb.sv` with its twelve runs, a behavioural model of the clock-gate cell for our own simulations, and wrappers for the project's checks |
| `model/` | the reference model of the search, its self-check, and the generator of the test cases |
| `tests/cases/` | generated test inputs and expected results (`model/gen_cases.py`) |
| `synth/`, `constraints/`, `flow/` | Yosys synthesis, SDC by mode (`func`, `shift`, `bist`), and the block's Tcl for ORFS |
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
| `make cts`, `make grt`, `make route`, `make final`, `make views` | later stages, the GDS and the hand-off views |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, utilization) |

`build/` holds every result and is never committed.
