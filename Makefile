SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Tool commands live in the make include of tools/; the layout stages' scripts
# and their settings come from flow/layout.mk, which is read first so that its
# plain assignments win over the defaults below.
include tools/tools.mk
-include flow/layout.mk

BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export PLATFORM_DIR

LEVELS := partition top
LAYOUT_STAGES := floorplan place cts route eco final
ECO_LEVELS := partition top
partition_DESIGN := vsu_partition
top_DESIGN := vsu_top

# DESIGN FILES
json_list = $(shell $(PYTHON) -c 'import json, functools; v = functools.reduce(dict.get, "$(2)".split("."), json.load(open("$(1)"))); print(v if isinstance(v, str) else " ".join(v))')

partition_RTL := $(call json_list,designs/vsu_partition.json,files)
top_RTL := $(call json_list,designs/vsu_top.json,files)
BENCH_FILES := $(call json_list,designs/vsu_top.json,bench.files)
BENCH_TOP := $(call json_list,designs/vsu_top.json,bench.top)
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; [print(p.replace(" ", ",")) for p in json.load(open("designs/vsu_top.json"))["bench"]["plusargs"]]')

partition_SDC := constraints/vsu_partition.func.sdc constraints/vsu_partition.shift.sdc constraints/vsu_partition.sdc
top_SDC := constraints/vsu_top.func.sdc constraints/vsu_top.shift.sdc constraints/vsu_top.sdc

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, not
# their dates. Each stamp holds a sum over both and is rewritten only when the
# sum differs. Stage targets depend on stamps alone, and make looks at a
# stamp's date again after its recipe, so an unchanged stamp stops the chain.
define stamp_recipe
@mkdir -p $(STAMPS)
@{ printf '%s\n' $(foreach word,$(2),'$(word)'); sha256sum $(sort $(1)); } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# The partition is built whole. The top is built with the partition as a black
# box, read from the partition's slow timing view.
partition_SYNTH_SDC := constraints/vsu_partition.func.sdc
top_SYNTH_SDC := constraints/vsu_top.func.sdc
partition_SYNTH_WORDS :=
# The output FIFO's bank select copies and last flag sit at the output pins
# and load on out_ready. A gate of their own would clock them ahead of the
# plain tree and take that from the enable path, so they keep a multiplexer.
top_UNGATED := u_output_fifo.g_head_half*.bank_q* u_output_fifo.head_last_q u_output_fifo.last_bank_q
top_SYNTH_WORDS = blackbox=vsu_partition lib=$(partition_VIEW_SLOW) $(foreach name,$(top_UNGATED),ungated=$(name))

define synth_stage
$(STAMPS)/$(1)-synth.sha: FORCE
	$$(call stamp_recipe,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$(if $$(filter top,$(1)),$$(partition_VIEW_SLOW)),$$(SYNTH) top=$$($(1)_DESIGN) $$($(1)_SYNTH_WORDS) $$($(1)_SYNTH_SDC))

$(BUILD)/$(1)/synth.v: $(STAMPS)/$(1)-synth.sha
	@mkdir -p $$(@D)
	$$(SYNTH) top=$$($(1)_DESIGN) out=$(BUILD)/$(1)/synth sdc=$$($(1)_SYNTH_SDC) $$($(1)_SYNTH_WORDS) $$($(1)_RTL) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	cp $(BUILD)/$(1)/synth/synth.v $$@
	@cat $(BUILD)/$(1)/synth/counts.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))

# LAYOUT STAGES
# Hooks for flow/layout.mk, for each LEVEL and STAGE:
#   LEVEL_STAGE_SCRIPT  the layout script (default flow/LEVEL/STAGE.tcl)
#   LEVEL_STAGE_INPUTS  further files whose content the stage depends on (pin files, shared scripts)
#   LEVEL_STAGE_OUTPUT  the database that the stage writes (default build/LEVEL/STAGE.odb)
#   LEVEL_STAGE_ENV     further NAME=VALUE settings for the script
# A script finds its own input in INPUT (the previous stage's output, or the
# netlist), writes OUTPUT, and reads the rest from the variables below.
partition_VIEW_SLOW ?= $(BUILD)/partition/views/vsu_partition_slow.lib
partition_VIEWS ?= $(BUILD)/partition/views/vsu_partition.lef $(foreach corner,slow typical fast,$(BUILD)/partition/views/vsu_partition_$(corner).lib)
partition_BLOCK_ENV :=
top_BLOCK_ENV = BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" BLOCK_LIBS="$(partition_VIEW_SLOW)"

# The top is synthesized against the partition's slow view, so a build from a
# clean checkout writes the view first. This line must follow the view's name,
# because make expands a prerequisite as it reads the rule.
$(STAMPS)/top-synth.sha: | $(partition_VIEW_SLOW)

define layout_stage
$(1)_$(2)_SCRIPT ?= flow/$(1)/$(2).tcl
$(1)_$(2)_INPUTS ?= flow/setup.tcl
$(1)_$(2)_OUTPUT ?= $(BUILD)/$(1)/$(2).odb
$(1)_$(2)_ENV ?=

