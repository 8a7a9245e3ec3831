# ============================================================================
# items.mk : project checks judged item by item against pending
# ============================================================================

.PHONY: floorplan-items channel-items items-fault

ITEMS_OUT ?= $(CHECK_OUT)/items

# $(call judge_items,STEP,ROWS): each item of the row files against the
# rows STEP/... of signoff/pending. The judge's last line reads "STEP: PASS",
# "STEP: OPEN" when every miss is listed, or "STEP: FAIL", and only PASS
# exits 0, so that make signoff shows a listed miss as not passed.
judge_items = $(PYTHON) checks/pending_items.py --step $(1) $(2)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

FLOORPLAN_ITEMS = $(ITEMS_OUT)/floorplan_check
FLOORPLAN_ROWS  = $(foreach level,mau_tp mau,$(foreach stage,floorplan place,\
                    $(stage)=$(FLOORPLAN_ITEMS)/$(level)_$(stage).tsv))

# Both levels at the floorplan and placed. Each run records its rows and the
# next one starts whatever it found, so the judge sees every item.
floorplan-items: $(TP_DIR)/place.odb $(TOP_DIR)/place.odb
	@rm -rf $(FLOORPLAN_ITEMS) && mkdir -p $(FLOORPLAN_ITEMS)
	@for level in mau_tp mau; do for stage in floorplan place; do \
	  FIGURES=$(FLOORPLAN_ITEMS)/$${level}_$$stage.tsv \
	    $(call floorplan_check,$$level,$(PNR_BUILD)/$$level/$$stage.def,$$stage) \
	    > $(FLOORPLAN_ITEMS)/$${level}_$$stage.log 2>&1; \
	  echo "floorplan check of $$level at $$stage: exit $$?"; \
	done; done
	@$(call judge_items,floorplan_check,$(FLOORPLAN_ROWS))

# ----------------------------------------------------------------------------
# West channel
# ----------------------------------------------------------------------------

# The channel's trial route fails its stage on any marker in the channel, so
# the stage's log and congestion report are read whatever make returns. A
# log from before this call means that the route never ran.
channel-items:
	@mkdir -p $(ITEMS_OUT)
	@since=$$(date +%s); $(MAKE) --no-print-directory mau-channel; status=$$?; \
	  echo "west channel route: exit $$status"; \
	  $(PYTHON) checks/channel_markers.py --log $(TOP_DIR)/channel.log --report $(TOP_DIR)/channel_congestion.rpt \
	    --status $$status --since $$since > $(ITEMS_OUT)/channel.tsv
	@$(call judge_items,channel,$(ITEMS_OUT)/channel.tsv)

# ----------------------------------------------------------------------------
# Fault tests
# ----------------------------------------------------------------------------

ITEMS_FAULTS = $(ITEMS_OUT)/faults

# $(call judge_case,NAME,PENDING,ROWS,EXIT,LINE): the judge on a case must
# exit with EXIT and print a line that matches LINE, one shell line
judge_case = $(PYTHON) checks/pending_items.py --step items --pending $(2) $(3) > $(ITEMS_FAULTS)/$(1).log; \
  status=$$?; sed -n '2,$$p' $(ITEMS_FAULTS)/$(1).log; \
  if [ $$status -ne $(4) ] || ! grep -Eq '$(5)' $(ITEMS_FAULTS)/$(1).log; then \
    echo "items-fault: the judge gave exit $$status on $(1), $(4) expected" >&2; exit 1; \
  fi; echo "items-fault: the judge gave exit $(4) on $(1), as it must"

# The judge must keep a listed miss open and fail an unlisted miss, a listed
# item that passes, a row for a whole check, a missing row file and an
# unread row. The channel's rows must fail a second marker in the channel,
# and a log older than the call, which is dated in the year 2100 here.
CASES = tests/cases

items-fault:
	rm -rf $(ITEMS_FAULTS) && mkdir -p $(ITEMS_FAULTS)
	@$(call judge_case,listed,$(CASES)/items_pending,$(CASES)/items_listed.tsv,3,^items: OPEN)
	@$(call judge_case,unlisted,$(CASES)/items_pending,$(CASES)/items_unlisted.tsv,1,^FAIL +items/mau/unlisted_miss )
	@$(call judge_case,stale,$(CASES)/items_pending,$(CASES)/items_mended.tsv,1,^STALE +items/mau/listed_miss )
	@$(call judge_case,whole,$(CASES)/items_pending_whole,$(CASES)/items_listed.tsv,1,^FAIL +items +a row for the whole)
	@$(call judge_case,missing,$(CASES)/items_pending,$(CASES)/items_listed.tsv $(ITEMS_FAULTS)/none.tsv,1,no rows)
	@$(call judge_case,unread,$(CASES)/items_pending,$(CASES)/items_listed.tsv $(CASES)/placed_slack_negative.rpt,1,unread row)
	@$(PYTHON) checks/channel_markers.py --log $(CASES)/channel_second.log --report $(CASES)/channel_second.rpt \
	  --status 2 --since 0 > $(ITEMS_FAULTS)/channel_second.tsv
	@$(call judge_case,channel_second,$(CASES)/items_pending_channel,$(ITEMS_FAULTS)/channel_second.tsv,1,^FAIL +items/mau/gcell_80)
	@$(PYTHON) checks/channel_markers.py --log $(CASES)/channel_second.log --report $(CASES)/channel_second.rpt \
	  --status 2 --since 4102444800 > $(ITEMS_FAULTS)/channel_earlier.tsv
	@$(call judge_case,channel_earlier,$(CASES)/items_pending_channel,$(ITEMS_FAULTS)/channel_earlier.tsv,1,^FAIL +items/mau/channel_run)
