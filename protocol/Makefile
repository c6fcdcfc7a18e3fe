# Protocol models for rumur. make model fails on any error, deadlock or time-out of the models, and
# when either counterexample variant (an L2 that trusts the exclusive hint, parked loads that keep
# their capture) does not fail.

# The top Makefile exports BUILD and THREADS for the flow, so these names are
# kept apart from them.
RUMUR ?= rumur
CC ?= gcc
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODEL_DIR := $(abspath ../build/model)

MODELS := l1d_messages l1d_pipeline

.PHONY: model counterexample clean
.SECONDARY:

model: $(MODELS:%=$(MODEL_DIR)/%.log) counterexample

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: %.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error. A time-out counts as a failure too.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; echo "$*: FAILED"; exit 1; }
	grep -q "No error found" $@.run || { tail -n 60 $@.run; echo "$*: FAILED"; exit 1; }
	grep -E "states, .* rules fired" $@.run
	mv $@.run $@

# The message model with an L2 that trusts the exclusive hint of a store. It must fail, and the
# target fails when it passes or stops on anything but the expected assertion.
TRUST := $(MODEL_DIR)/l1d_messages_trust_excl
CAPTURE := $(MODEL_DIR)/l1d_pipeline_keep_capture

counterexample: $(TRUST).trace $(CAPTURE).trace

$(TRUST).m: l1d_messages.m | $(MODEL_DIR)
	sed 's/^  TrustExclHint: false;/  TrustExclHint: true;/' $< > $@
	grep -q '^  TrustExclHint: true;' $@ || { echo "TrustExclHint switch not found"; rm -f $@; exit 1; }

# One thread, so that the trace and the state count at the error repeat from run to run
$(TRUST).c: $(TRUST).m
	$(RUMUR) --threads 1 --deadlock-detection stuttering --output $@ $<

$(TRUST).trace: $(TRUST).bin
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then tail -n 20 $@.run; echo "trust_excl: no counterexample"; exit 1; fi
	grep -qE "no valid copy stays older than the L2's|line installed stale with no invalidation" $@.run \
	  || { tail -n 60 $@.run; echo "trust_excl: unexpected result"; exit 1; }
	grep -E "states, .* rules fired" $@.run
	mv $@.run $@

# The pipeline model with parked loads that lay their P1 capture over the fill data. It must fail on
# the parked-load value check.
$(CAPTURE).m: l1d_pipeline.m | $(MODEL_DIR)
	sed 's/^  KeepParkedCapture: false;/  KeepParkedCapture: true;/' $< > $@
	grep -q '^  KeepParkedCapture: true;' $@ || { echo "KeepParkedCapture switch not found"; rm -f $@; exit 1; }

$(CAPTURE).c: $(CAPTURE).m
	$(RUMUR) --threads 1 --deadlock-detection stuttering --output $@ $<

$(CAPTURE).trace: $(CAPTURE).bin
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then tail -n 20 $@.run; echo "keep_capture: no counterexample"; exit 1; fi
	grep -q "parked load returned a wrong value" $@.run \
	  || { tail -n 60 $@.run; echo "keep_capture: unexpected result"; exit 1; }
	grep -E "states, .* rules fired" $@.run
	mv $@.run $@

clean:
	rm -f $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.bin) $(MODELS:%=$(MODEL_DIR)/%.log)
	rm -f $(TRUST).m $(TRUST).c $(TRUST).bin $(TRUST).trace
	rm -f $(CAPTURE).m $(CAPTURE).c $(CAPTURE).bin $(CAPTURE).trace