$(STAMPS)/$(1)-$(2).sha: FORCE | $(3)
	$$(call stamp_recipe,$(3) $$($(1)_$(2)_SCRIPT) $$($(1)_$(2)_INPUTS) $$($(1)_SDC) $$(if $$(filter top,$(1)),$$(partition_VIEWS)),$$(LAYOUT) $$($(1)_$(2)_ENV))

$$($(1)_$(2)_OUTPUT): $(STAMPS)/$(1)-$(2).sha
	@mkdir -p $(BUILD)/$(1)
	@test -f $$($(1)_$(2)_SCRIPT) || { echo "missing layout script $$($(1)_$(2)_SCRIPT)"; exit 1; }
	LEVEL=$(1) DESIGN=$$($(1)_DESIGN) BUILD_DIR=$(BUILD)/$(1) THREADS=$$(LAYOUT_THREADS) \
	  NETLIST=$(BUILD)/$(1)/synth.v INPUT=$(3) OUTPUT=$$@ \
	  SDC_FUNC=constraints/$$($(1)_DESIGN).func.sdc SDC_SHIFT=constraints/$$($(1)_DESIGN).shift.sdc \
	  $$($(1)_BLOCK_ENV) $$($(1)_$(2)_ENV) \
	  $$(LAYOUT) -log $(BUILD)/$(1)/$(2).log $$($(1)_$(2)_SCRIPT)

.PHONY: $(2)-$(1)
$(2)-$(1): $$($(1)_$(2)_OUTPUT)
endef

# Each stage reads the one before it, and the floorplan reads the netlist. A
# level in ECO_LEVELS has an ECO stage on the routed database, which the final
# stage reads. The final stage writes the DEF that sign-off reads.
partition_final_OUTPUT ?= $(BUILD)/partition/final.def
top_final_OUTPUT ?= $(BUILD)/top/final.def
$(foreach level,$(LEVELS),\
  $(eval $(call layout_stage,$(level),floorplan,$(BUILD)/$(level)/synth.v))\
  $(eval $(call layout_stage,$(level),place,$($(level)_floorplan_OUTPUT)))\
  $(eval $(call layout_stage,$(level),cts,$($(level)_place_OUTPUT)))\
  $(eval $(call layout_stage,$(level),route,$($(level)_cts_OUTPUT)))\
  $(if $(filter $(level),$(ECO_LEVELS)),\
    $(eval $(call layout_stage,$(level),eco,$($(level)_route_OUTPUT)))\
    $(eval $(call layout_stage,$(level),final,$($(level)_eco_OUTPUT))),\
    $(eval $(call layout_stage,$(level),final,$($(level)_route_OUTPUT)))))

# The top needs the partition's views, so its floorplan waits for them.
$(STAMPS)/top-floorplan.sha: | $(partition_VIEWS)

# HAND-OFF STAGES
# Views (LEF and Liberty of the partition for each corner) and the merged GDS.
# Their recipes come from flow/layout.mk as LEVEL_views_RECIPE and
# LEVEL_gds_RECIPE, with LEVEL_views_INPUTS and LEVEL_gds_INPUTS as further inputs.
partition_GDS ?= $(BUILD)/partition/final.gds
top_GDS ?= $(BUILD)/top/final.gds
top_VIEWS :=

# LEVEL_VIEWS_FROM names the database that the views are written from, the
# final one by default. A placed database lets the top start early.
partition_VIEWS_FROM ?= $(partition_final_OUTPUT)
top_VIEWS_FROM ?= $(top_final_OUTPUT)

define handoff_stages
$(STAMPS)/$(1)-views.sha: FORCE | $$($(1)_VIEWS_FROM)
	$$(call stamp_recipe,$$($(1)_VIEWS_FROM) $$($(1)_SDC) $$($(1)_views_INPUTS),$$(LAYOUT))

$(STAMPS)/$(1)-gds.sha: FORCE | $$($(1)_final_OUTPUT)
	$$(call stamp_recipe,$$($(1)_final_OUTPUT) $$($(1)_gds_INPUTS),$$(LAYOUT))

$(if $($(1)_VIEWS),$$($(1)_VIEWS) &: $(STAMPS)/$(1)-views.sha
	@test -n '$$(value $(1)_views_RECIPE)' || { echo "no $(1)_views_RECIPE in flow/layout.mk"; exit 1; }
	$$($(1)_views_RECIPE))

$$($(1)_GDS): $(STAMPS)/$(1)-gds.sha
	@test -n '$$(value $(1)_gds_RECIPE)' || { echo "no $(1)_gds_RECIPE in flow/layout.mk"; exit 1; }
	$$($(1)_gds_RECIPE)

.PHONY: views-$(1) gds-$(1)
views-$(1): $$($(1)_VIEWS)
gds-$(1): $$($(1)_GDS)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_stages,$(level))))

# The partition's hand-off gathers what the top's layout, flat timing and scan
# simulation read. The SPEF is the same extraction at every corner, since the
# kit has one set of rules, and the mode constraints come with the common file
# that they source.
HANDOFF_DIR := $(BUILD)/handoff/partition

