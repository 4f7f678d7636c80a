# Murphi models of the ordering rules and the bank pipeline

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := ordering ordering_one_entry bank_pipeline

.PHONY: all selftest clean

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# generated variants
$(BUILD)/ordering_one_entry.m: ordering.m | $(BUILD)
	sed 's/^  ENTRIES: 2;/  ENTRIES: 1;/' $< > $@
	grep -q '^  ENTRIES: 1;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck $< -o $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and says so.
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "MODEL FAIL $*"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { echo "MODEL FAIL $*"; exit 1; }
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1
	echo "MODEL PASS $*"
	touch $@

$(BUILD):
	mkdir -p $@

# Each variant below puts back one rule known to be wrong, and its run must end
# in an error. bad_handoff and bad_fill are the rules of the first plan (DR-4,
# DR-3), bad_late_waiter leaves a port that fails its check in the cycle of the
# hand-off out of it, bad_reads_first holds L2 writes back while a fill waits
# (deadlock), bad_forward reads the array instead of the blend output, and the
# last two are the first statement of the read rules.
BAD := bad_handoff bad_late_waiter bad_fill bad_reads_first bad_forward bad_read_wait bad_first_half

$(BUILD)/bad_handoff.m: ordering.m | $(BUILD)
	sed 's/if !handed & i < wait_count then/if false \& i < wait_count then/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_late_waiter.m: ordering.m | $(BUILD)
	sed -e 's/^  handed: boolean;$$/  handed: boolean;\n  registered: 0..PORTS;/' \
	    -e 's/^  granted := PORTS;$$/  registered := wait_count;\n  granted := PORTS;/' \
	    -e 's/^    drop_waiter(granted);$$/    if waiting[granted] then\n      registered := registered - 1;\n    endif;\n    drop_waiter(granted);/' \
	    -e 's/if !handed & i < wait_count then/if !handed \& i < registered then/' $< > $@
	grep -q 'i < registered' $@

$(BUILD)/bad_fill.m: ordering.m | $(BUILD)
	sed 's/ & !slot_holds(fill_tile)$$//' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_reads_first.m: ordering.m | $(BUILD)
	sed 's/^  first_held() != SLOTS & write_credits > 0$$/  first_held() != SLOTS \& write_credits > 0 \& fill_state = FILL_IDLE/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_forward.m: bank_pipeline.m | $(BUILD)
	sed 's/if b_stage.valid & b_stage.quad = r_stage.quad & b_stage.write_word = r_stage.read_word then/if false then/; s/reads := !in_flight(issue.quad, issue.read_word);/reads := true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_read_wait.m: bank_pipeline.m | $(BUILD)
	sed 's/^  ANY_READ_WAITS: 1;/  ANY_READ_WAITS: 0;/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_first_half.m: bank_pipeline.m | $(BUILD)
	sed 's/^  CHOOSE_FIRST_HALF: 1;/  CHOOSE_FIRST_HALF: 0;/' $< > $@
	! cmp -s $< $@

$(BUILD)/bad_%.caught: $(BUILD)/bad_%.bin
	! timeout $(LIMIT) $< --counterexample-trace diff > $(BUILD)/bad_$*.log 2>&1 || { echo "MODEL FAIL bad_$* found no error"; exit 1; }
	grep -q 'error(s) found' $(BUILD)/bad_$*.log || { echo "MODEL FAIL bad_$* did not finish"; exit 1; }
	grep -A2 'error trace for' $(BUILD)/bad_$*.log | tail -1
	echo "MODEL CAUGHT bad_$*"
	touch $@

selftest: $(addprefix $(BUILD)/,$(addsuffix .caught,$(BAD)))

clean:
	rm -rf $(BUILD)
