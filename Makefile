# vse: synthesis and the physical flow, one target a stage. Each stage keeps
# a hash of its inputs and of the previous stage's hash, and runs again when
# that hash changes, whatever the dates of its input files.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(abspath .)
BUILD := build
STAMPS := $(BUILD)/stamps
NUM_CORES := 8
export NUM_CORES

RTL ?= $(sort $(wildcard rtl/*.sv))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD)/flow
RESULTS := $(BUILD)/flow/results/ihp-sg13g2/vse/base
include flow/drt.mk
include flow/eco.mk
include flow/eco_finish.mk
include flow/eco_paths.mk
include flow/eco_patch.mk

SYNTH_INPUTS := $(RTL) synth/vse.tcl synth/abc.script
FLOORPLAN_INPUTS := flow/config.mk constraints/vse_func.sdc flow/setup.tcl \
  flow/core_size.tcl flow/floorplan.tcl flow/clock_root.tcl flow/tracks.tcl flow/layers.tcl \
  flow/rows.tcl flow/scan.tcl flow/pdn.tcl flow/checks.tcl flow/layer_rc.tcl
PLACE_INPUTS := flow/place.mk flow/place_gp.tcl flow/sram_pins.tcl flow/stitch.tcl flow/repair.tcl flow/place_repair.tcl flow/place_legal.tcl flow/check_place.tcl
CTS_INPUTS := flow/cts.mk flow/repair.tcl flow/cts_rules.tcl flow/clock_tree.tcl flow/cts.tcl constraints/vse_func.sdc
GRT_INPUTS := flow/route.mk flow/route_layers.tcl flow/grt.tcl flow/repair.tcl
ROUTE_INPUTS := flow/route.mk flow/route_layers.tcl flow/drt.mk flow/drt_antennas.tcl
ECO_INPUTS := flow/eco.mk flow/eco.tcl flow/eco_lib.tcl flow/repair.tcl flow/eco_opens.tcl scripts/open_nets.py scripts/eco_gate.py
ECO_FINISH_INPUTS := flow/eco_finish.mk flow/eco_finish.tcl flow/eco_lib.tcl flow/repair.tcl scripts/open_nets.py scripts/eco_gate.py
ECO_PATCH_INPUTS := flow/eco_patch.mk flow/eco_patch.tcl $(VSE_ECO_PATCH) flow/eco_lib.tcl flow/repair.tcl scripts/open_nets.py scripts/eco_gate.py
FINAL_INPUTS := flow/route.mk

.PHONY: all synth floorplan place cts grt route eco eco-finish eco-paths eco-patch final views early clean FORCE
all: place

# Input hash of a stage: $(1) stage, $(2) input files, $(3) previous stage
define stage_hash
$(STAMPS)/$(1).hash: FORCE $(if $(3),$(STAMPS)/$(3).hash)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(if $(3),cat $(STAMPS)/$(3).hash;) echo "$(1) $(NUM_CORES)"; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),synth))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),floorplan))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),place))
$(eval $(call stage_hash,grt,$(GRT_INPUTS),cts))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),grt))
$(eval $(call stage_hash,eco,$(ECO_INPUTS),route))
$(eval $(call stage_hash,eco_finish,$(ECO_FINISH_INPUTS),eco))
$(eval $(call stage_hash,eco_patch,$(ECO_PATCH_INPUTS),eco_finish))
$(eval $(call stage_hash,final,$(FINAL_INPUTS),eco_patch))

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@test -n "$(RTL)" || { echo "synth: no RTL"; exit 1; }
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_RTL="$(RTL)" TMPDIR=/tmp \
	  yosys -q -l $(BUILD)/synth/yosys.log -c synth/vse.tcl
	cat $(BUILD)/synth/summary.txt
	touch $@

# Floorplan: netlist into the database, core, macros, pins, scan flops, grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	cp $(BUILD)/synth/vse.v $(RESULTS)/1_2_yosys.v
	cp constraints/vse_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Placement: global placement, scan stitching, sizing, detailed placement.
# The pins are fixed by the floorplan, so the flow's pin step is a copy.
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	touch $@

# Global routing with slew, capacitance and timing repair, judged before
# detailed routing: the block's own step (flow/grt.tcl) in place of the flow's
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb && test -f $(RESULTS)/5_1_grt.sdc
	touch $@

# Detailed routing and fill
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO rounds on the routed database (VSE_ECO_ROUNDS, flow/eco.mk): each
# round takes the signoff command's extraction of its input, repairs and
# routes what changed (flow/eco.tcl). The first round's input is the routing
# stage's own result, 5_3_fillcell.odb, which stays as it is, and each later
# round's is the round before's result (5_4_eco_N.odb). The last result takes
# the place of 5_route.odb.
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_*
	input=5_3_fillcell; \
	for round in $$(seq 1 $(VSE_ECO_ROUNDS)); do \
	  signoff run signoff/vse.toml --only parasitics,slack --out $(BUILD)/signoff/eco-parasitics-$$round -D stage=$$input || true; \
	  VSE_ECO_SPEF_DIR=$(ROOT)/$(BUILD)/signoff/eco-parasitics-$$round/parasitics \
	  VSE_ECO_INPUT=$$input.odb VSE_ECO_OUTPUT=5_4_eco_$$round \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round; \
	  cat $(RESULTS)/5_4_eco_$$round.rpt; \
	  input=5_4_eco_$$round; \
	done; \
	test $$input != 5_3_fillcell
	$(MAKE) --no-print-directory eco-opens ECO_INPUT=$(RESULTS)/5_4_eco_$(VSE_ECO_ROUNDS).odb
	python3 scripts/eco_gate.py $(BUILD)/signoff/eco-parasitics-1/report.json $(BUILD)/signoff/eco-check/report.json
	touch $@

# After the ECO rounds: the signoff command's extraction, slack and antenna
# checks of the last result; the nets that it finds open or partly routed
# are routed again (flow/eco_opens.tcl) and the result checked once more.
# eco-5's second round left two clock trunk nets in pieces (signoff-4);
# on eco-6, rerouting the two that the ECO left open opened a third, so up
# to VSE_ECO_OPENS_ROUNDS rounds run. The result takes the
# place of 5_route.odb, and eco-check names the run that judged it, for
# scripts/eco_gate.py.
.PHONY: eco-opens
eco-opens:
	@test -n "$(ECO_INPUT)" || { echo "eco-opens: no ECO_INPUT"; exit 1; }
	stage=$$(basename $(ECO_INPUT) .odb); \
	signoff run signoff/vse.toml --only parasitics,slack,antenna --out $(BUILD)/signoff/eco-opens-1 -D stage=$$stage || true; \
	nets=$$(python3 scripts/open_nets.py $(BUILD)/signoff/eco-opens-1/report.json); \
	check=eco-opens-1; \
	for round in $$(seq 1 $(VSE_ECO_OPENS_ROUNDS)); do \
	  test -n "$$nets" || break; \
	  output=5_4_eco_opens$$(test $$round = 1 || echo _$$round); \
	  VSE_ECO_INPUT=$$stage.odb VSE_ECO_OUTPUT=$$output VSE_ECO_OPEN_NETS="$$nets" \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_opens.tcl RUN_LOG_NAME_STEM=$$output; \
	  stage=$$output; \
	  check=eco-opens-$$((round + 1)); \
	  signoff run signoff/vse.toml --only parasitics,slack,antenna --out $(BUILD)/signoff/$$check -D stage=$$stage || true; \
	  nets=$$(python3 scripts/open_nets.py $(BUILD)/signoff/$$check/report.json); \
	done; \
	test -z "$$nets" || { echo "eco-opens: still open after $(VSE_ECO_OPENS_ROUNDS) rounds: $$nets"; exit 1; }; \
	cp $(RESULTS)/$$stage.odb $(RESULTS)/5_route.odb; \
	ln -sfn $$check $(BUILD)/signoff/eco-check

# The signoff command's extraction, slack and antenna check of an ECO
# script's result: $(1) name in messages, $(2) the result's stem, $(3) the
# check's folder, $(4) the folder of the check that it is gated against. The
# result must have no open net and be no worse in setup or hold
# (scripts/eco_gate.py).
define eco_check
	signoff run signoff/vse.toml --only parasitics,slack,antenna --out $(BUILD)/signoff/$(3) -D stage=$(2) || true
	nets=$$(python3 scripts/open_nets.py $(BUILD)/signoff/$(3)/report.json); \
	test -z "$$nets" || { echo "$(1): open nets: $$nets"; exit 1; }
	python3 scripts/eco_gate.py $(BUILD)/signoff/$(4)/report.json $(BUILD)/signoff/$(3)/report.json
endef

# Finishing rounds on the ECO stage's result (flow/eco_finish.tcl): drive
# buffers on the slew misses left and sizing for setup, on the signoff
# command's extraction of that result, VSE_ECO_FINISH_ROUNDS times
# (flow/eco_finish.mk), each round on the result of the one before. Its input
# is the ECO stage's own result, which stays as it is: the last open-net
# repair if there was one, otherwise the last round. Its result is checked by
# the signoff command (finish-check) and must have no open net. The ECO stage
# and this round are judged together against the routed database that the ECO
# started from (scripts/eco_gate.py on eco-parasitics-1): on eco-10's result
# the round took setup from -0.018 to +0.089 ns and hold from +0.0081 to
# +0.0079 ns (finish-1), which a gate against its own input refuses. Its own
# figures before and after stand in finish-parasitics and finish-check. The
# result then takes the place of 5_route.odb.
eco-finish: $(STAMPS)/eco_finish.done
$(STAMPS)/eco_finish.done: $(STAMPS)/eco_finish.hash $(STAMPS)/eco.done
	rm -f $(RESULTS)/5_5_*
	input=$$(ls $(RESULTS)/5_4_eco_opens*.odb 2>/dev/null | sort -V | tail -1 || true); \
	input=$$(basename $${input:-5_4_eco_$(VSE_ECO_ROUNDS).odb} .odb); \
	test -f $(RESULTS)/$$input.odb || { echo "eco-finish: no $$input.odb"; exit 1; }; \
	for round in $$(seq 1 $(VSE_ECO_FINISH_ROUNDS)); do \
	  tag=$$(test $$round = 1 || echo _$$round); output=5_5_finish$$tag; \
	  echo "eco-finish: round $$round, input $$input, output $$output"; \
	  signoff run signoff/vse.toml --only parasitics,slack --out $(BUILD)/signoff/finish-parasitics$$tag -D stage=$$input || true; \
	  VSE_ECO_SPEF_DIR=$(ROOT)/$(BUILD)/signoff/finish-parasitics$$tag/parasitics \
	  VSE_ECO_INPUT=$$input.odb VSE_ECO_OUTPUT=$$output \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=$$output; \
	  cat $(RESULTS)/$$output.rpt; \
	  input=$$output; \
	done; \
	echo $$input > $(BUILD)/signoff/finish-last
	$(call eco_check,eco-finish,$$(cat $(BUILD)/signoff/finish-last),finish-check,eco-parasitics-1)
	cp $(RESULTS)/$$(cat $(BUILD)/signoff/finish-last).odb $(RESULTS)/5_route.odb
	touch $@

# One ECO script on the finishing rounds' result, with the signoff command's
# extraction of that result (finish-check): $(1) name in messages, $(2) the
# script in flow/, $(3) output stem, $(4) the signoff check's folder, $(5)
# extra environment. Its input is the finishing rounds' own result, named in
# finish-last, so that a rerun starts from the same database. The result is
# checked by the signoff command, must have no open net and be no worse in
# setup or hold than its input (scripts/eco_gate.py on finish-check).
define eco_on_finish
	rm -f $(RESULTS)/$(3)*
	input=$$(cat $(BUILD)/signoff/finish-last); \
	test -f $(RESULTS)/$$input.odb || { echo "$(1): no $$input.odb"; exit 1; }; \
	test -s $(BUILD)/signoff/finish-check/parasitics/slow_1p08V_125C.spef || { echo "$(1): no extraction in finish-check"; exit 1; }; \
	VSE_ECO_SPEF_DIR=$(ROOT)/$(BUILD)/signoff/finish-check/parasitics $(5) \
	VSE_ECO_INPUT=$$input.odb VSE_ECO_OUTPUT=$(3) \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(2) RUN_LOG_NAME_STEM=$(3)
	cat $(RESULTS)/$(3).rpt
	$(call eco_check,$(1),$(3),$(4),finish-check)
endef

# Long nets of the worst setup paths routed again on the finishing rounds'
# result (flow/eco_paths.tcl, settings in flow/eco_paths.mk). Not a stage of
# the flow: on signoff-16 its result read setup -0.193 ns against its input's
# -0.107 ns, since the nets took Metal4 round the tree column again, and its
# gate refused it (runs/signoff-16.rst). It leaves 5_route.odb as it is; the
# result and its check stay in 5_6_paths.odb and build/signoff/paths-check.
eco-paths: $(STAMPS)/eco_finish.done
	$(call eco_on_finish,eco-paths,eco_paths.tcl,5_6_paths,paths-check,)

# Logic patch on the finishing rounds' result (flow/eco_patch.tcl with the
# patch VSE_ECO_PATCH, flow/eco_patch.mk), checked in patch-check; its result
# then takes the place of 5_route.odb. The patch names the cells of one
# database and stops on any other (runs/signoff-17.rst).
eco-patch: $(STAMPS)/eco_patch.done
$(STAMPS)/eco_patch.done: $(STAMPS)/eco_patch.hash $(STAMPS)/eco_finish.done
	$(call eco_on_finish,eco-patch,eco_patch.tcl,5_7_patch,patch-check,VSE_ECO_PATCH=$(ROOT)/$(VSE_ECO_PATCH))
	cp $(RESULTS)/5_7_patch.odb $(RESULTS)/5_route.odb
	touch $@

# Final database, GDS and reports
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco_patch.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-final
	$(ORFS) do-gds
	touch $@

# Hand-off views of the final database (flow/views.tcl) in build/views: GDS,
# LEF, netlists with and without supply pins, the SDC of each mode, and at
# each corner the signoff command's extraction and a Liberty model. Every
# model is written in sessions of its own with that corner alone loaded:
# with several loaded, the fast view gets the slow clock-to-output, which
# hides hold misses at the chip level. view-files takes any database with
# its extraction, e.g. VIEWS_ODB=... VIEWS_SPEF_DIR=.../parasitics
VIEWS := $(BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SPEF_DIR ?= $(BUILD)/signoff/views-parasitics/parasitics
VIEWS_RUN = VSE_VIEWS_ODB=$(VIEWS_ODB) VSE_VIEWS_DIR=$(VIEWS)

.PHONY: view-files check-views
views: final
	signoff run signoff/vse.toml --only parasitics --out $(BUILD)/signoff/views-parasitics || true
	$(MAKE) --no-print-directory view-files

view-files:
	@for corner in $(VIEWS_CORNERS); do \
	  test -s $(VIEWS_SPEF_DIR)/$$corner.spef || { echo "views: no $(VIEWS_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	$(VIEWS_RUN) openroad -no_init -exit flow/views.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }
	grep '^views:' $(VIEWS)/logs/abstract.log
	pids=""; for corner in $(VIEWS_CORNERS); do \
	  ( for step in slews model; do \
	      $(VIEWS_RUN) VSE_VIEWS_CORNER=$$corner VSE_VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef VSE_VIEWS_STEP=$$step \
	        openroad -no_init -exit flow/views.tcl > $(VIEWS)/logs/$$corner.$$step.log 2>&1 \
	        || { tail -20 $(VIEWS)/logs/$$corner.$$step.log; exit 1; }; \
	    done ) & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	grep -h '^views:' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/logs/$(corner).slews.log $(VIEWS)/logs/$(corner).model.log)
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS)/vse_$$corner.spef; done
	cp $(VIEWS_GDS) $(VIEWS)/vse.gds
	cp constraints/vse_func.sdc constraints/vse_shift.sdc constraints/vse_bist.sdc $(VIEWS)/
	cd $(VIEWS) && for view in vse.gds vse.lef vse.v vse_pg.v $(foreach corner,$(VIEWS_CORNERS),vse_$(corner).lib vse_$(corner).spef); do \
	  test -s $$view || { echo "views: no $$view"; exit 1; }; \
	done

# Each Liberty model read back with the LEF, against flat timing of the
# database at its own corner (scripts/views_check.sh)
check-views:
	scripts/views_check.sh $(VIEWS) $(VIEWS_ODB) $(VIEWS_SPEF_DIR)

# The signoff command's early checks on the placed database
early: place
	signoff run signoff/vse.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(STAMPS)

# The project's own checks, for what the signoff command does not measure
.PHONY: test bench model cases check-reset check-sram check-scan check-gating check-clock \
  check-power check-utilization ir-map signoff power-report check-bist
model:
	python3 -m unittest model.test_model

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/vse.toml --only lock,design,bench --out $(BUILD)/signoff/bench

check-reset: synth
	scripts/reset_x_check.sh
	scripts/reset_x_check.sh $(RESULTS)/6_final.odb

check-sram:
	python3 scripts/sram_enable_check.py
	python3 scripts/sram_enable_check.py --odb $(RESULTS)/6_final.odb

check-scan:
	scripts/scan_shift_check.sh $(RESULTS)/6_final.odb

check-gating: synth
	python3 scripts/clock_gating_share.py $(BUILD)/synth/vse.v

# Clock insertion and spread on the signoff command's extraction of the
# final database at the slow corner
CLOCK_SPEF ?= $(BUILD)/signoff/vse/parasitics/slow_1p08V_125C.spef
check-clock:
	@echo "check-clock: $(CLOCK_SPEF)"
	ODB=$(RESULTS)/6_final.odb SPEF=$(CLOCK_SPEF) openroad -no_init -exit scripts/clock_insertion.tcl

# Power of the three workloads on the final netlist with the signoff command's
# extraction of each corner; check-power fails on a share over its limit
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_PARASITICS ?= $(BUILD)/signoff/vse/parasitics
POWER_TABLE ?= $(BUILD)/power/power_report.txt
check-power power-report:
	python3 scripts/power_ratios.py --odb $(POWER_ODB) --parasitics $(POWER_PARASITICS) --table $(POWER_TABLE)

# Memory BIST on the final netlist, each macro by name, and once more with a
# stuck data bit in each macro in turn
BIST_ODB ?= $(RESULTS)/6_final.odb
check-bist:
	python3 scripts/bist_check.py --odb $(BIST_ODB)

check-utilization: place
	ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/utilization.tcl

# Static IR-drop map from the signoff run's drop results
IR_DIR ?= $(BUILD)/signoff/vse/ir
IR_MAP ?= $(BUILD)/signoff/vse/ir_map.png
IR_CONFIG ?= signoff/vse.toml
ir-map:
	python3 scripts/ir_map.py $(IR_DIR) --out $(IR_MAP) --config $(IR_CONFIG)

# Every level from a clean checkout to GDS, the signoff command and our checks.
# The signoff command writes its figures to runs/signoff.csv (--record).
SIGNOFF_ARGS ?= --record -j $(NUM_CORES)
signoff: views
	verdict=0; signoff run signoff/vse.toml $(SIGNOFF_ARGS) || verdict=$$?; \
	checks=0; $(MAKE) -k check-reset check-sram check-scan check-gating check-clock check-power \
	  check-bist check-views check-utilization ir-map || checks=$$?; \
	test $$verdict = 0 && test $$checks = 0

# The command that CI runs
test:
	bash .ci/run