.PHONY: handoff-partition
handoff-partition: $(partition_final_OUTPUT) $(partition_GDS) $(partition_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(partition_GDS) $(HANDOFF_DIR)/vsu_partition.gds
	cp $(BUILD)/partition/views/vsu_partition.lef $(HANDOFF_DIR)/vsu_partition.lef
	cp $(BUILD)/partition/final.v $(HANDOFF_DIR)/vsu_partition.v
	for corner in slow typical fast; do \
	  cp $(BUILD)/partition/views/vsu_partition_$$corner.lib $(HANDOFF_DIR)/vsu_partition_$$corner.lib; \
	  cp $(BUILD)/partition/final_$$corner.spef $(HANDOFF_DIR)/vsu_partition_$$corner.spef; \
	done
	cp $(partition_SDC) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum vsu_partition* > SHA256SUMS
	@ls -l $(HANDOFF_DIR)

# SIGN-OFF
# One whole run at a time: the partition first, since the top's levels check
# reads its verdict. The top runs with four jobs, since its drc, mutants and
# timing checks together outgrow the machine's memory at eight. Every step
# runs even after a miss, then the own checks, and the target fails if any did.
SIGNOFF_PARTITION_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 4
OWN_CHECKS := check-latency check-tag-wrap check-reset-x check-apb-reset equiv-partition equiv-top \
  check-scan-shift-partition check-scan-shift-top check-cell-mix \
  check-floorplan-final-partition check-floorplan-final-top check-flat
.PHONY: signoff signoff-partition signoff-top own-checks
signoff: $(partition_final_OUTPUT) $(partition_GDS) $(top_final_OUTPUT) $(top_GDS)
	@failed=""; \
	for step in signoff-partition signoff-top $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "step $$step: pass"; \
	  else echo "step $$step: FAIL"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off, failed:$$failed"; exit 1; fi; \
	echo "every level passed sign-off and every own check passed"

signoff-partition: $(partition_final_OUTPUT) $(partition_GDS)
	signoff run signoff/vsu_partition.toml -j $(SIGNOFF_PARTITION_JOBS)

signoff-top: $(top_final_OUTPUT) $(top_GDS)
	signoff run signoff/vsu_top.toml -j $(SIGNOFF_TOP_JOBS)

own-checks:
	@failed=""; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "step $$step: pass"; \
	  else echo "step $$step: FAIL"; failed="$$failed $$step"; fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# DROP ESTIMATE
# The top's static drop on its floorplan, with each partition drawing the
# power of its own sign-off run, for judging a grid before layout. Sign-off's
# IR check is the measure; this estimate read 2.5% where it read 6.6%.
PARTITION_POWER_W ?= 0.0788
.PHONY: ir-estimate-top
ir-estimate-top: $(BUILD)/top/floorplan.odb
	@mkdir -p $(BUILD)/top/reports
	BUILD_DIR=$(BUILD)/top THREADS=$(LAYOUT_THREADS) INPUT=$(BUILD)/top/floorplan.odb OUT=$(BUILD)/top/reports/ir_estimate.txt \
	  PARTITION_POWER_W=$(PARTITION_POWER_W) TOP_POWER_W=0 BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" \
	  $(LAYOUT) -log $(BUILD)/top/ir_estimate.log flow/top/ir_estimate.tcl > /dev/null
	@cat $(BUILD)/top/reports/ir_estimate.txt

# EARLY CHECKS
# Constraints and taps on the placed database where there is one, else on the netlist.
partition_EARLY_DEF ?= $(BUILD)/partition/place.def
top_EARLY_DEF ?= $(BUILD)/top/place.def
early_input = $(or $(wildcard $($(1)_EARLY_DEF)),$(BUILD)/$(1)/synth.v)

.PHONY: early early-partition early-top
early: early-partition early-top

early-partition: $(BUILD)/partition/synth.v
	signoff run signoff/vsu_partition.toml --early $(call early_input,partition) --out $(BUILD)/signoff/vsu_partition.early

early-top: $(BUILD)/top/synth.v
	signoff run signoff/vsu_top.toml --early $(call early_input,top) --out $(BUILD)/signoff/vsu_top.early

# EQUIVALENCE
# The netlist that is proved is the one written by the last layout stage that
# the level's flow has a script for, and the synthesized one only for a level
# with no layout script. A stage writes its netlist beside its database, so the
# netlist is made by the stage. Only a proof passes.
equiv_last_stage = $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $($(1)_$(stage)_SCRIPT)),$(stage))))
equiv_netlist = $(if $(call equiv_last_stage,$(1)),$(basename $($(1)_$(call equiv_last_stage,$(1))_OUTPUT)).v,$(BUILD)/$(1)/synth.v)
partition_EQUIV_NETLIST ?= $(call equiv_netlist,partition)
top_EQUIV_NETLIST ?= $(call equiv_netlist,top)
partition_CLOCKS := clk
top_CLOCKS := clk pclk
partition_BOXES :=
top_BOXES := vsu_partition
partition_RESETS := rst_n
top_RESETS := rst_n presetn

