# ============================================================================
# flat_ir.mk : static IR drop of the whole die across both levels
# ============================================================================

.PHONY: flat-ir flat-ir-fault

# The top's sign-off analysis draws each partition's power at the middle of
# its M6 supply pins; this check puts the partition's cells and supply wires
# in its four places and solves the die flat. Each cell's power comes from
# the two levels' sign-off power checks (the partition's from its own run,
# as the top's sign-off takes it), so the check runs after both, in
# `make signoff`.
SIGNOFF_OUT ?= build/signoff
FLAT_IR_OUT := $(CHECK_OUT)/flat_ir

# Limits: 3% of the supply a rail for the die (Block specification,
# section 6.4), and the top's share at its own cells, as its limits file
# gives it. The supply is the typical corner's, at which sign-off takes
# the power.
FLAT_IR_SUPPLY    := 0.7
FLAT_IR_TOTAL_PCT := 3.0
FLAT_IR_TOP_PCT   := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/mau.limits.toml)

FLAT_IR_LEFS = $(CELL_LEFS) $(TP_DIR)/views/mau_tp.lef

# The sign-off's solver, OpenROAD's analyze_power_grid, solves the flat die:
# the router's own solver read the tag memories 0.2 to 0.4 point under it on
# the same input (runs flat-ir-1 and ir-6). Each rail runs in a session of
# its own, both at once (6 minutes in all at 2.1 million cells, run
# flat-ir-2; under 10 GB each).
FLAT_IR_THREADS ?= 4

# $(call flat_ir_rail,DIR,NET): one rail's session, started in the
# background, its process id kept in pids
flat_ir_rail = ( FLAT_IR_DIR=$(abspath $(1)) FLAT_IR_NETS="VDD=$(FLAT_IR_SUPPLY) VSS=0" FLAT_IR_SOLVE=$(2) \
  THREADS=$(FLAT_IR_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) STAGE_SCRIPT=$(abspath checks/flat_ir.tcl) \
  $(OPENROAD) -exit $(abspath $(PNR_FLOW)/common/run_stage.tcl) < /dev/null > $(1)/$(2).log 2>&1 ) & \
  pids="$$pids $$!";

# $(call flat_ir,DIR,EXTRA_BUILD_OPTIONS): the flat DEF, the solver's runs
# and the judgement, one shell line that fails unless the judgement passes
flat_ir = rm -rf $(1); mkdir -p $(1) || exit 1; \
  $(PYTHON) checks/flat_ir.py build --supply $(FLAT_IR_SUPPLY) \
    --top-def $(TOP_DIR)/final.def --partition-def $(TP_DIR)/final.def --lef $(FLAT_IR_LEFS) \
    --bumps signoff/mau_bumps.toml --top-power $(SIGNOFF_OUT)/mau/power/instances.tsv \
    --partition-power $(SIGNOFF_OUT)/mau_tp/power/instances.tsv --out $(1)/flat.def $(2) || exit 1; \
  pids=""; \
  $(call flat_ir_rail,$(1),VDD) \
  $(call flat_ir_rail,$(1),VSS) \
  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
  for net in VDD VSS; do grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop) *:" $(1)/$$net.log; done; \
  test $$failed -eq 0 || { tail -n 20 $(1)/VDD.log $(1)/VSS.log; exit 1; }; \
  $(PYTHON) checks/flat_ir.py judge --dir $(1) --rail VDD=$(FLAT_IR_SUPPLY) VSS=0 \
    --supply $(FLAT_IR_SUPPLY) --top-limit $(FLAT_IR_TOP_PCT) --total-limit $(FLAT_IR_TOTAL_PCT) > $(1)/judge.txt; \
  status=$$?; cat $(1)/judge.txt; exit $$status

flat-ir: $(TOP_DIR)/final.def $(TP_DIR)/final.def
	@test -n "$(FLAT_IR_TOP_PCT)" || { echo "flat-ir: no ir_drop_pct in signoff/mau.limits.toml" >&2; exit 1; }
	@( $(call flat_ir,$(FLAT_IR_OUT),) )

# A die that draws three times the power must fail the check.
flat-ir-fault: $(TOP_DIR)/final.def $(TP_DIR)/final.def
	@if ( $(call flat_ir,$(FLAT_IR_OUT)_fault,--power-scale 3) ); then \
	  echo "flat-ir-fault: the check passed three times the power" >&2; exit 1; \
	elif grep -q "^flat IR drop: FAIL" $(FLAT_IR_OUT)_fault/judge.txt; then \
	  echo "flat-ir-fault: the check failed three times the power, as it must"; \
	else echo "flat-ir-fault: the check did not finish" >&2; exit 1; fi
