# ============================================================================
# checks.mk : scan shift and four-state simulations of both levels
# ============================================================================

.PHONY: scan-shift-mau_tp scan-shift-mau scan-shift-fault four-state-mau_tp four-state-mau four-state-fault

CHECK_OUT     ?= $(BUILD)
CHECK_TIMEOUT ?= 900

# ----------------------------------------------------------------------------
# Scan shift on the stitched netlists
# ----------------------------------------------------------------------------

# The routed netlist once the layout has one, else the placed netlist.
SCAN_NETLIST_mau_tp ?= $(firstword $(wildcard $(BUILD)/mau_tp/final.v) $(BUILD)/mau_tp/place.v)
SCAN_NETLIST_mau    ?= $(firstword $(wildcard $(BUILD)/mau/final.v) $(BUILD)/mau/place.v)
SCAN_LOG_mau_tp     ?= $(BUILD)/mau_tp/place.log
SCAN_LOG_mau        ?= $(BUILD)/mau/place.log

SCAN_MACROS_mau_tp := sim/macros/fakeram7_64x256.sv sim/macros/fakeregfile_64x64.sv
SCAN_MACROS_mau    := $(SCAN_MACROS_mau_tp) sim/macros/fakeram7_256x256.sv sim/macros/fakeram7_64x28.sv
SCAN_KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Flop outputs in the copied cell models switch 10 ps after the clock, so a
# flop on a deeper clock branch never takes its neighbour's new value in the
# same time step of a zero-delay run.
SCAN_OUTPUT_DELAY := 0.01

SCAN_FAULT_CHAIN ?= 3

# $(call scan_prepare,DIR): an empty folder with the renamed cell models
define scan_prepare
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) checks/scan_shift.py cells --kit $(SCAN_KIT_MODELS) --output-delay $(SCAN_OUTPUT_DELAY) --out $(1)/cells.v
endef

# $(call scan_run,DIR,LEVEL,NETLISTS,LABEL): the shift run, one shell line,
# which fails unless the bench passes
scan_run = $(call sim_file_list,$(1)/files.f,$(1) tb,$(1)/cells.v $(SCAN_MACROS_$(2)) $(3) tb/scan_shift_$(2).sv); \
  start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(call sim_netlist,$(1)/files.f,scan_shift_tb) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E "^ *[0-9]+  (core|ring) |^chain +clock|^scan shift:|^chain [0-9]+:|^clock gate" $(1)/sim.log; \
  echo "$(4): simulator exit $$status, $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q "^scan shift: PASS" $(1)/sim.log

scan-shift-mau_tp: SCAN_DIR = $(CHECK_OUT)/mau_tp/scan_shift
scan-shift-mau_tp:
	$(call scan_prepare,$(SCAN_DIR))
	cp $(SCAN_NETLIST_mau_tp) $(SCAN_DIR)/netlist.v
	cp $(SCAN_LOG_mau_tp) $(SCAN_DIR)/place.log
	set -o pipefail; $(PYTHON) checks/scan_shift.py trace --netlist $(SCAN_DIR)/netlist.v --top mau_tp \
	  --log $(SCAN_DIR)/place.log --include $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/chains.txt
	@$(call scan_run,$(SCAN_DIR),mau_tp,$(SCAN_DIR)/netlist.v,scan shift of $(SCAN_NETLIST_mau_tp))

# Every partition chain is shifted through the top, with the partition's
# netlist in each of the four places.
scan-shift-mau: SCAN_DIR = $(CHECK_OUT)/mau/scan_shift
scan-shift-mau:
	$(call scan_prepare,$(SCAN_DIR))
	cp $(SCAN_NETLIST_mau) $(SCAN_DIR)/netlist.v
	cp $(SCAN_NETLIST_mau_tp) $(SCAN_DIR)/partition.v
	cp $(SCAN_LOG_mau) $(SCAN_DIR)/place.log
	set -o pipefail; $(PYTHON) checks/scan_shift.py trace --netlist $(SCAN_DIR)/netlist.v --top mau \
	  --partition $(SCAN_DIR)/partition.v --log $(SCAN_DIR)/place.log --include $(SCAN_DIR)/chains.svh \
	  | tee $(SCAN_DIR)/chains.txt
	@$(call scan_run,$(SCAN_DIR),mau,$(SCAN_DIR)/partition.v $(SCAN_DIR)/netlist.v,scan shift of $(SCAN_NETLIST_mau))

