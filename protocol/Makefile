# Model checks of the tile protocol with rumur

BUILD ?= ../build/protocol
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -pthread
THREADS ?= 4
TIME_LIMIT ?= 300

# Message model configurations, as overrides of its constants
refill = BAND_COUNT=3 MAP_LAST=1 CORE_RESETS=0
reorder = OUTSTANDING_DEPTH=2 MAP_LAST=1 CORE_RESETS=0
map = CORE_RESETS=0
reset = MAP_LAST=1 LINK_LATENCY=true
PASSING = messages_refill messages_reorder messages_map messages_reset pipeline

# Interface as written, and seeded faults, each of which must be caught
spec_resync = $(reset) RESYNC_AFTER_LINK_DRAINS=false
spec_map = MAP_FROM_FENCES=false
spec_first_release = MAP_LAST=1 FIRST_FLIP_RELEASE=false
spec_candidates = $(reset) NO_FRAME_CANDIDATES=1
fault_lock = MUTANT=1
fault_flush = MUTANT=2
fault_recheck = MUTANT=3
fault_release = MUTANT=4
spec_lock_lead = LOCK_LEAD=1
spec_change_gap = CHANGE_GAP=0
spec_sticky = STICKY_ABORT=false
fault_row_count = MUTANT=1
FAILING = messages_spec_resync messages_spec_map messages_spec_first_release \
          messages_spec_candidates messages_fault_lock messages_fault_flush \
          messages_fault_recheck messages_fault_release pipeline_spec_lock_lead \
          pipeline_spec_change_gap pipeline_spec_sticky pipeline_fault_row_count

.PHONY: all counterexamples clean
.SECONDARY:
all: $(PASSING:%=$(BUILD)/%.pass)
counterexamples: $(FAILING:%=$(BUILD)/%.caught)

# Model source with its constants replaced
define configure
	@mkdir -p $(BUILD)
	@cp $(1) $(2)
	@for setting in $(3); do \
	  sed -i "s/^  $${setting%%=*} : .*;/  $${setting%%=*} : $${setting#*=};/" $(2); \
	done
endef

$(BUILD)/messages_%.m: messages.m Makefile
	$(call configure,$<,$@,$($*))

$(BUILD)/pipeline_%.m: pipeline.m Makefile
	$(call configure,$<,$@,$($*))

$(BUILD)/pipeline.m: pipeline.m
	@mkdir -p $(BUILD)
	@cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || \
	  { echo "$*: failed or timed out, see $(BUILD)/$*.log"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: $$(grep 'states, ' $(BUILD)/$*.log | tr -s ' \t' ' ')"
	@touch $@

# The verifier must stop with an error trace, not crash or time out
$(BUILD)/%.caught: $(BUILD)/%.verifier
	@! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	@grep -q -E "error trace for the error|violated" $(BUILD)/$*.log || \
	  { echo "$*: no error trace, see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: $$(grep -h -E -A2 'error trace for the error' $(BUILD)/$*.log | tail -1 | tr -s ' \t' ' ')$$(grep -m1 violated $(BUILD)/$*.log | tr -s ' \t' ' ')"
	@touch $@

clean:
	rm -rf $(BUILD)
