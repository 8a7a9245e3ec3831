# ============================================================================
# latency.mk : bank hit latency on the routed netlists
# ============================================================================

.PHONY: latency-netlist latency-netlist-fault

LATENCY_DIR       = $(CHECK_OUT)/mau/latency_netlist
LATENCY_FAULT_DIR = $(CHECK_OUT)/mau/latency_netlist_fault
LATENCY_TIMEOUT  ?= $(CHECK_TIMEOUT)
LATENCY_LIMIT    := 8
LATENCY_LANES    := 4

LATENCY_NETLIST_mau_tp ?= $(BUILD)/mau_tp/final.v
LATENCY_NETLIST_mau    ?= $(BUILD)/mau/final.v

# Same plusargs as the sign-off bench run
LATENCY_RUN   := $(shell grep -m 1 -E '^\+test=latency( |$$)' tb/mau_tb.runs)
LATENCY_BENCH  = $(call design_list,mau,bench.files)

# $(call latency_table,LOG,STATUS,TABLE)
latency_table = $(PYTHON) checks/latency_table.py --log $(1) --status $(2) --limit $(LATENCY_LIMIT) \
  --lanes $(LATENCY_LANES) --out $(3)

# ----------------------------------------------------------------------------
# Latency run
# ----------------------------------------------------------------------------

# The top's routed netlist with the partition's in its four places, from the
# renamed cell models of the scan check.
latency-netlist:
	@test -n "$(LATENCY_RUN)" || { echo "latency-netlist: tb/mau_tb.runs has no latency run" >&2; exit 1; }
	$(call scan_prepare,$(LATENCY_DIR))
	cp $(LATENCY_NETLIST_mau) $(LATENCY_DIR)/netlist.v
	cp $(LATENCY_NETLIST_mau_tp) $(LATENCY_DIR)/partition.v
	$(call sim_file_list,$(LATENCY_DIR)/files.f,,$(LATENCY_DIR)/cells.v $(SCAN_MACROS_mau) \
	  $(LATENCY_DIR)/partition.v $(LATENCY_DIR)/netlist.v $(LATENCY_BENCH))
	@start=$$(date +%s); \
	  timeout $(LATENCY_TIMEOUT) $(call sim_netlist,$(LATENCY_DIR)/files.f,mau_tb) $(LATENCY_RUN) \
	    > $(LATENCY_DIR)/sim.log 2>&1; status=$$?; \
	  echo $$status > $(LATENCY_DIR)/status; \
	  echo "latency run $(LATENCY_RUN) on $(LATENCY_NETLIST_mau): simulator exit $$status, $$(( $$(date +%s) - start )) s"; \
	  $(call latency_table,$(LATENCY_DIR)/sim.log,$$status,$(LATENCY_DIR)/latency.txt)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# Copies of the run's log with one pair at 9 cycles and with one pair gone
# must both fail. The intact copy must pass first, or the faults prove nothing.
LATENCY_FAULT_LOG ?= $(LATENCY_DIR)/sim.log

latency-netlist-fault:
	rm -rf $(LATENCY_FAULT_DIR) && mkdir -p $(LATENCY_FAULT_DIR)
	cp $(LATENCY_FAULT_LOG) $(LATENCY_FAULT_DIR)/intact.log
	sed -E 's/^(INFO bank hit latency tp2 bank 5 lane 1:) -?[0-9]+ cycles$$/\1 9 cycles/' \
	  $(LATENCY_FAULT_DIR)/intact.log > $(LATENCY_FAULT_DIR)/over.log
	grep -v '^INFO bank hit latency tp3 bank 7 ' $(LATENCY_FAULT_DIR)/intact.log > $(LATENCY_FAULT_DIR)/missing.log
	@$(call latency_table,$(LATENCY_FAULT_DIR)/intact.log,0,$(LATENCY_FAULT_DIR)/intact.txt) > /dev/null \
	  || { cat $(LATENCY_FAULT_DIR)/intact.txt; echo "latency-netlist-fault: the intact log does not pass" >&2; exit 1; }
	@for case in over missing; do \
	  if cmp -s $(LATENCY_FAULT_DIR)/intact.log $(LATENCY_FAULT_DIR)/$$case.log; then \
	    echo "latency-netlist-fault: the $$case copy is unchanged" >&2; exit 1; fi; \
	  if $(call latency_table,$(LATENCY_FAULT_DIR)/$$case.log,0,$(LATENCY_FAULT_DIR)/$$case.txt) > /dev/null; then \
	    echo "latency-netlist-fault: the check passed the $$case copy" >&2; exit 1; fi; \
	  grep "^FAIL" $(LATENCY_FAULT_DIR)/$$case.txt; \
	  echo "latency-netlist-fault: the check failed the $$case copy, as it must"; \
	done
