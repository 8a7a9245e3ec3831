# ============================================================================
# sustained.mk : sustained workload on the routed netlists and the RTL
# ============================================================================

.PHONY: sustained-netlist sustained-netlist-fault

SUSTAINED_DIR       = $(CHECK_OUT)/mau/sustained_netlist
SUSTAINED_FAULT_DIR = $(CHECK_OUT)/mau/sustained_netlist_fault
SUSTAINED_TIMEOUT  ?= $(CHECK_TIMEOUT)

SUSTAINED_BANK_REQUESTS_MIN := 4
SUSTAINED_LOOKUPS_MIN       := 4

SUSTAINED_NETLIST_mau_tp ?= $(BUILD)/mau_tp/final.v
SUSTAINED_NETLIST_mau    ?= $(BUILD)/mau/final.v

# Same plusargs as the sign-off bench run
SUSTAINED_RUN   := $(shell grep -m 1 -E '^\+test=workload( |$$)' tb/mau_tb.runs)
SUSTAINED_BENCH  = $(call design_list,mau,bench.files)
SUSTAINED_RTL    = $(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv) $(call design_list,mau,files)

# $(call sustained_table,RUNS,TABLE), RUNS as LABEL LOG STATUS triples
sustained_table = $(PYTHON) checks/sustained_table.py $(foreach run,$(1),--run $(subst :, ,$(run))) \
  --bank-requests-min $(SUSTAINED_BANK_REQUESTS_MIN) --lookups-min $(SUSTAINED_LOOKUPS_MIN) --out $(2)

# $(call sustained_sim,DIR,COMMAND,LABEL): one run, one shell line, which
# records the simulator's exit and goes on
sustained_sim = start=$$(date +%s); \
  timeout $(SUSTAINED_TIMEOUT) $(2) $(SUSTAINED_RUN) > $(1)/sim.log 2>&1; status=$$?; \
  echo $$status > $(1)/status; \
  echo "$(3): simulator exit $$status, $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt

# ----------------------------------------------------------------------------
# Sustained runs
# ----------------------------------------------------------------------------

# The routed top with the partition's netlist in its four places, then the
# RTL, both judged together.
sustained-netlist:
	@test -n "$(SUSTAINED_RUN)" || { echo "sustained-netlist: tb/mau_tb.runs has no workload run" >&2; exit 1; }
	rm -rf $(SUSTAINED_DIR)
	$(call scan_prepare,$(SUSTAINED_DIR)/netlist)
	mkdir -p $(SUSTAINED_DIR)/rtl
	cp $(SUSTAINED_NETLIST_mau) $(SUSTAINED_DIR)/netlist/netlist.v
	cp $(SUSTAINED_NETLIST_mau_tp) $(SUSTAINED_DIR)/netlist/partition.v
	$(call sim_file_list,$(SUSTAINED_DIR)/netlist/files.f,,$(SUSTAINED_DIR)/netlist/cells.v $(SCAN_MACROS_mau) \
	  $(SUSTAINED_DIR)/netlist/partition.v $(SUSTAINED_DIR)/netlist/netlist.v $(SUSTAINED_BENCH))
	$(call sim_file_list,$(SUSTAINED_DIR)/rtl/files.f,,$(SUSTAINED_RTL) $(SUSTAINED_BENCH))
	@$(call sustained_sim,$(SUSTAINED_DIR)/netlist,$(call sim_netlist,$(SUSTAINED_DIR)/netlist/files.f,mau_tb),sustained run $(SUSTAINED_RUN) on $(SUSTAINED_NETLIST_mau))
	@$(call sustained_sim,$(SUSTAINED_DIR)/rtl,$(call sim_rtl,$(SUSTAINED_DIR)/rtl/files.f,mau_tb),sustained run $(SUSTAINED_RUN) on the RTL)
	@netlist=$$(cat $(SUSTAINED_DIR)/netlist/status); rtl=$$(cat $(SUSTAINED_DIR)/rtl/status); \
	  $(call sustained_table,netlist:$(SUSTAINED_DIR)/netlist/sim.log:"$$netlist" \
	    rtl:$(SUSTAINED_DIR)/rtl/sim.log:"$$rtl",$(SUSTAINED_DIR)/sustained.txt)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# Copies of the netlist run's log with each figure under its target, with
# each figure gone and with one that can't be read must all fail. The intact
# copy must pass first, or the faults prove nothing.
SUSTAINED_FAULT_LOG ?= $(SUSTAINED_DIR)/netlist/sim.log
SUSTAINED_FAULTS    := bank_under lookups_under bank_missing lookups_missing unparsed

sustained-netlist-fault:
	rm -rf $(SUSTAINED_FAULT_DIR) && mkdir -p $(SUSTAINED_FAULT_DIR)
	cp $(SUSTAINED_FAULT_LOG) $(SUSTAINED_FAULT_DIR)/intact.log
	sed -E 's/^(FIGURE bank_requests_per_clock) [0-9.]+$$/\1 3.875/' \
	  $(SUSTAINED_FAULT_DIR)/intact.log > $(SUSTAINED_FAULT_DIR)/bank_under.log
	sed -E -e 's/^(INFO tp2 accepted) [0-9.]+ /\1 3.500 /' -e 's/^(FIGURE partition_lookups_per_clock) [0-9.]+$$/\1 3.500/' \
	  $(SUSTAINED_FAULT_DIR)/intact.log > $(SUSTAINED_FAULT_DIR)/lookups_under.log
	grep -v '^FIGURE bank_requests_per_clock' $(SUSTAINED_FAULT_DIR)/intact.log > $(SUSTAINED_FAULT_DIR)/bank_missing.log
	grep -v '^INFO tp1 accepted' $(SUSTAINED_FAULT_DIR)/intact.log > $(SUSTAINED_FAULT_DIR)/lookups_missing.log
	sed -E 's/^(FIGURE bank_requests_per_clock) [0-9.]+$$/\1 four/' \
	  $(SUSTAINED_FAULT_DIR)/intact.log > $(SUSTAINED_FAULT_DIR)/unparsed.log
	@$(call sustained_table,intact:$(SUSTAINED_FAULT_DIR)/intact.log:0,$(SUSTAINED_FAULT_DIR)/intact.txt) > /dev/null \
	  || { cat $(SUSTAINED_FAULT_DIR)/intact.txt; echo "sustained-netlist-fault: the intact log does not pass" >&2; exit 1; }
	@for case in $(SUSTAINED_FAULTS); do \
	  if cmp -s $(SUSTAINED_FAULT_DIR)/intact.log $(SUSTAINED_FAULT_DIR)/$$case.log; then \
	    echo "sustained-netlist-fault: the $$case copy is unchanged" >&2; exit 1; fi; \
	  if $(call sustained_table,$$case:$(SUSTAINED_FAULT_DIR)/$$case.log:0,$(SUSTAINED_FAULT_DIR)/$$case.txt) > /dev/null; then \
	    echo "sustained-netlist-fault: the check passed the $$case copy" >&2; exit 1; fi; \
	  grep "^FAIL" $(SUSTAINED_FAULT_DIR)/$$case.txt; \
	  echo "sustained-netlist-fault: the check failed the $$case copy, as it must"; \
	done
