# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models, checked with rumur
# ----------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := link_lock bank_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CC      := cc -O2 -mcx16 -pthread

.PHONY: model model-variants model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# ----------------------------------------------------------------------------
# Models, each must end with no error, no deadlock and every cover hit
# ----------------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
	@for name in $(MODEL_NAMES); do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model: checking $$name, log in $$log"; \
	    if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.checker --colour off > $$log 2>&1; then \
	        grep -E "failed|violated|deadlock|not hit|error" $$log | head -5 || true; \
	        echo "model: $$name FAILED"; exit 1; \
	    fi; \
	    grep -q "No error found" $$log || { echo "model: $$name gave no verdict"; exit 1; }; \
	    grep -E "states, .* rules fired" $$log | sed "s/^[[:space:]]*/model: $$name /"; \
	done

# ----------------------------------------------------------------------------
# Deliberate bad variants, each must fail with its own message
# ----------------------------------------------------------------------------

# $(call model_variant,NAME,MODEL,SED,MESSAGE)
# A variant that breaks two properties lists both messages, since the
# checker's threads decide which failure is found first.
define model_variant
model-variants: $(MODEL_BUILD)/variant_$(1).failed

$(MODEL_BUILD)/variant_$(1).failed: $(MODEL_DIR)/$(2).m | model-tools
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $$< > $(MODEL_BUILD)/variant_$(1).m
	@! cmp -s $$< $(MODEL_BUILD)/variant_$(1).m || { echo "model-variants: $(1) changed nothing"; exit 1; }
	$(MODEL_RUMUR) --quiet --output $(MODEL_BUILD)/variant_$(1).c $(MODEL_BUILD)/variant_$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/variant_$(1).checker $(MODEL_BUILD)/variant_$(1).c
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/variant_$(1).checker --colour off > $(MODEL_BUILD)/variant_$(1).log 2>&1; then \
	    echo "model-variants: $(1) passed, but it must fail"; exit 1; \
	fi
	@grep -Eq "$(4)" $(MODEL_BUILD)/variant_$(1).log || { echo "model-variants: $(1) did not fail with: $(4)"; exit 1; }
	@echo "model-variants: $(1) failed with: $$$$(grep -Eo "$(4)" $(MODEL_BUILD)/variant_$(1).log | head -1)"
	@touch $$@
endef

