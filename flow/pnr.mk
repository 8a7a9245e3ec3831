# ============================================================================
# pnr.mk : floorplan, scan and placement stages of both levels
# ============================================================================

# The router runs as $(PNR) SCRIPT, and the stages find their files through
# the environment below. A stage runs again when the content of one of its
# inputs changes: each stage keeps a checksum list of its inputs, which is
# rewritten only when it differs, and the stage depends on that list alone.

PNR_BUILD    ?= build
PNR_FLOW     ?= flow
PNR_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

TP_DIR  := $(PNR_BUILD)/mau_tp
TOP_DIR := $(PNR_BUILD)/mau
TP_SDC  := $(PNR_FLOW)/constraints/mau_tp_func.sdc
TOP_SDC := $(PNR_FLOW)/constraints/mau_func.sdc

# The partition's views come from its routed layout, or from its placement
# while the top is brought up.
TP_VIEW_SOURCE ?= eco

# Cell layouts for the GDS merge; the memories have none.
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram7_256x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LAYOUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call gds_merge,DEF,GDS,BLOCK_LEFS,BLOCK_LAYOUTS)
gds_merge = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(PNR_FLOW)/common/gds_merge.py $(1) $(2) $(CELL_LEFS) $(3) \
  -- $(CELL_LAYOUTS) $(4) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

define newline


endef