# An x of the RTL may take any value in the partition's netlist. Its reads past
# the end of an array (the input FIFO's store, the window's new indices, the
# allocator's recent slots) give x in simulation and any value in the netlist,
# and with x held free the proof runs out of budget on the input FIFO's front
# registers. The top's proofs pass with x held free, the stronger claim.
partition_EQUIV_X := dont_care
top_EQUIV_X := free

# Scan insertion drives the scan outputs, which the proof of a layout netlist
# leaves out. Each partition's scan input stays on its top pin, as in the RTL.
partition_EQUIV_SCAN_OUTPUTS = $(if $(filter %/synth.v,$(partition_EQUIV_NETLIST)),,scan_out)
top_EQUIV_SCAN_OUTPUTS = $(if $(filter %/synth.v,$(top_EQUIV_NETLIST)),,scan_out)
partition_EQUIV_SCAN_PINS :=
top_EQUIV_SCAN_PINS :=

# A layout netlist is proved against the level's synthesized netlist, which is
# proved against the RTL, because the clock gates' clones leave the search
# against the RTL without an answer.
equiv_via = $(if $(filter %/synth.v,$($(1)_EQUIV_NETLIST)),,$(BUILD)/$(1)/synth.v)
partition_EQUIV_VIA = $(call equiv_via,partition)
top_EQUIV_VIA = $(call equiv_via,top)

define equiv_target
.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV_NETLIST)
	$$(call equiv_recipe,$$($(1)_DESIGN),$$($(1)_RTL),$$($(1)_EQUIV_NETLIST),$(BUILD)/$(1)/synth/hints,$(BUILD)/$(1)/equiv,$$($(1)_CLOCKS),$$($(1)_BOXES),$$($(1)_RESETS),$$($(1)_EQUIV_X),$$($(1)_EQUIV_SCAN_OUTPUTS),$$($(1)_EQUIV_SCAN_PINS),$$($(1)_EQUIV_VIA))

$(if $(filter %/synth.v,$($(1)_EQUIV_NETLIST)),,$($(1)_EQUIV_NETLIST): $($(1)_$(call equiv_last_stage,$(1))_OUTPUT)
	@test -f $$@ || { echo "the $(call equiv_last_stage,$(1)) stage wrote no $$@"; exit 1; })
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_target,$(level))))

# Both proofs run in CI after the layout steps.
ci ci-steps: CI_STEPS += equiv-partition equiv-top