# One link of a partition chain is cut in a copy. Both the trace and the
# shift, run with the intact chain table, must then fail.
scan-shift-fault: SCAN_DIR = $(CHECK_OUT)/mau_tp/scan_shift_fault
scan-shift-fault:
	$(call scan_prepare,$(SCAN_DIR))
	cp $(SCAN_NETLIST_mau_tp) $(SCAN_DIR)/intact.v
	$(PYTHON) checks/scan_shift.py trace --netlist $(SCAN_DIR)/intact.v --top mau_tp \
	  --include $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/intact.txt
	$(PYTHON) checks/scan_shift.py break --netlist $(SCAN_DIR)/intact.v --top mau_tp \
	  --chain $(SCAN_FAULT_CHAIN) --out $(SCAN_DIR)/netlist.v
	@if $(PYTHON) checks/scan_shift.py trace --netlist $(SCAN_DIR)/netlist.v --top mau_tp \
	    --include $(SCAN_DIR)/broken.svh > $(SCAN_DIR)/chains.txt; then \
	  cat $(SCAN_DIR)/chains.txt; echo "scan-shift-fault: the trace passed a cut chain" >&2; exit 1; \
	else grep "^FAIL" $(SCAN_DIR)/chains.txt; echo "scan-shift-fault: the trace failed the cut chain, as it must"; fi
	@if ( $(call scan_run,$(SCAN_DIR),mau_tp,$(SCAN_DIR)/netlist.v,scan shift of the cut copy) ); then \
	  echo "scan-shift-fault: the shift passed a cut chain" >&2; exit 1; \
	elif grep -q "^scan shift: FAIL" $(SCAN_DIR)/sim.log; then \
	  echo "scan-shift-fault: the shift failed the cut chain, as it must"; \
	else echo "scan-shift-fault: the shift did not finish" >&2; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state start of the RTL
# ----------------------------------------------------------------------------

# $(call four_state_run,DIR,LEVEL,SOURCES,LABEL): the idle run, one shell
# line, which fails unless the bench passes
four_state_run = $(call sim_file_list,$(1)/files.f,tb,$(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv) $(3) tb/four_state_$(2).sv); \
  start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(call sim_rtl,$(1)/files.f,four_state_tb) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E "^(output|[a-z_0-9]+(\[[0-9]+\])? +(control|payload|test) |  first unknown|four-state:)" $(1)/sim.log; \
  echo "$(4): simulator exit $$status, $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q "^four-state: PASS" $(1)/sim.log

four-state-mau_tp four-state-mau: four-state-%:
	rm -rf $(CHECK_OUT)/$*/four_state && mkdir -p $(CHECK_OUT)/$*/four_state
	@$(call four_state_run,$(CHECK_OUT)/$*/four_state,$*,$(call design_list,$*,files),four-state run of $*)

# A copy of the partition whose lookup ready is unknown outside reset must
# fail the check.
FOUR_STATE_FAULT_DIR     = $(CHECK_OUT)/mau_tp/four_state_fault
FOUR_STATE_FAULT_SOURCES = $(filter-out rtl/mau_tp.sv,$(call design_list,mau_tp,files)) $(FOUR_STATE_FAULT_DIR)/mau_tp.sv

four-state-fault:
	rm -rf $(FOUR_STATE_FAULT_DIR) && mkdir -p $(FOUR_STATE_FAULT_DIR)
	$(PYTHON) -c 'import re, sys; \
	  text, count = re.subn(r"(lkp_ready\s*<=\s*)!block_lookups[^;]*;", r"\g<1>1'"'"'bx;", open(sys.argv[1]).read()); \
	  count == 1 or sys.exit("four-state-fault: the ready assignment was not found"); \
	  open(sys.argv[2], "w").write(text)' rtl/mau_tp.sv $(FOUR_STATE_FAULT_DIR)/mau_tp.sv
	@if ( $(call four_state_run,$(FOUR_STATE_FAULT_DIR),mau_tp,$(FOUR_STATE_FAULT_SOURCES),four-state run of the copy) ); then \
	  echo "four-state-fault: the check passed an unknown lkp_ready" >&2; exit 1; \
	elif grep -Eq "^lkp_ready +control +[0-9]+ +[1-9]" $(FOUR_STATE_FAULT_DIR)/sim.log; then \
	  echo "four-state-fault: the check failed the unknown lkp_ready, as it must"; \
	else echo "four-state-fault: the run failed without finding lkp_ready unknown" >&2; exit 1; fi

