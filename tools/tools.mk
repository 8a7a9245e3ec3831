# ============================================================================
# tools.mk : tool commands, libraries and options
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 4

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT first, so flops and clock buffers are LVT and its units stand.
LIBS_LVT := $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
              SIMPLE_LVT_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
            $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIBS_SLVT := $(foreach group,AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120 \
              SIMPLE_SLVT_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# Memory views are in ns, so they come after every cell library.
LIBS_MACRO_TP  := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
LIBS_MACRO_TOP := $(LIBS_MACRO_TP) $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib

SYNTH_LIBS_mau_tp := $(LIBS_LVT) $(LIBS_SLVT) $(LIBS_MACRO_TP)
SYNTH_LIBS_mau    := $(LIBS_LVT) $(LIBS_SLVT) $(LIBS_MACRO_TOP)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops without a scan twin, latches, the async-reset flop, scan flops and the
# cells that the placement platform bars.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* \
                  DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

# SLVT share is held under 25% by the price on leaky twins.
SYNTH_LEAK_PRICE ?= 0.04

# High effort split the relays' bank_resend registers into bank_valid and a new
# resend register, which the register-paired checks cannot follow.
SYNTH_EFFORT ?= medium

# $(call synth_level,TOP,OUT,FILES,SDC,LIBS,BLACKBOXES,RESETS)
synth_level = $(SYNTH_TOOL) --run-record $(2)/synth.record tools/synth.tcl \
  top $(1) out $(2) files "$(3)" sdc $(4) libs "$(5)" blackbox "$(6)" resets "$(7)" \
  dont_use "$(SYNTH_DONT_USE)" leak_price $(SYNTH_LEAK_PRICE) effort $(SYNTH_EFFORT) threads $(THREADS)

SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)

# $(call synth_summary,OUT): cells, SLVT share and the tool's closing note
synth_summary = { awk '/ cells$$/ && !total { total = $$1; area = $$2 } \
  /_ASAP7_75t_SL$$/ { slvt += $$1 } \
  END { printf "cells %d, area %.1f um2, SLVT %d (%.1f%%)\n", total, area, slvt, total ? 100 * slvt / total : 0 }' \
  $(1)/synth_cells.rpt; grep -h "^Note: \[FLOW-040\]" $(1)/synth.log; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Wall budget of each of the two proofs, in seconds
EQUIV_WALL_S ?= 900
EQUIV_JOB_TEMPLATE    := tools/eqcheck_job.yaml.in
EQUIV_COPIES_TEMPLATE := tools/eqcheck_copies_job.yaml.in
EQUIV_FOLD_SCRIPT     := tools/fold_gate_copies.py

# $(call equiv_reference,TOP,OUT_FILE,FILES,LIBS,BLACKBOXES,REMOVED_PORTS)
equiv_reference = $(SYNTH_TOOL) ref --top $(1) -o $(2) --findings $(2).findings --threads $(THREADS) \
  $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
  $(foreach port,$(6),--remove-port $(port)) $(3)

# $(call equiv_job,TEMPLATE,JOB,TOP,REFERENCE,NETLIST,LIBS,STAGES)
equiv_job = sed -e 's|@TOP@|$(3)|g' -e 's|@REFERENCE@|$(4)|g' -e 's|@NETLIST@|$(5)|g' \
  -e 's|@LIBS@|$(shell echo $(6) | sed 's/ /, /g')|g' -e 's|@STAGES@|$(7)|g' \
  -e 's|@THREADS@|$(THREADS)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|g' $(1) > $(2)

equiv_run = $(EQUIV_TOOL) --config

# The tree builder copies clock gates, and the checker pairs no register behind
# a copy with the RTL. The copies are folded onto their originals for the proof
# against the RTL, and the folded netlist is proved equal to the routed one.
# $(call equiv_fold,NETLIST,FOLDED)
equiv_fold = $(PYTHON) $(EQUIV_FOLD_SCRIPT) $(1) $(2)

# $(call equiv_damage,NETLIST,DAMAGED): the first copy moved to another gate's enable
equiv_damage = $(PYTHON) $(EQUIV_FOLD_SCRIPT) --damage $(1) $(2)

# ----------------------------------------------------------------------------
# Simulation and layout
# ----------------------------------------------------------------------------

sim_run = $(SIM_TOOL) sim

# The layout stages run as $(PNR) SCRIPT, and source the router's own
# commands and options from these hooks.
PNR := $(PNR_TOOL)
PNR_HOOKS := tools/pnr_hooks

# The simulator's commands for the project's own checks.
include tools/sim.mk