# TESTBENCH
# Each run of the design file's bench, on the RTL, with the project's own model of the clock gate.
.PHONY: bench
bench:
	@mkdir -p $(BUILD)/bench
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BUILD)/bench/$${run//[+=,]/_}.log; \
	  $(SIM) --top $(BENCH_TOP) $(top_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) $${run//,/ } > $$log 2>&1 || true; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run: $$(grep -m1 'BENCH FAIL\|Error' $$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# The sign-off command's checks of the sources: lock, design, bench, mutants and,
# from RTL freeze on, coverage.
SIGNOFF_JOBS ?= 8
.PHONY: bench-signoff
bench-signoff:
	signoff run signoff/vsu_partition.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vsu_partition.bench
	signoff run signoff/vsu_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vsu_top.bench

# OWN CHECKS
# The floorplan and scan targets of each placed level, the same check on
# planted faults, the placed-slack gate against the pending list, latency and
# the tag-wrap run.
.PHONY: check-floorplan-partition check-floorplan-top check-floorplan-faults check-slack check-latency check-tag-wrap
check-floorplan-partition: $(BUILD)/partition/place.odb
	LEVEL=partition DEF=$(BUILD)/partition/place.def $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl \
	  > $(BUILD)/partition/floorplan_check.log 2>&1 || { grep -v '^pass' $(BUILD)/partition/floorplan_check.log | tail -20; exit 1; }
	@tail -1 $(BUILD)/partition/floorplan_check.log

check-floorplan-top: $(BUILD)/top/place.odb
	LEVEL=top DEF=$(BUILD)/top/place.def BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl \
	  > $(BUILD)/top/floorplan_check.log 2>&1 || { grep -v '^pass' $(BUILD)/top/floorplan_check.log | tail -20; exit 1; }
	@tail -1 $(BUILD)/top/floorplan_check.log

# Each planted fault must make the check fail on the item it damages.
check-floorplan-faults: $(BUILD)/partition/place.odb
	@mkdir -p $(BUILD)/checks
	@for fault in macro_turned:macro_pins_face_logic clock_moved:clock_pin_centre chain_cut:scan_chains; do \
	  name=$${fault%%:*}; item=$${fault##*:}; \
	  FAULT=$$name DEF=$(BUILD)/partition/place.def BAD_DEF=$(BUILD)/checks/$$name.def \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_fault.tcl > $(BUILD)/checks/$$name.log 2>&1; \
	  if LEVEL=partition DEF=$(BUILD)/checks/$$name.def $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl > $(BUILD)/checks/$$name.check 2>&1; then \
	    echo "floorplan check passed a layout with fault $$name"; exit 1; fi; \
	  grep -q "^FAIL  $$item" $(BUILD)/checks/$$name.check || { echo "fault $$name did not fail $$item"; exit 1; }; \
	  echo "fault $$name fails $$item"; \
	done

# Each routed level's figures join the gate once its final stage has run.
check-slack: $(BUILD)/partition/place.odb $(BUILD)/top/place.odb
	$(PYTHON) checks/slack_gate.py signoff/pending \
	  $(BUILD)/partition/reports/place_summary.txt:partition $(BUILD)/top/reports/place_summary.txt:top \
	  $(if $(wildcard $(BUILD)/partition/final.def),$(BUILD)/partition/reports/final_summary.txt:partition:final) \
	  $(if $(wildcard $(BUILD)/top/final.def),$(BUILD)/top/reports/final_summary.txt:top:final)

check-latency:
	LATENCY_FILES=tb/vsu_tb.f tests/latency/run.sh

check-tag-wrap:
	tests/tag_wrap/run.sh

# The four-state reset check, and the same run without a reset, which must fail.
.PHONY: check-reset-x
check-reset-x:
	tests/reset_x/run.sh
	@if tests/reset_x/run.sh +reset_cycles=0 > /dev/null; then echo "reset check passed a run without reset"; exit 1; fi
	@echo "reset check fails without reset, as it must"

# The APB slave with one flop held at the first pclk edge after rst_n falls.
.PHONY: check-apb-reset
check-apb-reset:
	tests/apb_reset/run.sh

# SCAN SHIFT
# Each level's netlist is written from its stitched database, the final one
# where it exists, and every chain is flushed in the simulator and compared
# with the trace of the netlist. A broken and a swapped link planted in a copy
# of the netlist must each fail. SCAN_PARTITION_NETLIST can name the final
# netlist of the partition in place of one written here.
scan_database = $(or $(wildcard $(BUILD)/$(1)/final.odb),$(wildcard $(BUILD)/$(1)/route.odb),$(BUILD)/$(1)/place.odb)
SCAN_PARTITION_NETLIST ?= $(BUILD)/scan_shift/vsu_partition.v
SCAN_TOP_NETLIST ?= $(BUILD)/scan_shift/vsu_top.v

$(BUILD)/scan_shift/vsu_%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(call scan_database,$*) || { echo "no stitched database for $*"; exit 1; }
	DATABASE=$(call scan_database,$*) NETLIST=$@ $(LAYOUT) -log $(BUILD)/scan_shift/write_$*.log tests/scan_shift/write_netlist.tcl > /dev/null
	@echo "netlist $@ from $(call scan_database,$*)"

.PHONY: check-scan-shift-partition check-scan-shift-top
check-scan-shift-partition: $(SCAN_PARTITION_NETLIST)
	SIM="$(SIM)" tests/scan_shift/run.sh partition $(SCAN_PARTITION_NETLIST)
	SIM="$(SIM)" tests/scan_shift/faults.sh partition $(SCAN_PARTITION_NETLIST)

check-scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	SIM="$(SIM)" tests/scan_shift/run.sh top $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	SIM="$(SIM)" tests/scan_shift/faults.sh top $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)

# FLAT TIMING
# The top's final netlist with every partition as its own final netlist, each
# copy's parasitics read at its instance path, one mode and corner a session.
# The func sessions also give the clock figures and the port table, which is
# held against the partition timed alone with its own constraints. A figure
# that breaks its limit passes only where signoff/pending lists it.
FLAT := $(BUILD)/flat
partition_FINAL_NETLIST ?= $(BUILD)/partition/final.v
top_FINAL_NETLIST ?= $(BUILD)/top/final.v
partition_SPEF_slow ?= $(BUILD)/partition/final_slow.spef
partition_SPEF_fast ?= $(BUILD)/partition/final_fast.spef
top_SPEF_slow ?= $(BUILD)/top/final_slow.spef
top_SPEF_fast ?= $(BUILD)/top/final_fast.spef
PARTITION_INSTANCES := $(foreach bin,0 1 2 3 4 5 6 7,u_part_$(bin))
FLAT_CORNERS := slow fast

# $(call flat_session,FOLDER,NAME,MODE,CORNER,TOP,NETLISTS,TOP_SPEF,INSTANCES,BLOCK_SPEF,SDC)
define flat_session
MODE=$(3) CORNER=$(4) TOP=$(5) NETLISTS="$(6)" TOP_SPEF=$(7) INSTANCES="$(8)" BLOCK_SPEF="$(9)" SDC="$(10)" \
  CLOCK=clk BLOCK_CLOCK_PORT=clk PORT_SKIP="clk scan_en scan_in scan_out" OUT=$(1)/$(2) \
  CLOCK_FIGURES=$(if $(filter func,$(3)),1,0) PORT_TABLE=$(if $(filter func,$(3)),1,0) \
  $(LAYOUT) -log $(1)/$(2).log checks/flat_timing.tcl > /dev/null 2>&1 \
  || { echo "flat session $(2) failed: $$(grep -m1 -E '^(FAIL|Error)' $(1)/$(2).log)"; touch $(1)/failed; }

endef

flat_expected = $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),\
    flat_setup_$(mode)_$(corner)_wns_ps flat_hold_$(mode)_$(corner)_wns_ps flat_unannotated_$(mode)_$(corner)_nets)) \
  $(foreach corner,$(FLAT_CORNERS),clock_tap_spread_$(corner)_ps clock_insertion_$(corner)_ps clock_skew_unit_$(corner)_ps \
    $(foreach instance,$(1),clock_skew_$(instance)_$(corner)_ps))

