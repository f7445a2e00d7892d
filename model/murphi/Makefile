# ============================================================================
# Makefile  Build and run the Murphi protocol models
# ============================================================================

OUT     ?= ../../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
CFLAGS  ?= -O2 -mcx16

MODELS  := slot_protocol tail_update
WIDE    := slot_protocol_wide tail_update_wide
FAULTS  := slot_protocol_late_release tail_update_as_written

.PHONY: all wide counterexamples clean $(MODELS) $(WIDE) $(FAULTS)
.SECONDARY:

all: $(MODELS) $(WIDE)

wide: $(WIDE)

counterexamples: $(FAULTS)

# ============================================================================
# Model variants
# ============================================================================

$(OUT):
	mkdir -p $@

$(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/slot_protocol_wide.m: slot_protocol.m | $(OUT)
	sed -e 's/^  SLICES : 2;/  SLICES : 3;/' \
	    -e 's/^  DEPTH  : 2;/  DEPTH  : 3;/' \
	    -e 's/^  SEQ    : 4;/  SEQ    : 5;/' $< > $@

$(OUT)/tail_update_wide.m: tail_update.m | $(OUT)
	sed -e 's/^  LISTS    : 2;/  LISTS    : 3;/' \
	    -e 's/^  BLOCKS   : 4;/  BLOCKS   : 6;/' \
	    -e 's/^  ENTRIES  : 6;/  ENTRIES  : 8;/' $< > $@

$(OUT)/slot_protocol_late_release.m: slot_protocol.m | $(OUT)
	sed -e 's/RELEASE_WITH_CREDIT : true;/RELEASE_WITH_CREDIT : false;/' $< > $@

$(OUT)/tail_update_as_written.m: tail_update.m | $(OUT)
	sed -e 's/COUNT_IN_FLIGHT : true;/COUNT_IN_FLIGHT : false;/' $< > $@

# ============================================================================
# Verifiers
# ============================================================================

# The thread count is fixed when the verifier is generated, not when it runs.
$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

$(MODELS) $(WIDE): %: $(OUT)/%.bin
	@echo "running $*"
	@start=$$(date +%s%N); \
	$(OUT)/$*.bin > $(OUT)/$*.log 2>&1; \
	status=$$?; \
	echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(OUT)/$*.log; \
	grep -E 'cover|error|No error|states,|wall time' $(OUT)/$*.log; \
	exit $$status

# A fault variant passes when its verifier stops on the expected check.
slot_protocol_late_release: EXPECT := in-flight slot queue overflow
tail_update_as_written:     EXPECT := write queue overflow

$(FAULTS): %: $(OUT)/%.bin
	@echo "running $*, expecting: $(EXPECT)"
	@$(OUT)/$*.bin > $(OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 -m1 'error trace for the error' $(OUT)/$*.log; \
	test $$status -ne 0 && grep -q '$(EXPECT)' $(OUT)/$*.log

clean:
	rm -rf $(OUT)
