# ============================================================================
# model.mk : protocol model runs with rumur
# ============================================================================

BUILD         ?= build
RUMUR         ?= rumur
MODEL_SRC     := model/murphi
MODEL_OUT     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIMIT   ?= 300

# ----------------------------------------------------------------------------
# Runs of the correct models
# ----------------------------------------------------------------------------

# Each run names its model and the constants that it changes.
MSG := miss_protocol.m
L0  := l0_pipeline.m

run_msg_traffic := $(MSG) LINES=3 BANK0_LINES=2 LIVENESS_ON=false
run_msg_live    := $(MSG) LINES=3
run_msg_live2   := $(MSG) LINES=2 BANK0_LINES=1
run_msg_live4   := $(MSG) PART_ENTRIES=1
run_msg_reset   := $(MSG) PART_ENTRIES=1 RESET_ON=true
run_msg_reset3  := $(MSG) LINES=3 RESET_ON=true LIVENESS_ON=false
run_msg_flush   := $(MSG) PART_ENTRIES=1 FLUSH_ON=true LINES=2 BANK0_LINES=1
run_msg_flush3  := $(MSG) PART_ENTRIES=1 FLUSH_ON=true LINES=3 BANK0_LINES=2 LIVENESS_ON=false
run_l0_traffic  := $(L0)  FLUSH_ON=false LIVENESS_ON=false PARK_DEPTH=1
run_l0_live2    := $(L0)  FLUSH_ON=false PARK_DEPTH=1 LINES=2
run_l0_park     := $(L0)  FLUSH_ON=false LANES=1
run_l0_flush    := $(L0)  LANES=1

MODEL_RUNS := msg_traffic msg_live msg_live2 msg_live4 msg_reset msg_reset3 \
              msg_flush msg_flush3 l0_traffic l0_live2 l0_park l0_flush

# ----------------------------------------------------------------------------
# Broken variants, each expected to fail with its message
# ----------------------------------------------------------------------------

var_msg_cutoff  := $(MSG) PART_ENTRIES=1 NO_FILL_CUTOFF=true EARLY_NOTIFY=true
var_msg_resend  := $(MSG) PART_ENTRIES=1 NO_RESEND_PRIORITY=true
var_msg_line    := $(MSG) PART_ENTRIES=1 EARLY_LINE_WRITE=true
var_msg_victim  := $(MSG) PART_ENTRIES=1 VICTIM_ANY_WAY=true
var_msg_drain   := $(MSG) PART_ENTRIES=1 FLUSH_ON=true NO_FLUSH_DRAIN=true
var_msg_reset   := $(MSG) PART_ENTRIES=1 RESET_ON=true KEEP_FILLS_ON_RESET=true
var_msg_restart := $(MSG) PART_ENTRIES=1 FLUSH_ON=true LINES=2 BANK0_LINES=1 NO_RESTART_DISCARD=true
var_msg_claim   := $(MSG) PART_ENTRIES=1 NO_CLAIM_PRIORITY=true

expect_msg_cutoff  := notify arrived before its WAIT
expect_msg_resend  := a resend loses only to a resend or a fill
expect_msg_line    := DATA carries another line
expect_msg_victim  := live entries hold distinct ways
expect_msg_drain   := a locked line is never replaced
expect_msg_reset   := fill credit overflow
expect_msg_restart := flush ended with an old line in a bank
expect_msg_claim   := the claim holder loses only to a resend or a fill

L0_SMALL := FLUSH_ON=false LIVENESS_ON=false PARK_DEPTH=1

var_l0_hit      := $(L0) $(L0_SMALL) VICTIM_TAKES_HIT=true
var_l0_lock     := $(L0) $(L0_SMALL) VICTIM_TAKES_LOCK=true
var_l0_edge     := $(L0) $(L0_SMALL) HIT_ON_INVALIDATE=true
var_l0_tail     := $(L0) $(L0_SMALL) NO_MATCH_TAIL=true
var_l0_merge    := $(L0) $(L0_SMALL) NO_LANE_MERGE=true
var_l0_relookup := $(L0) $(L0_SMALL) NO_STALL_RELOOKUP=true
var_l0_park     := $(L0) $(L0_SMALL) FILL_CYCLE_PARK_LOST=true
var_l0_flush    := $(L0) LANES=1 LIVENESS_ON=false NO_FLUSH_INVALIDATE=true

expect_l0_hit      := a registered hit holds its line
expect_l0_lock     := a registered hit holds its line
expect_l0_edge     := a registered hit holds its line
expect_l0_tail     := a line sits in one L0 way
expect_l0_merge    := one miss entry per line
expect_l0_relookup := a line sits in one L0 way
expect_l0_park     := a locked way holds its line
expect_l0_flush    := fetch older than the last flush

MODEL_VARIANTS := msg_cutoff msg_resend msg_line msg_victim msg_drain msg_reset \
                  msg_restart msg_claim \
                  l0_hit l0_lock l0_edge l0_tail l0_merge l0_relookup l0_park l0_flush

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

model_file = $(firstword $(1))
model_sets = $(wordlist 2,$(words $(1)),$(1))
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach s,$(1),-e 's/^\(  $(call model_name,$(s)) *: *\)[^;]*;/\1$(call model_value,$(s));/')
model_grep = $(foreach s,$(1),grep -q '^  $(call model_name,$(s)) *: *$(call model_value,$(s));' $(2) || { echo "model: constant $(call model_name,$(s)) not found in $(2)"; exit 1; };)

model_check_tool = command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur is not installed. Install Debian's rumur package (apt-get install rumur) and run make model again."; exit 1; }

# Generate, compile and run one model copy. The verifier exits non-zero on
# any error, and a run over the time limit fails.
model_build = \
	$(model_check_tool); \
	mkdir -p $(MODEL_OUT); \
	sed $(call model_sed,$(call model_sets,$(2))) $(MODEL_SRC)/$(call model_file,$(2)) > $(MODEL_OUT)/$(1).m; \
	$(call model_grep,$(call model_sets,$(2)),$(MODEL_OUT)/$(1).m) \
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread || exit 1; \
	start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log)"

.PHONY: model model-variants

model:
	@set -u; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-run-$$run || exit 1; \
	done; \
	echo "model: all runs passed"

model-variants:
	@set -u; \
	for run in $(MODEL_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant-$$run || exit 1; \
	done; \
	echo "model: every variant failed as expected"

model-run-%:
	@$(call model_build,$*,$(run_$*)); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "model: run $* failed, see $(MODEL_OUT)/$*.log"; \
	  exit 1; \
	fi

model-variant-%:
	@$(call model_build,var_$*,$(var_$*)); \
	if [ $$status -eq 124 ]; then \
	  echo "model: variant $* ran out of time"; \
	  exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q '$(expect_$*)' $(MODEL_OUT)/var_$*.log; then \
	  echo "model: variant $* did not fail with '$(expect_$*)', see $(MODEL_OUT)/var_$*.log"; \
	  exit 1; \
	fi