# $(call flat_summary,FOLDER,MODES,INPUTS) gathers the commit, the inputs'
# checksums, the figures, the clock and port tables and the worst paths into one file.
define flat_summary
{ echo "Flat timing at commit $$(git rev-parse --short HEAD), inputs by sha256:"; sha256sum $(sort $(3)) | cut -c1-12,65-; \
  echo; echo "FIGURES"; cat $(foreach mode,$(2),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)/figures.txt)); \
  for corner in $(FLAT_CORNERS); do echo; echo "CLOCK, $$corner"; cat $(1)/func_$$corner/clock.txt; done; \
  echo; echo "PORTS"; grep -v '^pass\|^note' $(1)/ports.txt; \
  for corner in $(FLAT_CORNERS); do echo; cat $(1)/func_$$corner/ports.txt; done; \
  echo; echo "WORST PATHS"; for mode in $(2); do for corner in $(FLAT_CORNERS); do \
    grep '^setup' $(1)/$${mode}_$$corner/paths.txt | head -3; grep '^hold' $(1)/$${mode}_$$corner/paths.txt | head -3; done; done; \
} > $(1)/summary.txt 2>&1 || touch $(1)/failed
endef

.PHONY: check-flat
check-flat:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT),partition_func_$(corner),func,$(corner),vsu_partition,$(partition_FINAL_NETLIST),$(partition_SPEF_$(corner)),,,constraints/vsu_partition.func.sdc))
	@$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT),$(mode)_$(corner),$(mode),$(corner),vsu_top,\
	  $(partition_FINAL_NETLIST) $(top_FINAL_NETLIST),$(top_SPEF_$(corner)),$(PARTITION_INSTANCES),$(partition_SPEF_$(corner)),constraints/vsu_top.$(mode).sdc)))
	@$(PYTHON) checks/figure_gate.py signoff/pending $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/figures.txt)) \
	  $(foreach name,$(call flat_expected,$(PARTITION_INSTANCES)),--expect $(name)) > $(FLAT)/gate.txt || touch $(FLAT)/failed
	@$(PYTHON) checks/port_budgets.py signoff/pending func $(foreach corner,$(FLAT_CORNERS),$(FLAT)/partition_func_$(corner)/ports.txt $(FLAT)/func_$(corner)/ports.txt) \
	  > $(FLAT)/ports.txt || touch $(FLAT)/failed
	@$(call flat_summary,$(FLAT),func shift,$(partition_FINAL_NETLIST) $(top_FINAL_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(partition_SPEF_$(corner)) $(top_SPEF_$(corner))) constraints/vsu_top.sdc constraints/vsu_partition.sdc)
	@grep -h -v '^pass\|^note' $(FLAT)/gate.txt $(FLAT)/ports.txt || true
	@if [ -e $(FLAT)/failed ]; then echo "flat check failed ($(FLAT))"; exit 1; fi
	@echo "flat check passed: $(FLAT)/summary.txt"

# A small two-level design from tests/flat_mini.py, balanced, then with one
# partition's tap and one register's clock behind buffer chains, then with two
# of the top's nets left out of its parasitics. The balanced one must pass, the
# skewed one must fail each slack and clock figure and the port budgets of the
# ports that it delays, and the third must fail on the missing parasitics.
FLAT_MINI := $(BUILD)/checks/flat_mini
flat_mini_run = \
  $(PYTHON) tests/flat_mini.py $(FLAT_MINI)/$(1) $(2) > /dev/null; \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_MINI)/$(1),partition_func_$(corner),func,$(corner),mini_partition,\
    $(FLAT_MINI)/$(1)/partition.v,$(FLAT_MINI)/$(1)/partition.spef,,,$(FLAT_MINI)/$(1)/partition.sdc)) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(FLAT_MINI)/$(1),func_$(corner),func,$(corner),mini_top,\
    $(FLAT_MINI)/$(1)/partition.v $(FLAT_MINI)/$(1)/top.v,$(FLAT_MINI)/$(1)/top.spef,u_part_0 u_part_1,$(FLAT_MINI)/$(1)/partition.spef,$(FLAT_MINI)/$(1)/mini.sdc)) \
  $(PYTHON) checks/figure_gate.py /dev/null $(foreach corner,$(FLAT_CORNERS),$(FLAT_MINI)/$(1)/func_$(corner)/figures.txt) \
    > $(FLAT_MINI)/$(1)/gate.txt || touch $(FLAT_MINI)/$(1)/failed; \
  $(PYTHON) checks/port_budgets.py /dev/null func $(foreach corner,$(FLAT_CORNERS),$(FLAT_MINI)/$(1)/partition_func_$(corner)/ports.txt $(FLAT_MINI)/$(1)/func_$(corner)/ports.txt) \
    > $(FLAT_MINI)/$(1)/ports.txt || touch $(FLAT_MINI)/$(1)/failed