# ----------------------------------------------------------------------------
# Flat timing of the whole die
# ----------------------------------------------------------------------------

.PHONY: flat-timing port-skew

FLAT_OUT := $(CHECK_OUT)/flat_timing

# Registers at the two ends of a path through a partition's edge must see
# their clocks within this many ps of each other. The sign-off's rule for
# port registers on ASAP7 allows 5% of the period or 30 ps, and the 30 ps is
# taken here.
PORT_SKEW_LIMIT_PS := 30

# $(call flat_timing,CORNER)
flat_timing = FLOW_DIR=$(abspath $(PNR_FLOW)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) CORNER=$(1) \
  PARTITION_NETLIST=$(BUILD)/mau_tp/final.v PARTITION_SPEF=$(BUILD)/mau_tp/final.spef \
  TOP_NETLIST=$(BUILD)/mau/final.v TOP_SPEF=$(BUILD)/mau/final.spef SDC=$(TOP_SDC) PARTITION_SDC=$(TP_SDC) \
  RESULTS=$(FLAT_OUT) REPORT=$(FLAT_OUT)/$(1).rpt SKEW_REPORT=$(FLAT_OUT)/port_skew_$(1).rpt \
  STAGE_SCRIPT=$(abspath checks/flat_timing.tcl) \
  $(PNR) $(abspath $(PNR_FLOW)/common/run_stage.tcl) < /dev/null > $(FLAT_OUT)/$(1).log 2>&1 \
  || { tail -n 20 $(FLAT_OUT)/$(1).log; exit 1; }

# $(call port_skew,REPORTS,FIGURES): judges the skew reports, one shell line
port_skew = $(PYTHON) checks/port_skew.py --limit $(PORT_SKEW_LIMIT_PS) $(if $(2),--figures $(2)) $(1)

# Setup at SS, hold at FF and the port skew are each an item, judged
# against its own row of signoff/pending (checks/pending_items.py); a report
# without its worst slack leaves no row and fails.
flat-timing: $(BUILD)/mau_tp/final.spef $(BUILD)/mau/final.spef
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	$(call flat_timing,slow)
	$(call flat_timing,fast)
	head -n 2 $(FLAT_OUT)/slow.rpt $(FLAT_OUT)/fast.rpt
	@awk 'FNR == 1 && /^worst slack (max|min) / { found++; \
	    printf "die\t%s\t%s ps\tat least 0 ps\t%s\n", ($$3 == "max" ? "setup SS" : "hold FF"), $$4, ($$4 < 0 ? "FAIL" : "PASS") } \
	  END { if (found != 2) printf "die\tworst slack lines\t%d of 2\t2\tFAIL\n", found }' \
	  $(FLAT_OUT)/slow.rpt $(FLAT_OUT)/fast.rpt > $(FLAT_OUT)/items.tsv
	@if $(call port_skew,$(FLAT_OUT)/port_skew_slow.rpt $(FLAT_OUT)/port_skew_fast.rpt) > $(FLAT_OUT)/port_skew.log; \
	  then verdict=PASS; else verdict=FAIL; fi; cat $(FLAT_OUT)/port_skew.log; \
	  printf 'die\tport skew\tsee port_skew.log\tat most $(PORT_SKEW_LIMIT_PS) ps\t%s\n' $$verdict >> $(FLAT_OUT)/items.tsv
	@$(PYTHON) checks/pending_items.py --step flat_timing $(FLAT_OUT)/items.tsv

# The reports of the last flat-timing run, judged again.
port-skew:
	$(call port_skew,$(FLAT_OUT)/port_skew_slow.rpt $(FLAT_OUT)/port_skew_fast.rpt)
