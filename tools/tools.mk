# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH = gatesyn tools/synth.tcl threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT)

# LAYOUT
# The layout scripts keep to OpenROAD's commands and read their settings from the environment.
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# SIMULATION
SIM_THREADS ?= 8
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(BUILD)/bench/cache

# EQUIVALENCE
comma := ,
empty :=
space := $(empty) $(empty)
# $(call equiv_recipe,TOP,SOURCES,NETLIST,HINTS,FOLDER,CLOCKS,BLACKBOXES,RESETS,X,SCAN_OUTPUTS,SCAN_PINS,SYNTH_NETLIST)
# The checker refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. scan_en is held
# at 0.
#
# A synthesized netlist is proved against the RTL in one job. Data registers
# without a reset start equal in both designs once the reset has acted. The
# resets are held for four clocks, which covers the two synchronizer stages and
# the partitions' reset register. X is the job's golden_x (free or dont_care).
# The hints' stages name the black boxes without defining them, so the box
# definitions are added to each stage, or the checker reads none of them.
#
# A layout netlist is proved from a copy. Cells without pins (fill, taps) are
# left out, the outputs in SCAN_OUTPUTS, which the stitched chains drive, are
# taken off the reference and become wires in the copy, and each
# INSTANCE.PIN=NET of SCAN_PINS connects a block's scan input in the copy to
# NET, as in the RTL. The block's own proof shows that its outputs ignore that
# pin while scan_en is 0. A copy fails if an edit finds nothing to change.
#
# Where SYNTH_NETLIST is given, the layout netlist is proved in two jobs: the
# synthesized netlist against the RTL as above, then the layout netlist against
# the synthesized one, register by register, both as copies. The second job
# takes clones of a clock gate, which the clock tree stage makes, as copies
# that power up alike. At the top, with the RTL as the golden, the clones left
# 291 registers without a partner, and at the partition the search ran out of
# budget too. The second job has the control rule off, because it takes the
# scan flip-flops' reads of one another's outputs for hazards, so glitches on
# clocks and resets are looked for only in the first job, and at the top,
# which has two clocks, in neither.
equiv_scan_edits = $(foreach port,$(1),s/,\s*$(port)(?=\s*[,\x29])// or die "no port $(port)\n"; s/^( *)output (\[\d+:\d+\] )?$(port);/$$1wire $$2$(port);/m or die "no output $(port)\n";) \
  $(foreach pin,$(2),$(call equiv_pin_edit,$(subst ., ,$(firstword $(subst =, ,$(pin)))),$(lastword $(subst =, ,$(pin)))))
equiv_pin_edit = s/(\b$(firstword $(1)) \x28(?:(?!\x29;).)*?\.$(lastword $(1))\x28)[^\x29]*\x29/$$1$(2)\x29/s or die "no pin $(firstword $(1)).$(lastword $(1))\n";
equiv_copy = perl -0pe 's/^ *\w+ +\S+ \(\);\n//mg; $(call equiv_scan_edits,$(2),$(3))' $(1) > $(4)

EQUIV_THREADS ?= 8
EQUIV_WALL_SECONDS ?= 1800
EQUIV_REFERENCE = gatesyn ref --threads $(EQUIV_THREADS)
EQUIV = eqcheck
# SLVT is among them because timing repair of the layout may use it.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Lines of a job that both kinds share: GOLDEN, CANDIDATE, TOP, CLOCKS, REPORT
equiv_job_common = \
  "input_paths:" \
  "  - ['$(1)', 'in/ref.v.boxes']" \
  "  - ['$(2)', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(3)" \
  "verilog_design2_top: $(3)" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]" \
  "constants: {scan_en: 0}" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
  "report_json: $(5)"

define equiv_recipe
rm -rf $(5) && mkdir -p $(5)/in
$(EQUIV_REFERENCE) --top $(1) $(foreach box,$(7),--blackbox $(box)) $(if $(12),,$(foreach port,$(10),--remove-port $(port))) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(5)/in/ref.v $(2) > $(5)/reference.log 2>&1
touch $(5)/in/ref.v.boxes
cp -r $(4) $(5)/in/hints
for stage in $(5)/in/hints/*.v; do cat $(5)/in/ref.v.boxes >> $$stage; done
$(if $(12),cp $(12) $(5)/in/synth.v,$(call equiv_copy,$(3),$(10),$(11),$(5)/in/net.v))
printf '%s\n' $(call equiv_job_common,in/ref.v,$(if $(12),in/synth.v,in/net.v),$(1),$(6),rtl_report.json) \
  "mode: replace" \
  "golden_x: $(9)" \
  "coarse_cells: true" \
  "reset: {$(subst |, ,$(subst $(space),$(comma) ,$(foreach reset,$(8),$(reset):|0)))}" \
  "reset_cycles: 4" \
  "hints: ['in/hints']" \
  "$$(sed -n 's/^# the job needs //p' $(4)/hints.lec)" \
  "unset_registers: chosen_after_reset" \
  $(if $(word 2,$(6)),"control_rule: off") > $(5)/rtl_job.yaml
cd "$$(realpath $(5))" && { $(EQUIV) --config rtl_job.yaml > rtl_equiv.log 2>&1 && status=0 || status=$$?; echo "$(if $(12),synthesized,proved) netlist against the RTL:"; tail -3 rtl_equiv.log; exit $$status; }
$(if $(12),$(call equiv_copy,$(12),$(10),$(11),$(5)/in/synth_copy.v))
$(if $(12),$(call equiv_copy,$(3),$(10),$(11),$(5)/in/net.v))
$(if $(12),printf '%s\n' $(call equiv_job_common,in/synth_copy.v,in/net.v,$(1),$(6),layout_report.json) "registers: paired" "cloned_gates: allow" "coarse_cells: false" "golden_x: free" "clock_gates: as_enables" "control_rule: off" > $(5)/layout_job.yaml)
$(if $(12),cd "$$(realpath $(5))" && { $(EQUIV) --config layout_job.yaml > layout_equiv.log 2>&1 && status=0 || status=$$?; echo "layout netlist against the synthesized one:"; tail -3 layout_equiv.log; exit $$status; })
endef

# PRESENCE
# CI calls this first, so that a missing tool fails at once and by name.
.PHONY: tools-present
tools-present:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
