# VSE search engine

VSE is the search back end of a voice-command recognizer. Every 10 ms frame it takes
1,024 senone scores from the acoustic-model accelerator on its west side and runs a
Viterbi beam search over a lexical tree of three-state triphone HMMs, for a 256-word
vocabulary with a bigram language model applied through word-conditioned tree copies.
At the end of an utterance the words of the best hypothesis leave on the north edge. The
block is implemented flat in IHP SG13G2 at 8.5 ns (117.6 MHz) with 13 SRAM macros.

![Placed layout, run place-5](runs/place-5.png)

**Status: not signed off.** The RTL, the reference model, the testbench and the flow
through placement are in place, and every bench run passes. Placement misses the clock
by several nanoseconds in the RTL's deepest paths, and the clock tree, routing, GDS and
the full sign-off run have not been done yet. The table gives the state of each target.

Figures come from commit `bf5872d` (CI run, recorded as `runs/place-5.rst`) unless the
row names another run. An estimate rests on the typical corner, on parasitics estimated
from placement, or on the SRAMs' typical-only power data.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack, core clock, slow corner, 5% OCV | >= 0 ns at 8.5 ns | -7.84 ns after placement, before timing repair | place-5 |
| hold slack, fast corner | >= 0 ns | -0.61 ns after placement, before repair | place-5 |
| worst-case frame of 1,024 HMMs | under 2,500 cycles | 2,108 cycles | bench `test=full_load` in CI |
| bench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` in CI |
| mutants caught | 26 of 30, and 14 of 20 in control | 23 of 30, and 19 of 20 | `signoff run --only mutants` in CI (open, `signoff/pending`) |
| cells | about 31,000 (estimate) | 37,905 logic cells, 9,971 buffers, 9,958 flops at `SLOTS` = 24 | CI synthesis; `runs/synthesis-slots.rst` |
| flops behind clock gates | at least 90% | 99.0% | `scripts/clock_gating_share.py` in CI |
| starting utilization, outline | 53%, 3:2 | 51.2% (57.6% placed), 2,639.5 x 1,814.4 um | `scripts/utilization.tcl` in CI |
| clock insertion delay from the corner pin | at most 3.0 ns | 2.81 ns with the block's own tree on an earlier placement, not the current RTL's (stock tree: 6.03 ns) | cts-1c, `scripts/clock_insertion.tcl` (estimate: placement parasitics) |
| clock skew | at most 0.6 ns | 0.29 ns (stock tree: 1.22 ns) | as above |
| SRAM enabled without an access | never | 0 over the twelve runs on the RTL | `scripts/sram_enable_check.py` in CI |
| idle power, share of full load | at most 15% | 3.7% (estimate, placed netlist of place-3, no clock tree) | `scripts/power_ratios.py` |
| partial-load power, share of full load | at most 35% | 9.2% (estimate, as above) | `scripts/power_ratios.py` |
| static IR drop at full load | at most 1.6% | not run | |
| memory BIST, all 13 macros | passes on the final netlist | passes on the RTL (`test=bist`); netlist not run | bench in CI |
| scan chains | 8, shifting through | 8 chains shift exactly their length on the placed netlist | `scripts/scan_shift_check.sh` in CI |
| DRC, LVS, antennas | clean | not run (no GDS yet) | |

## What is open

- Setup timing after placement misses 8.5 ns in the expander's bank and level selects
  (`runs/place-5.rst`). The flow repairs timing only after the clock tree, and no flow
  run has reached that stage yet.
- Routing, GDS, hand-off views and the full `signoff run` in the `func`, `shift` and `bist` modes have not been run. Crossings,
  equivalence, gate-level simulation, coverage, IR drop, DRC and LVS are therefore open.
- The mutants check misses its bar (23 of 30); `signoff/pending` lists the survivors and
  which of them no input can expose.
- The block's own clock tree (`flow/clock_tree.tcl`, `runs/cts-1.rst`) meets insertion and
  skew on an earlier placement, but has not been run on the current RTL or routed.
- The outline (2,639.5 x 1,814.4 um) follows the netlist and moves when the RTL grows, so
  the supply feed points in `signoff/vse.toml` are rewritten with
  `scripts/power_sources.tcl` until the outline is frozen.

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
| `make test` | what CI runs (`bash .ci/run`): signoff's lock, design, bench and mutants checks, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the twelve bench runs under the signoff command |
| `make model`, `make cases` | the model's self-check; regenerate the test cases |
| `make synth`, `make floorplan`, `make place` | one flow stage each, redone when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make views` | later stages and the hand-off views |
| `make signoff` | every stage to GDS, the signoff command and the project's checks |
| `make check-*` | the project's checks one by one (reset, sram, scan, gating, clock, power, utilization) |

`build/` holds every result and is never committed.