FLAT_MINI_FAILURES := $(foreach corner,$(FLAT_CORNERS),flat_setup_func_$(corner) flat_hold_func_$(corner) clock_tap_spread_$(corner) \
  clock_insertion_$(corner) clock_skew_unit_$(corner) clock_skew_u_part_0_$(corner) clock_skew_u_part_1_$(corner)) \
  flat_port_drn_data_func_setup flat_port_tri_credit_func_setup flat_port_tri_valid_func_hold

.PHONY: check-flat-faults
check-flat-faults:
	@rm -rf $(FLAT_MINI) && mkdir -p $(FLAT_MINI)/balanced $(FLAT_MINI)/skewed $(FLAT_MINI)/unannotated
	@$(call flat_mini_run,balanced,)
	@$(call flat_mini_run,skewed,--skewed)
	@$(call flat_mini_run,unannotated,--unannotated)
	@if [ -e $(FLAT_MINI)/balanced/failed ]; then grep -h '^FAIL' $(FLAT_MINI)/balanced/*.txt; echo "flat check failed the balanced design"; exit 1; fi
	@echo "balanced design passes the flat check"
	@test -e $(FLAT_MINI)/skewed/failed || { echo "flat check passed the skewed design"; exit 1; }
	@for item in $(FLAT_MINI_FAILURES); do \
	  grep -q "^FAIL  $$item:" $(FLAT_MINI)/skewed/gate.txt $(FLAT_MINI)/skewed/ports.txt || { echo "skewed design did not fail $$item"; exit 1; }; \
	  echo "skewed design fails $$item"; \
	done
	@grep -q '^FAIL  flat_unannotated_func_slow:' $(FLAT_MINI)/unannotated/gate.txt || { echo "nets without parasitics passed"; exit 1; }
	@echo "design with nets lacking parasitics fails flat_unannotated_func_slow"

# A stand-in top around eight copies of the routed partition, from
# tests/flat_standin.py, times the flat sessions at the unit's size while the
# top is not routed. Its figures describe the partition inside a made-up top,
# so they are printed and not judged.
STANDIN := $(BUILD)/checks/flat_standin
.PHONY: flat-standin
flat-standin:
	@rm -rf $(STANDIN) && mkdir -p $(STANDIN)
	@$(PYTHON) tests/flat_standin.py $(partition_FINAL_NETLIST) $(STANDIN)
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(STANDIN),func_$(corner),func,$(corner),vsu_standin,\
	  $(partition_FINAL_NETLIST) $(STANDIN)/top.v,$(STANDIN)/top.spef,$(PARTITION_INSTANCES),$(partition_SPEF_$(corner)),$(STANDIN)/standin.sdc))
	@if [ -e $(STANDIN)/failed ]; then exit 1; fi
	@cat $(foreach corner,$(FLAT_CORNERS),$(STANDIN)/func_$(corner)/figures.txt $(STANDIN)/func_$(corner)/ports.txt)

# CELL MIX
# Hold-buffer area and the SLVT share of the cells, from each level's final layout.
.PHONY: check-cell-mix check-cell-mix-faults
check-cell-mix:
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/cell_mix_partition.txt $(BUILD)/checks/cell_mix_top.txt
	@status=0; \
	for level in partition top; do \
	  env LEVEL=$$level DEF=$(BUILD)/$$level/final.def OUT=$(BUILD)/checks/cell_mix_$$level.txt \
	    $$([ $$level = partition ] || echo BLOCK_LEFS=$(filter %.lef,$(partition_VIEWS))) \
	    $(OPENROAD) -exit -no_init -no_splash checks/cell_mix.tcl > $(BUILD)/checks/cell_mix_$$level.log 2>&1 \
	    || { grep -m1 '^FAIL\|Error' $(BUILD)/checks/cell_mix_$$level.log; status=1; }; \
	done; \
	$(PYTHON) checks/figure_gate.py signoff/pending $(BUILD)/checks/cell_mix_partition.txt $(BUILD)/checks/cell_mix_top.txt \
	  $(foreach level,partition top,--expect hold_buffer_share_$(level)_pct --expect slvt_share_$(level)_pct) || status=1; \
	exit $$status

# The routed partition with repair's buffers renamed as hold buffers and every
# other cell swapped to SLVT must fail both items.
check-cell-mix-faults:
	@mkdir -p $(BUILD)/checks
	DEF=$(BUILD)/partition/final.def BAD_DEF=$(BUILD)/checks/cell_mix_fault.def \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/cell_mix_fault.tcl > $(BUILD)/checks/cell_mix_fault.log 2>&1
	LEVEL=partition DEF=$(BUILD)/checks/cell_mix_fault.def OUT=$(BUILD)/checks/cell_mix_fault.txt \
	  $(OPENROAD) -exit -no_init -no_splash checks/cell_mix.tcl > $(BUILD)/checks/cell_mix_fault_check.log 2>&1
	@if $(PYTHON) checks/figure_gate.py /dev/null $(BUILD)/checks/cell_mix_fault.txt > $(BUILD)/checks/cell_mix_fault.gate; then \
	  echo "cell mix check passed a layout with planted faults"; exit 1; fi
	@for item in hold_buffer_share_partition slvt_share_partition; do \
	  grep -q "^FAIL  $$item:" $(BUILD)/checks/cell_mix_fault.gate || { echo "planted fault did not fail $$item"; exit 1; }; \
	  grep "^FAIL  $$item:" $(BUILD)/checks/cell_mix_fault.gate; \
	done

# FINAL FLOORPLAN
# The floorplan check on each routed level, where fill and decap cells are left
# out of utilization, with the pending list.
.PHONY: check-floorplan-final-partition check-floorplan-final-top check-floorplan-final-faults
check-floorplan-final-partition:
	@mkdir -p $(BUILD)/checks
	STAGE=final PENDING=signoff/pending LEVEL=partition DEF=$(BUILD)/partition/final.def $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl \
	  > $(BUILD)/checks/floorplan_final_partition.log 2>&1 || { grep -v '^pass' $(BUILD)/checks/floorplan_final_partition.log | tail -20; exit 1; }
	@grep '^open' $(BUILD)/checks/floorplan_final_partition.log || true
	@tail -1 $(BUILD)/checks/floorplan_final_partition.log

check-floorplan-final-top:
	@mkdir -p $(BUILD)/checks
	STAGE=final PENDING=signoff/pending LEVEL=top DEF=$(BUILD)/top/final.def BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" \
	  $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl \
	  > $(BUILD)/checks/floorplan_final_top.log 2>&1 || { grep -v '^pass' $(BUILD)/checks/floorplan_final_top.log | tail -20; exit 1; }
	@grep '^open' $(BUILD)/checks/floorplan_final_top.log || true
	@tail -1 $(BUILD)/checks/floorplan_final_top.log

# With no pending row, cells added to the routed partition must fail its
# utilization. A bare top from tests/top_outline.py, with the partitions where
# the top's floorplan puts them, must pass the channel width, and fail it once
# one partition is moved 5 um east.
check-floorplan-final-faults:
	@mkdir -p $(BUILD)/checks
	FAULT=cells_added DEF=$(BUILD)/partition/final.def BAD_DEF=$(BUILD)/checks/cells_added.def \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/final_fault.tcl > $(BUILD)/checks/cells_added.log 2>&1
	@if STAGE=final PENDING=/dev/null LEVEL=partition DEF=$(BUILD)/checks/cells_added.def $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl \
	  > $(BUILD)/checks/cells_added.check 2>&1; then echo "final floorplan check passed a layout with fault cells_added"; exit 1; fi
	@grep '^FAIL  final_utilization_partition' $(BUILD)/checks/cells_added.check || { echo "fault cells_added did not fail final_utilization_partition"; exit 1; }
	$(PYTHON) tests/top_outline.py $(filter %.lef,$(partition_VIEWS)) $(BUILD)/checks/top_outline.def
	FAULT=partition_moved DEF=$(BUILD)/checks/top_outline.def BAD_DEF=$(BUILD)/checks/partition_moved.def BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/final_fault.tcl > $(BUILD)/checks/partition_moved.log 2>&1
	@for case in top_outline partition_moved; do \
	  STAGE=final PENDING=/dev/null LEVEL=top DEF=$(BUILD)/checks/$$case.def BLOCK_LEFS="$(filter %.lef,$(partition_VIEWS))" \
	    $(OPENROAD) -exit -no_init -no_splash checks/floorplan.tcl > $(BUILD)/checks/$$case.check 2>&1 || true; \
	done
	@grep '^pass  final_channel_width_top' $(BUILD)/checks/top_outline.check || { echo "the bare top did not pass final_channel_width_top"; exit 1; }
	@grep '^FAIL  final_channel_width_top' $(BUILD)/checks/partition_moved.check || { echo "fault partition_moved did not fail final_channel_width_top"; exit 1; }

# CONTINUOUS INTEGRATION
# .ci/run calls these one by one, so that one failure does not hide the rest.
CI_STEPS := bench-signoff check-latency check-tag-wrap check-reset-x check-apb-reset \
  synth-partition place-partition check-floorplan-partition check-floorplan-faults early-partition \
  cts-partition route-partition eco-partition final-partition views-partition \
  synth-top place-top check-floorplan-top early-top \
  cts-top route-top final-top check-slack \
  check-scan-shift-partition check-scan-shift-top check-cell-mix check-cell-mix-faults \
  check-floorplan-final-partition check-floorplan-final-top check-floorplan-final-faults check-flat check-flat-faults
.PHONY: ci ci-steps
ci-steps:
	@echo $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# HOUSEKEEPING
.PHONY: stamps clean help
stamps:
	@ls -l $(STAMPS)

clean:
	rm -rf $(BUILD)/partition $(BUILD)/top $(STAMPS) $(BUILD)/bench

help:
	@echo "synthesis:   make synth-partition synth-top"
	@echo "layout:      make {floorplan,place,cts,route,final,views,gds}-{partition,top}, eco-partition"
	@echo "checks:      make bench bench-signoff early ci"
	@echo "hand-off:    make handoff-partition"
	@echo "sign-off:    make signoff (partition, then top, then the own checks)"