$(eval $(call model_variant,lock_loss_equal,link_lock,s/LOSS_AT_OR_ABOVE : true/LOSS_AT_OR_ABOVE : false/,consecutive errors stay bounded))
$(eval $(call model_variant,lock_any_bunch,link_lock,s/ & m.lateness = 0 & expected = 0 then/ \& m.lateness = 0 then/,lock gained without a good BC0 frame))
$(eval $(call model_variant,lock_window_wide,link_lock,s/  elsif m.lateness <= WINDOW then/  elsif m.lateness <= WINDOW + 1 then/,own-slot write outside the window))
$(eval $(call model_variant,bank_no_expected_clear,bank_pipeline,/  written\[k\]\[slot_of(e)\] := false;/d,written bit set for a slot not written for its bunch))
$(eval $(call model_variant,bank_no_written_set,bank_pipeline,/  written\[k\]\[slot_of(id)\] := true;/d,slot written for its bunch reads stale))
$(eval $(call model_variant,bank_no_disable_clear,bank_pipeline,/    written\[k\]\[s\] := false;/d,written bit set for a slot not written for its bunch))
$(eval $(call model_variant,bank_status_unrecorded,bank_pipeline,s/      good := link.warm & link.written & link.match & !bad;/      good := link.warm \& link.match \& !bad;/,read reports another lap's data as good))
$(eval $(call model_variant,bank_steady_gaps,bank_pipeline,s/      good := link.warm & link.written & link.match & !bad;/      good := link.warm \& link.match \& !bad;/;s/  KEEP_TAGS      : false;/  KEEP_TAGS      : true;/;s/        reading.link\[k\].match := true;/        reading.link[k].match := false;/;s/  CANCELS        : true;/  CANCELS        : false;/,read reports another lap's data as good))
$(eval $(call model_variant,bank_no_parity,bank_pipeline,s/      good := link.warm & link.written & link.match & !bad;/      good := link.warm \& link.match \& !bad;/;s/  KEEP_TAGS      : false;/  KEEP_TAGS      : true;/;s/        reading.link\[k\].match := true;/        reading.link[k].match := false;/;s/  CANCELS        : true;/  CANCELS        : false;/;s/  FULL_LAPS      : 1;/  FULL_LAPS      : 5;/;s/  PARITY_WEIGHT  : 2;/  PARITY_WEIGHT  : 0;/,read reports another lap's data as good))
$(eval $(call model_variant,bank_lag_limit_high,bank_pipeline,s/  LAG_LIMIT      : 1;/  LAG_LIMIT      : 3;/;s/  SETTLE_LIMIT   : 13;/  SETTLE_LIMIT   : 40;/,bank word written for a new lap before the previous lap's read))
$(eval $(call model_variant,bank_old_bound,bank_pipeline,s/  LAG_LIMIT      : 1;/  LAG_LIMIT      : 5;/;s/  SETTLE_LIMIT   : 13;/  SETTLE_LIMIT   : 40;/,bank word holds another lap at its read))
$(eval $(call model_variant,bank_window_wide,bank_pipeline,s/  case HIT:   return late <= window(0);/  case HIT:   return late = 0 | late = window(0);/;s/  WINDOW_EXTRA   : 0;/  WINDOW_EXTRA   : 2;/,slot mark set after the read of its bunch))
$(eval $(call model_variant,bank_window_wider,bank_pipeline,s/  case HIT:   return late <= window(0);/  case HIT:   return late = 0 | late = window(0);/;s/  WINDOW_EXTRA   : 0;/  WINDOW_EXTRA   : 3;/,skipped a crossing that holds a hit))
$(eval $(call model_variant,bank_skip_unmarked,bank_pipeline,s/  elsif lag > 0 \& no_skip = 0 \& !slot_map\[slot_of(r)\] then/  elsif lag > 0 \& no_skip = 0 then/,skipped a crossing that holds a hit))
$(eval $(call model_variant,bank_return_skip,bank_pipeline,s/  NO_SKIP_READS  : 8;/  NO_SKIP_READS  : 3;/,skipped a crossing that holds a hit|reading stopped before a cancelled crossing was read again))
$(eval $(call model_variant,bank_settle_short,bank_pipeline,s/  SETTLE_LIMIT   : 13;/  SETTLE_LIMIT   : 12;/,lag returns to 0 once pauses and hits stop))
$(eval $(call model_variant,bank_live_latency,bank_pipeline,s/  return held_latency;/  return latency;/,read misses the crossing due))
$(eval $(call model_variant,bank_live_lag_limit,bank_pipeline,s/  return held_limit;/  return lag_limit;/;s/  MAX_LAG        : LAG_LIMIT + RETURN_LAG - 1;/  MAX_LAG        : LAG_LIMIT_HIGH + RETURN_LAG - 1;/,bank word written for a new lap before the previous lap's read))
$(eval $(call model_variant,bank_owed_dropped,bank_pipeline,s/  if !started \& !(owed \& no_skip > 0) then/  if !started then/,reading stopped before a cancelled crossing was read again))
$(eval $(call model_variant,bank_owed_overrun,bank_pipeline,s/    if id.bunch = last_read.bunch then/    if false then/,read after the disable past the last crossing read before it))
$(eval $(call model_variant,bank_drain_short,bank_pipeline,s/  DRAIN          : 5;/  DRAIN          : 3;/,held latency follows while a read can still be cancelled))
$(eval $(call model_variant,bank_enable_early,bank_pipeline,s/  return enabled \& drain = 0 \& !owed \& quiet = ENABLE_WAIT;/  return enabled;/;/^  held_latency := latency;/d;/^  held_limit   := lag_limit;/d,reading restarted before the held values followed the registers))