PNR_COMMON := $(PNR_FLOW)/common/setup.tcl $(PNR_FLOW)/common/run_stage.tcl $(if $(PNR_HOOKS),$(wildcard $(PNR_HOOKS)/*.tcl))

# PNR_HOOKS names a folder of scripts that a stage sources by name, where
# the router's own commands join the flow.
pnr_env = FLOW_DIR=$(abspath $(PNR_FLOW)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
  $(if $(PNR_HOOKS),PNR_HOOKS=$(abspath $(PNR_HOOKS)))

# The router's results depend on its thread count, so each level's count is
# pinned to that of its recorded runs (budget-4 and route-4), whatever
# THREADS the make call has.
TP_THREADS  := 8
TOP_THREADS := 7
level_threads = $(if $(filter $(TOP_DIR),$(1)),$(TOP_THREADS),$(TP_THREADS))

# $(call pnr_stage,LEVEL_DIR,STAGE,SCRIPT,EXTRA_ENV)
pnr_stage = $(if $(PNR),,$(error PNR, the router's command, is not set)) \
  cd $(1) && $(pnr_env) THREADS=$(call level_threads,$(1)) RESULTS=$(abspath $(1)) STAGE_SCRIPT=$(abspath $(3)) $(4) \
  $(PNR) $(abspath $(PNR_FLOW)/common/run_stage.tcl) < /dev/null > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

# $(call checksums,INPUTS) rewrites $@ only when the checksums, or the
# router's command, change.
checksums = mkdir -p $(@D) && { md5sum $(1); echo '$(PNR)'; } > $@.new \
  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: pnr-force
pnr-force:

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

TP_FLOORPLAN_IN := $(TP_DIR)/synth.v $(PNR_COMMON) $(PNR_FLOW)/common/floorplan_procs.tcl \
  $(PNR_FLOW)/mau_tp/settings.tcl $(PNR_FLOW)/mau_tp/floorplan.tcl
TP_SCAN_IN  := $(TP_DIR)/floorplan.odb $(PNR_COMMON) $(PNR_FLOW)/common/scan_swap.tcl \
  $(PNR_FLOW)/mau_tp/scan.tcl
TP_PLACE_IN := $(TP_DIR)/scan.odb $(PNR_COMMON) $(PNR_FLOW)/common/scan_stitch.tcl \
  $(PNR_FLOW)/mau_tp/settings.tcl $(PNR_FLOW)/mau_tp/place.tcl $(TP_SDC)
TP_CTS_IN   := $(TP_DIR)/place.odb $(PNR_COMMON) $(PNR_FLOW)/mau_tp/settings.tcl \
  $(PNR_FLOW)/common/cts.tcl $(TP_SDC)
TP_ROUTE_IN := $(TP_DIR)/cts.odb $(PNR_COMMON) $(PNR_FLOW)/mau_tp/settings.tcl \
  $(PNR_FLOW)/common/route.tcl $(TP_SDC)
TP_ECO_IN   := $(TP_DIR)/route.odb $(PNR_COMMON) $(PNR_FLOW)/mau_tp/settings.tcl \
  $(PNR_FLOW)/common/eco.tcl $(TP_SDC)
TP_GDS_IN   := $(TP_DIR)/final.def $(PNR_FLOW)/common/gds_merge.py
TP_VIEWS_IN := $(TP_DIR)/$(TP_VIEW_SOURCE).odb $(TP_DIR)/final.spef $(PNR_COMMON) $(PNR_FLOW)/common/views.tcl $(TP_SDC)

$(TP_DIR)/floorplan.sums: $(TP_FLOORPLAN_IN) pnr-force
	@$(call checksums,$(TP_FLOORPLAN_IN))
$(TP_DIR)/floorplan.odb: $(TP_DIR)/floorplan.sums
	$(call pnr_stage,$(TP_DIR),floorplan,$(PNR_FLOW)/mau_tp/floorplan.tcl,NETLIST=$(abspath $(TP_DIR)/synth.v))

$(TP_DIR)/scan.sums: $(TP_SCAN_IN) pnr-force
	@$(call checksums,$(TP_SCAN_IN))
$(TP_DIR)/scan.odb: $(TP_DIR)/scan.sums
	$(call pnr_stage,$(TP_DIR),scan,$(PNR_FLOW)/mau_tp/scan.tcl)

$(TP_DIR)/place.sums: $(TP_PLACE_IN) pnr-force
	@$(call checksums,$(TP_PLACE_IN))
$(TP_DIR)/place.odb: $(TP_DIR)/place.sums
	$(call pnr_stage,$(TP_DIR),place,$(PNR_FLOW)/mau_tp/place.tcl,SDC=$(abspath $(TP_SDC)))

# Hold is repaired at the fast corner while setup is at the slow one.
$(TP_DIR)/cts.sums: $(TP_CTS_IN) pnr-force
	@$(call checksums,$(TP_CTS_IN))
$(TP_DIR)/cts.odb: $(TP_DIR)/cts.sums
	$(call pnr_stage,$(TP_DIR),cts,$(PNR_FLOW)/common/cts.tcl,SDC=$(abspath $(TP_SDC)) LEVEL=mau_tp CORNERS="slow fast")

$(TP_DIR)/route.sums: $(TP_ROUTE_IN) pnr-force
	@$(call checksums,$(TP_ROUTE_IN))
$(TP_DIR)/route.odb: $(TP_DIR)/route.sums
	$(call pnr_stage,$(TP_DIR),route,$(PNR_FLOW)/common/route.tcl,SDC=$(abspath $(TP_SDC)) LEVEL=mau_tp CORNERS="slow fast")

$(TP_DIR)/eco.sums: $(TP_ECO_IN) pnr-force
	@$(call checksums,$(TP_ECO_IN))
$(TP_DIR)/eco.odb: $(TP_DIR)/eco.sums
	$(call pnr_stage,$(TP_DIR),eco,$(PNR_FLOW)/common/eco.tcl,SDC=$(abspath $(TP_SDC)) LEVEL=mau_tp CORNERS="slow fast")
$(TP_DIR)/final.def $(TP_DIR)/final.v $(TP_DIR)/final.spef: $(TP_DIR)/eco.odb

$(TP_DIR)/gds.sums: $(TP_GDS_IN) pnr-force
	@$(call checksums,$(TP_GDS_IN))
$(TP_DIR)/final.gds: $(TP_DIR)/gds.sums
	$(call gds_merge,$(TP_DIR)/final.def,$@,)

# Each corner's view comes from a session of its own.
$(TP_DIR)/views.sums: $(TP_VIEWS_IN) pnr-force
	@$(call checksums,$(TP_VIEWS_IN))
$(TP_DIR)/views/mau_tp.lef: $(TP_DIR)/views.sums
	$(foreach corner,slow fast typical,$(call pnr_stage,$(TP_DIR),views_$(corner),$(PNR_FLOW)/common/views.tcl,\
	  SDC=$(abspath $(TP_SDC)) LEVEL=mau_tp VIEW_SOURCE=$(TP_VIEW_SOURCE) CORNER=$(corner))$(newline))
$(TP_DIR)/views/mau_tp_slow.lib $(TP_DIR)/views/mau_tp_fast.lib $(TP_DIR)/views/mau_tp_typical.lib \
  $(TP_DIR)/views/mau_tp_slow.latency: $(TP_DIR)/views/mau_tp.lef

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_BLOCKS := BLOCK_LEFS=$(abspath $(TP_DIR)/views/mau_tp.lef) \
  BLOCK_LIBS=$(abspath $(TP_DIR)/views)/mau_tp_@CORNER@.lib \
  BLOCK_LATENCY=$(abspath $(TP_DIR)/views)/mau_tp_@CORNER@.latency

TOP_FLOORPLAN_IN := $(TOP_DIR)/synth.v $(TP_DIR)/views/mau_tp.lef $(PNR_COMMON) \
  $(PNR_FLOW)/common/floorplan_procs.tcl $(PNR_FLOW)/mau/settings.tcl $(PNR_FLOW)/mau/floorplan.tcl
TOP_CHANNEL_IN := $(TOP_DIR)/floorplan.odb $(PNR_COMMON) $(PNR_FLOW)/mau/settings.tcl \
  $(PNR_FLOW)/mau/channel.tcl
TOP_SCAN_IN  := $(TOP_DIR)/floorplan.odb $(PNR_COMMON) $(PNR_FLOW)/common/scan_swap.tcl \
  $(PNR_FLOW)/mau/scan.tcl
TOP_CTS_IN   := $(TOP_DIR)/place.odb $(TP_DIR)/views/mau_tp_slow.lib $(TP_DIR)/views/mau_tp_fast.lib \
  $(TP_DIR)/views/mau_tp_slow.latency $(PNR_COMMON) $(PNR_FLOW)/mau/settings.tcl $(PNR_FLOW)/common/cts.tcl \
  $(PNR_FLOW)/common/balance_blocks.tcl $(TOP_SDC)
TOP_ROUTE_IN := $(TOP_DIR)/cts.odb $(PNR_COMMON) $(PNR_FLOW)/mau/settings.tcl $(PNR_FLOW)/common/route.tcl $(TOP_SDC)
TOP_ECO_IN   := $(TOP_DIR)/route.odb $(PNR_COMMON) $(PNR_FLOW)/mau/settings.tcl $(PNR_FLOW)/common/eco.tcl \
  $(PNR_FLOW)/common/trim_hold.tcl $(PNR_FLOW)/common/case_nets.tcl \
  $(PNR_FLOW)/common/long_nets.tcl $(PNR_FLOW)/mau/mesh.tcl \
  $(PNR_FLOW)/common/balance_routed.tcl $(TOP_SDC) $(PNR_FLOW)/constraints/mau_func_margin.sdc
TOP_GDS_IN   := $(TOP_DIR)/final.def $(TP_DIR)/final.gds $(PNR_FLOW)/common/gds_merge.py
TOP_PLACE_IN := $(TOP_DIR)/scan.odb $(TP_DIR)/views/mau_tp_slow.lib $(PNR_COMMON) \
  $(PNR_FLOW)/common/scan_stitch.tcl $(PNR_FLOW)/mau/settings.tcl $(PNR_FLOW)/mau/place.tcl $(TOP_SDC)

$(TOP_DIR)/floorplan.sums: $(TOP_FLOORPLAN_IN) pnr-force
	@$(call checksums,$(TOP_FLOORPLAN_IN))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sums
	$(call pnr_stage,$(TOP_DIR),floorplan,$(PNR_FLOW)/mau/floorplan.tcl,NETLIST=$(abspath $(TOP_DIR)/synth.v) $(TOP_BLOCKS))

# The west channel's global route, judged at the floorplan.
$(TOP_DIR)/channel.sums: $(TOP_CHANNEL_IN) pnr-force
	@$(call checksums,$(TOP_CHANNEL_IN))
$(TOP_DIR)/channel.rpt: $(TOP_DIR)/channel.sums
	$(call pnr_stage,$(TOP_DIR),channel,$(PNR_FLOW)/mau/channel.tcl,$(TOP_BLOCKS))

$(TOP_DIR)/scan.sums: $(TOP_SCAN_IN) pnr-force
	@$(call checksums,$(TOP_SCAN_IN))
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.sums
	$(call pnr_stage,$(TOP_DIR),scan,$(PNR_FLOW)/mau/scan.tcl,$(TOP_BLOCKS))

$(TOP_DIR)/place.sums: $(TOP_PLACE_IN) pnr-force
	@$(call checksums,$(TOP_PLACE_IN))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sums
	$(call pnr_stage,$(TOP_DIR),place,$(PNR_FLOW)/mau/place.tcl,SDC=$(abspath $(TOP_SDC)) $(TOP_BLOCKS))

$(TOP_DIR)/cts.sums: $(TOP_CTS_IN) pnr-force
	@$(call checksums,$(TOP_CTS_IN))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sums
	$(call pnr_stage,$(TOP_DIR),cts,$(PNR_FLOW)/common/cts.tcl,SDC=$(abspath $(TOP_SDC)) LEVEL=mau CORNERS="slow fast" $(TOP_BLOCKS))

$(TOP_DIR)/route.sums: $(TOP_ROUTE_IN) pnr-force
	@$(call checksums,$(TOP_ROUTE_IN))
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sums
	$(call pnr_stage,$(TOP_DIR),route,$(PNR_FLOW)/common/route.tcl,SDC=$(abspath $(TOP_SDC)) LEVEL=mau CORNERS="slow fast" $(TOP_BLOCKS))

$(TOP_DIR)/eco.sums: $(TOP_ECO_IN) pnr-force
	@$(call checksums,$(TOP_ECO_IN))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sums
	$(call pnr_stage,$(TOP_DIR),eco,$(PNR_FLOW)/common/eco.tcl,SDC=$(abspath $(TOP_SDC)) LEVEL=mau CORNERS="slow fast" $(TOP_BLOCKS))
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/eco.odb

# The partition's layout goes in whole, from its own GDS.
$(TOP_DIR)/gds.sums: $(TOP_GDS_IN) pnr-force
	@$(call checksums,$(TOP_GDS_IN))
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sums
	$(call gds_merge,$(TOP_DIR)/final.def,$@,$(TP_DIR)/views/mau_tp.lef,$(TP_DIR)/final.gds)

# The top's own views, for the level above, come from its routed layout.
TOP_VIEWS_IN := $(TOP_DIR)/eco.odb $(TOP_DIR)/final.spef $(TP_DIR)/views/mau_tp_typical.lib $(PNR_COMMON) \
  $(PNR_FLOW)/common/views.tcl $(TOP_SDC)

$(TOP_DIR)/views.sums: $(TOP_VIEWS_IN) pnr-force
	@$(call checksums,$(TOP_VIEWS_IN))
$(TOP_DIR)/views/mau.lef: $(TOP_DIR)/views.sums
	$(foreach corner,slow fast typical,$(call pnr_stage,$(TOP_DIR),views_$(corner),$(PNR_FLOW)/common/views.tcl,\
	  SDC=$(abspath $(TOP_SDC)) LEVEL=mau VIEW_SOURCE=eco CORNER=$(corner) $(TOP_BLOCKS))$(newline))
$(TOP_DIR)/views/mau_slow.lib $(TOP_DIR)/views/mau_fast.lib $(TOP_DIR)/views/mau_typical.lib: $(TOP_DIR)/views/mau.lef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's layout, abstract, timing views by corner, netlist, parasitics
# and constraints by mode, gathered with a checksum list.
HANDOFF_DIR := $(PNR_BUILD)/handoff

# $(call handoff_level,LEVEL,LEVEL_DIR)
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,slow fast typical,cp $(2)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib$(newline))
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	$(foreach mode,func shift,cp $(PNR_FLOW)/constraints/$(1)_$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc$(newline))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
endef

.PHONY: handoff
handoff: $(TP_DIR)/final.gds $(TP_DIR)/views/mau_tp.lef $(TOP_DIR)/final.gds $(TOP_DIR)/views/mau.lef
	$(call handoff_level,mau_tp,$(TP_DIR))
	$(call handoff_level,mau,$(TOP_DIR))
	@for level in mau_tp mau; do \
	  count=$$(wc -l < $(HANDOFF_DIR)/$$level/SHA256SUMS); \
	  test $$count -eq 9 || { echo "handoff: $$level has $$count of 9 views" >&2; exit 1; }; \
	  echo "handoff: $$level, 9 views in $(HANDOFF_DIR)/$$level"; \
	done

# ----------------------------------------------------------------------------
# Pictures and the floorplan check
# ----------------------------------------------------------------------------

# $(call picture,DEF,PNG,BLOCK_LEFS)
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) PNG=$(2) BLOCK_LEFS="$(3)" \
  $(OPENROAD) -exit -no_init checks/layout_picture.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

$(TP_DIR)/place.png: $(TP_DIR)/place.odb checks/layout_picture.tcl
	$(call picture,$(TP_DIR)/place.def,$@,)
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb checks/layout_picture.tcl
	$(call picture,$(TOP_DIR)/place.def,$@,$(TP_DIR)/views/mau_tp.lef)

# $(call floorplan_check,LEVEL,DEF,STAGE)
floorplan_check_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PNR_FLOW) \
  BLOCK_LEFS=$(abspath $(TP_DIR)/views/mau_tp.lef)
floorplan_check = env $(floorplan_check_env) LEVEL=$(1) DEF=$(2) STAGE=$(3) \
  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) checks/floorplan_check.tcl

.PHONY: mau_tp-floorplan mau_tp-scan mau_tp-place mau_tp-cts mau_tp-route mau_tp-eco mau_tp-gds mau_tp-views
.PHONY: mau-floorplan mau-channel mau-scan mau-place mau-cts mau-route mau-eco mau-gds mau-views
.PHONY: pnr-pictures floorplan-check floorplan-faults
mau_tp-floorplan: $(TP_DIR)/floorplan.odb
mau_tp-scan: $(TP_DIR)/scan.odb
mau_tp-place: $(TP_DIR)/place.odb
mau_tp-cts: $(TP_DIR)/cts.odb
mau_tp-route: $(TP_DIR)/route.odb
mau_tp-eco: $(TP_DIR)/eco.odb
mau_tp-gds: $(TP_DIR)/final.gds
mau_tp-views: $(TP_DIR)/views/mau_tp.lef
mau-floorplan: $(TOP_DIR)/floorplan.odb
mau-channel: $(TOP_DIR)/channel.rpt
mau-scan: $(TOP_DIR)/scan.odb
mau-place: $(TOP_DIR)/place.odb
mau-cts: $(TOP_DIR)/cts.odb
mau-route: $(TOP_DIR)/route.odb
mau-eco: $(TOP_DIR)/eco.odb
mau-gds: $(TOP_DIR)/final.gds
mau-views: $(TOP_DIR)/views/mau.lef
pnr-pictures: $(TP_DIR)/place.png $(TOP_DIR)/place.png

# Every level and stage is checked, and the target fails at the end if one
# of them missed.
floorplan-check: $(TP_DIR)/place.odb $(TOP_DIR)/place.odb
	status=0; \
	$(call floorplan_check,mau_tp,$(TP_DIR)/floorplan.def,floorplan) || status=1; \
	$(call floorplan_check,mau_tp,$(TP_DIR)/place.def,place) || status=1; \
	$(call floorplan_check,mau,$(TOP_DIR)/floorplan.def,floorplan) || status=1; \
	$(call floorplan_check,mau,$(TOP_DIR)/place.def,place) || status=1; \
	exit $$status

# The check must fail on a cell moved into the keep-out.
floorplan-faults: $(TOP_DIR)/place.odb
	CHECK_COMMAND="env $(floorplan_check_env) LEVEL=mau STAGE=place $(OPENROAD) -exit -no_init checks/floorplan_check.tcl" \
	  FLOW_DIR=$(PNR_FLOW) tclsh tests/faults/floorplan_fault.tcl $(TOP_DIR)/place.def $(TOP_DIR)/faults

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The IR analysis of sign-off reads the top's feed points from a committed
# copy of what its floorplan writes, which must not fall behind.
.PHONY: bumps bumps-check bumps-check-fault
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/floorplan.odb

bumps: $(TOP_DIR)/bumps.toml
	cp $< signoff/mau_bumps.toml

bumps_compare = cmp -s $(1) $(2) || { echo "bumps-check: $(2) differs from the floorplan's $(1); run make bumps" >&2; exit 1; }

bumps-check: $(TOP_DIR)/bumps.toml
	@$(call bumps_compare,$<,signoff/mau_bumps.toml)
	@echo "bumps-check: signoff/mau_bumps.toml matches $<"

# The comparison must fail on a copy with one feed point moved.
bumps-check-fault: $(TOP_DIR)/bumps.toml
	@mkdir -p $(TOP_DIR)/faults
	sed '0,/"M9", [0-9.]*, /s//"M9", 1.000, /' $< > $(TOP_DIR)/faults/bumps_moved.toml
	@if cmp -s $< $(TOP_DIR)/faults/bumps_moved.toml; then echo "bumps-check-fault: the copy is unchanged" >&2; exit 1; fi
	@if ( $(call bumps_compare,$<,$(TOP_DIR)/faults/bumps_moved.toml) ); then \
	  echo "bumps-check-fault: the comparison passed a moved feed point" >&2; exit 1; \
	else echo "bumps-check-fault: the comparison failed the moved feed point, as it must"; fi
