# ============================================================================
# figures.mk : figures of the routed levels beyond the sign-off
# ============================================================================

.PHONY: figures figures-floorplan-mau_tp figures-floorplan-mau figures-flat-slow figures-flat-fast figures-faults

FIGURES_OUT   ?= $(BUILD)/figures
FIGURES_FLAT   = $(FIGURES_OUT)/flat_timing
FIGURES_ROWS   = $(foreach name,floorplan_mau_tp floorplan_mau flat_slack_slow flat_slack_fast port_skew, \
                   $(FIGURES_OUT)/$(name).tsv)
FIGURES_FAULTS ?= $(FIGURES_OUT)/faults

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step records its rows and goes on after a miss, so that the table
# shows every figure.
figures-floorplan-mau_tp figures-floorplan-mau: figures-floorplan-%: $(PNR_BUILD)/%/final.def
	@mkdir -p $(FIGURES_OUT) && rm -f $(FIGURES_OUT)/floorplan_$*.tsv
	@FIGURES=$(FIGURES_OUT)/floorplan_$*.tsv $(call floorplan_check,$*,$(PNR_BUILD)/$*/final.def,route) \
	  > $(FIGURES_OUT)/floorplan_$*.log 2>&1; echo "floorplan check of the routed $*: exit $$?"

figures-flat-slow figures-flat-fast: FLAT_OUT = $(FIGURES_FLAT)
figures-flat-slow figures-flat-fast: figures-flat-%: $(TP_DIR)/final.spef $(TOP_DIR)/final.spef
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/$*.rpt $(FLAT_OUT)/port_skew_$*.rpt $(FIGURES_OUT)/flat_slack_$*.tsv
	@( $(call flat_timing,$*) ); echo "flat timing at $*: exit $$?"
	@-awk 'FNR == 1 && /^worst slack (max|min) / { \
	    printf "mau\tflat %s slack %s\t%.1f ps\t0 ps\t%s\n", ($$3 == "max" ? "setup" : "hold"), "$*", $$4, \
	      ($$4 >= 0 ? "PASS" : "FAIL") }' $(FLAT_OUT)/$*.rpt > $(FIGURES_OUT)/flat_slack_$*.tsv

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

figures: figures-floorplan-mau_tp figures-floorplan-mau figures-flat-slow figures-flat-fast
	@rm -f $(FIGURES_OUT)/port_skew.tsv
	@$(call port_skew,$(FIGURES_FLAT)/port_skew_slow.rpt $(FIGURES_FLAT)/port_skew_fast.rpt,$(FIGURES_OUT)/port_skew.tsv) \
	  > $(FIGURES_OUT)/port_skew.log; echo "port skew: exit $$?"
	@set -o pipefail; $(call judge_items,figures,$(FIGURES_ROWS)) | tee $(FIGURES_OUT)/figures.txt

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------

# Each check must fail on a damaged input: the routed partition with SLVT
# buffers in place of its smallest inverters and with a line memory turned
# away from its logic, the routed top with a wire across the keep-out, skew
# reports with a pair over the limit and with an empty group, and a table
# with a missed figure that no pending row lists. The turned memory must
# also fail the judge of signoff/pending, beside the listed memory.
figures-faults: $(TP_DIR)/final.def $(TOP_DIR)/final.def
	rm -rf $(FIGURES_FAULTS) && mkdir -p $(FIGURES_FAULTS)
	CHECK_COMMAND="env $(floorplan_check_env) LEVEL=mau_tp STAGE=route $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) checks/floorplan_check.tcl" \
	  FLOW_DIR=$(PNR_FLOW) tclsh tests/faults/routed_fault.tcl slvt $(TP_DIR)/final.def $(FIGURES_FAULTS)
	CHECK_COMMAND="env $(floorplan_check_env) LEVEL=mau_tp STAGE=route $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) checks/floorplan_check.tcl" \
	  FLOW_DIR=$(PNR_FLOW) tclsh tests/faults/routed_fault.tcl turned_memory $(TP_DIR)/final.def $(FIGURES_FAULTS)
	CHECK_COMMAND="env $(floorplan_check_env) LEVEL=mau STAGE=route $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) checks/floorplan_check.tcl" \
	  FLOW_DIR=$(PNR_FLOW) tclsh tests/faults/routed_fault.tcl keepout_wire $(TOP_DIR)/final.def $(FIGURES_FAULTS)
	@for case in port_skew_over port_skew_empty; do \
	  $(call port_skew,tests/cases/$$case.rpt) > $(FIGURES_FAULTS)/$$case.log; status=$$?; \
	  grep "^FAIL" $(FIGURES_FAULTS)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "figures-faults: the skew judge gave exit $$status on $$case" >&2; exit 1; fi; \
	  echo "figures-faults: the skew judge failed $$case, as it must"; \
	done
	@$(call judge_items,figures,$(FIGURES_FAULTS)/turned_memory.tsv) > $(FIGURES_FAULTS)/turned_memory_items.log; \
	  status=$$?; grep -E "^(FAIL|OPEN|STALE) " $(FIGURES_FAULTS)/turned_memory_items.log; \
	  if [ $$status -ne 1 ] || ! grep -Eq "^FAIL +figures/mau_tp/macro_orientation_" $(FIGURES_FAULTS)/turned_memory_items.log; then \
	    echo "figures-faults: the judge gave exit $$status on the turned memory" >&2; exit 1; \
	  fi; echo "figures-faults: the judge failed the turned memory, as it must"
	@$(call judge_items,figures,tests/cases/figures_missed.tsv) --pending /dev/null > $(FIGURES_FAULTS)/figures.txt; \
	  status=$$?; grep "^FAIL" $(FIGURES_FAULTS)/figures.txt; \
	  if [ $$status -ne 1 ] || ! grep -Eq "^FAIL +figures/mau/SLVT_share " $(FIGURES_FAULTS)/figures.txt; then \
	    echo "figures-faults: the judge gave exit $$status on a missed figure" >&2; exit 1; \
	  fi; echo "figures-faults: the judge failed the missed figure, as it must"
