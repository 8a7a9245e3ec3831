# ============================================================================
# sim.mk : simulator commands of the scan and four-state checks
# ============================================================================

SIM_SEED    ?= 1
SIM_THREADS ?= $(THREADS)

# Modules without their own time unit, such as the clock gate model, take
# the benches' unit.
SIM_OPTIONS := --threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call sim_file_list,FILE,INCLUDE_DIRS,SOURCES)
sim_file_list = { $(foreach dir,$(2),echo '+incdir+$(dir)';) $(foreach source,$(3),echo '$(source)';) } > $(1)

# $(call sim_rtl,FILE_LIST,TOP): four-state RTL run
sim_rtl = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(SIM_OPTIONS)

# $(call sim_netlist,FILE_LIST,TOP): netlist with the kit's cell models,
# functional only
sim_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify $(SIM_OPTIONS)
