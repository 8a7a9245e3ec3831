# ============================================================================
# Makefile : synthesis, checks, layout and sign-off of both levels
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  := build
LEVELS := mau_tp mau

include tools/tools.mk

PNR_THREADS := $(THREADS)
-include flow/pnr.mk
-include model/murphi/model.mk
-include checks/checks.mk
-include checks/latency.mk
-include checks/sustained.mk
-include checks/figures.mk
-include checks/flat_ir.mk
-include checks/items.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth equiv equiv-fault bench early signoff ci designs layout model FORCE

all: synth

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

SYNTH_RESETS := core_rst_n ring_rst_n

# The top is synthesized with the partition as a black box that its routed
# timing view describes, so the partition is laid out first. The view's
# presence once decided whether it was read: a single make from a clean
# checkout then synthesized the top without it, and its layout differed from
# the one that two makes in turn gave.
BLACKBOX_mau   := mau_tp
BLOCK_LIBS_mau := $(BUILD)/mau_tp/views/mau_tp_slow.lib
$(BUILD)/mau/synth.hash: $(BLOCK_LIBS_mau)

# The layout's repairs and clock tree also take SLVT flops and clock gates,
# which synthesis is not offered, so the routed netlist needs their library.
EQUIV_LIBS_mau_tp := $(SYNTH_LIBS_mau_tp) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
EQUIV_LIBS_mau    := $(SYNTH_LIBS_mau) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

SDC_FUNC_mau_tp := flow/constraints/mau_tp_func.sdc
SDC_FUNC_mau    := flow/constraints/mau_func.sdc

# $(call design_list,LEVEL,KEY): a file list of designs/LEVEL.json, globs expanded
design_list = $(shell $(PYTHON) -c 'import glob, json, sys; \
  table = json.load(open(sys.argv[1])); \
  [table := table[key] for key in sys.argv[2].split(".")]; \
  print(" ".join(name for pattern in table for name in (sorted(glob.glob(pattern)) or [pattern])))' \
  designs/$(1).json $(2))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the hash of its inputs changes, whatever their dates.
# $(call content_stamp,FILES,TEXT)
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(LEVELS:%=$(BUILD)/%/synth.v)

$(BUILD)/%/synth.hash: FORCE
	$(call content_stamp,$(call design_list,$*,files) $(SDC_FUNC_$*) designs/$*.json tools/synth.tcl \
	  tools/tools.mk $(BLOCK_LIBS_$*),$(SYNTH_VERSION) $(SYNTH_LIBS_$*) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call synth_level,$*,$(BUILD)/$*,$(call design_list,$*,files),$(SDC_FUNC_$*),$(SYNTH_LIBS_$*) $(BLOCK_LIBS_$*),$(BLACKBOX_$*),$(SYNTH_RESETS)) \
	  > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@$(call synth_summary,$(BUILD)/$*) | tee $(BUILD)/$*/synth_summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------

# The last netlist of the flow, as the ECO stage writes it. The synthesized
# one is proved with EQUIV_NETLIST_LEVEL=$(BUILD)/LEVEL/synth.v.
EQUIV_NETLIST_mau_tp ?= $(BUILD)/mau_tp/final.v
EQUIV_NETLIST_mau    ?= $(BUILD)/mau/final.v

# Scan chains exist only after layout, so only then are the scan outputs left out.
equiv_removed = $(if $(filter %/synth.v,$(EQUIV_NETLIST_$(1))),,scan_out)
equiv_libs = $(abspath $(EQUIV_LIBS_$(1)) $(BLOCK_LIBS_$(1)))

equiv: $(LEVELS:%=$(BUILD)/%/equiv.pass)

$(BUILD)/%/equiv.hash: $(BUILD)/%/synth.v FORCE
	@test -f $(EQUIV_NETLIST_$*) || { echo "equivalence: $(EQUIV_NETLIST_$*) is missing" >&2; exit 1; }
	$(call content_stamp,$(call design_list,$*,files) $(EQUIV_NETLIST_$*) $(EQUIV_JOB_TEMPLATE) \
	  $(EQUIV_COPIES_TEMPLATE) $(EQUIV_FOLD_SCRIPT) tools/tools.mk,$(EQUIV_WALL_S))

# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Two proofs make the claim: the RTL
# against the netlist with its clock gate copies folded, and that folded
# netlist against the netlist itself.
$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.hash
	@rm -f $@
	$(eval work := $(realpath $(BUILD))/$*/equiv)
	rm -rf $(work) && mkdir -p $(work)/in
	$(call equiv_reference,$*,$(work)/in/reference.v,$(call design_list,$*,files),$(EQUIV_LIBS_$*) $(BLOCK_LIBS_$*),$(BLACKBOX_$*),$(call equiv_removed,$*)) \
	  > $(work)/reference.log 2>&1 || { tail -20 $(work)/reference.log; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  removed = sys.argv[3:]; \
	  text = [text := re.sub(rf"\boutput\s+(\[[^]]*\]\s*)?{port}\s*;", rf"wire \g<1>{port};", text) for port in removed][-1] if removed else text; \
	  text = [text := re.sub(rf"(module\s+\w+\s*\([^;]*?)(\b{port}\s*,\s*|,\s*{port}\s*(?=\)))", r"\1", text, count=1) for port in removed][-1] if removed else text; \
	  open(sys.argv[2], "w").write(text)' $(EQUIV_NETLIST_$*) $(work)/in/netlist.v $(call equiv_removed,$*)
	$(call equiv_fold,$(work)/in/netlist.v,$(work)/in/folded.v)
	cp -r $(BUILD)/$*/stages $(work)/in/stages
	$(call equiv_job,$(EQUIV_JOB_TEMPLATE),$(work)/job.yaml,$*,in/reference.v,in/folded.v,$(call equiv_libs,$*),in/stages)
	$(call equiv_job,$(EQUIV_COPIES_TEMPLATE),$(work)/copies.yaml,$*,in/folded.v,in/netlist.v,$(call equiv_libs,$*),)
	cd $(work) && start=$$SECONDS; $(equiv_run) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "equivalence of the RTL and $(EQUIV_NETLIST_$*), copies folded: exit $$status, $$((SECONDS - start)) s"; \
	  test $$status -eq 0
	cd $(work) && start=$$SECONDS; $(equiv_run) copies.yaml > copies_run.log 2>&1; status=$$?; tail -5 copies_run.log; \
	  echo "equivalence of $(EQUIV_NETLIST_$*) and its folded copy: exit $$status, $$((SECONDS - start)) s"; \
	  test $$status -eq 0
	touch $@

# The second proof must fail on a gate copy with the wrong enable. The
# partition's first copy is given the enable of another lane's gate. Folding
# removes that copy, so the folded netlist is the intact one.
EQUIV_FAULT_DIR = $(realpath $(BUILD))/mau_tp/equiv_fault

equiv-fault: $(BUILD)/mau_tp/equiv.pass
	rm -rf $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_FAULT_DIR)/in
	$(call equiv_damage,$(BUILD)/mau_tp/equiv/in/netlist.v,$(EQUIV_FAULT_DIR)/in/netlist.v)
	$(call equiv_fold,$(EQUIV_FAULT_DIR)/in/netlist.v,$(EQUIV_FAULT_DIR)/in/folded.v)
	cmp $(EQUIV_FAULT_DIR)/in/folded.v $(BUILD)/mau_tp/equiv/in/folded.v
	$(call equiv_job,$(EQUIV_COPIES_TEMPLATE),$(EQUIV_FAULT_DIR)/copies.yaml,mau_tp,in/folded.v,in/netlist.v,$(call equiv_libs,mau_tp),)
	cd $(EQUIV_FAULT_DIR) && $(equiv_run) copies.yaml > copies_run.log 2>&1; status=$$?; tail -3 copies_run.log; \
	  echo "equivalence of the damaged netlist and its folded copy: exit $$status, 1 expected"; test $$status -eq 1

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= $(THREADS)

bench: $(LEVELS:%=bench-%)

bench-%:
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/$*/signoff_bench

# Constraints on the placed DEF where the layout has one, else on the netlist.
EARLY_INPUT_mau_tp ?= $(firstword $(wildcard $(BUILD)/mau_tp/place.def) $(BUILD)/mau_tp/synth.v)
EARLY_INPUT_mau    ?= $(firstword $(wildcard $(BUILD)/mau/place.def) $(BUILD)/mau/synth.v)

early: $(LEVELS:%=early-%)

early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --early $(EARLY_INPUT_$*) --out $(BUILD)/$*/signoff_early

# Each level is built to GDS with its hand-off views, then judged whole,
# partition first, and the project's own checks follow. Every one runs, and
# the target fails at the end if any of them failed.
PROJECT_CHECKS ?= channel-items four-state-mau_tp four-state-mau scan-shift-mau_tp scan-shift-mau \
  flat-timing latency-netlist sustained-netlist floorplan-items figures bumps-check equiv flat-ir

# SIGNOFF_FLAGS=--record records the figures of the runs that the README
# quotes. Both runs write to the default folders, where the top's levels and
# power checks read the partition's run.
SIGNOFF_FLAGS ?=

signoff: synth layout handoff
	status=0; \
	signoff run signoff/mau_tp.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/mau.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(PROJECT_CHECKS) || status=1; \
	exit $$status

# The layout stages that sign-off builds.
LAYOUT_TARGETS ?= mau_tp-gds mau_tp-views mau-gds mau-views

ifeq ($(wildcard flow/pnr.mk),)
layout:
	@echo "layout: flow/pnr.mk is missing" >&2
	@exit 1
else
layout: $(LAYOUT_TARGETS)
endif

ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model: model/murphi/model.mk is missing" >&2
	@exit 1
endif

ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Bench runs in the design files
# ----------------------------------------------------------------------------

# The plusargs of each level's bench are generated from its run list.
designs: $(patsubst tb/%_tb.runs,designs/%.json,$(wildcard tb/*_tb.runs))

designs/%.json: tb/%_tb.runs
	$(PYTHON) -c 'import json, sys; \
	  table = json.load(open(sys.argv[1])); \
	  table["bench"]["plusargs"] = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.lstrip().startswith("#")]; \
	  open(sys.argv[1], "w").write(json.dumps(table, indent=2) + "\n")' $@ $<

# ----------------------------------------------------------------------------
# Placed slack
# ----------------------------------------------------------------------------

.PHONY: slack-mau_tp slack-mau slack-fault

slack-%: $(BUILD)/%/place.odb
	$(PYTHON) checks/placed_slack.py $(BUILD)/$*/place_timing.rpt

# The check must fail on a report with negative slack.
slack-fault:
	@if $(PYTHON) checks/placed_slack.py tests/cases/placed_slack_negative.rpt; then \
	  echo "slack-fault: the check passed a negative slack" >&2; exit 1; \
	else echo "slack-fault: the check failed the negative slack, as it must"; fi
