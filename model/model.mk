# Protocol models: generate, compile and run with Rumur, outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_NAMES := mcb_messages mcb_release
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-faults
.SECONDARY:

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a time-out, a crash or any reported error fails the run
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.exe
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; status=$$?; \
	  grep -E "No error found|error\(s\) found|states, .* rules fired" $@.run | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    echo "model $* FAILED (exit $$status, full output in $@.run)"; exit 1; fi
	@mv $@.run $@

# Broken variants. Each one is a sed patch on a copy, and the run must stop with the named error.
MODEL_FAULTS := messages_release_shared_line messages_idle_under_request messages_reset_unsynced \
  messages_strict_age release_tready_late release_head_pop_unmasked \
  release_request_in_grant_cycle release_point_stuck

FAULT_messages_release_shared_line_MODEL := mcb_messages
FAULT_messages_release_shared_line_SED := s/next_rel := outstanding\[order\[0\]\]\.line;/next_rel := ptr_add(outstanding[order[0]].line, outstanding[order[0]].offset > 0 ? 1 : 0);/
FAULT_messages_release_shared_line_EXPECT := line overwritten under a fragment

FAULT_messages_idle_under_request_MODEL := mcb_messages
FAULT_messages_idle_under_request_SED := s/elsif !(asking\[e\] \& asking_frame\[e\] = frame_head\[e\]) \& alloc_empty then/elsif alloc_empty then/
FAULT_messages_idle_under_request_EXPECT := fragment granted into space already sent

FAULT_messages_reset_unsynced_MODEL := mcb_messages
FAULT_messages_reset_unsynced_SED := s/!reset_done \& carrier_epoch\[0\] = epoch \& carrier_epoch\[1\] = epoch/!reset_done/
FAULT_messages_reset_unsynced_EXPECT := sequence number already delivered

FAULT_messages_strict_age_MODEL := mcb_messages
FAULT_messages_strict_age_SED := s/\& !(older != c \& pending\[older\] \& !in_flight\[older\] \& credit\[older\] >= frame_size(older))/\& !(older != c \& pending[older])/
FAULT_messages_strict_age_EXPECT := deadlock

FAULT_release_tready_late_MODEL := mcb_release
FAULT_release_tready_late_SED := /+ (taken ? 1 : 0) < LINES;/s/+ (taken ? 1 : 0)//
FAULT_release_tready_late_EXPECT := beat overruns rel_ptr

FAULT_release_head_pop_unmasked_MODEL := mcb_release
FAULT_release_head_pop_unmasked_SED := s/return !head_pop \& desc_count > 0/return desc_count > 0/
FAULT_release_head_pop_unmasked_EXPECT := fragment out of stream order

FAULT_release_request_in_grant_cycle_MODEL := mcb_release
FAULT_release_request_in_grant_cycle_SED := s/\& frag_req\[e\] \& !frag_gnt\[e\] then/\& frag_req[e] then/
FAULT_release_request_in_grant_cycle_EXPECT := grant without a request

FAULT_release_point_stuck_MODEL := mcb_release
FAULT_release_point_stuck_SED := s/    return alloc_line;/    return rel_ptr;/
FAULT_release_point_stuck_EXPECT := every byte read and every line released

model-faults: $(addprefix $(MODEL_BUILD)/faults/,$(addsuffix .log,$(MODEL_FAULTS)))

$(MODEL_BUILD)/faults/%.log: model/mcb_messages.m model/mcb_release.m
	@mkdir -p $(@D)
	@sed '$(FAULT_$*_SED)' model/$(FAULT_$*_MODEL).m > $(@D)/$*.m
	@if cmp -s model/$(FAULT_$*_MODEL).m $(@D)/$*.m; then echo "fault $*: patch did not apply"; exit 1; fi
	@rumur $(RUMUR_FLAGS) --counterexample-trace diff --output $(@D)/$*.c $(@D)/$*.m
	@$(MODEL_CC) -o $(@D)/$*.exe $(@D)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(@D)/$*.exe > $@.run 2>&1; status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "error(s) found" $@.run || ! grep -qF "$(FAULT_$*_EXPECT)" $@.run; then \
	    echo "fault $* NOT SHOWN (exit $$status, expected: $(FAULT_$*_EXPECT))"; exit 1; fi
	@echo "fault $*: $$(grep -m1 -F '$(FAULT_$*_EXPECT)' $@.run | sed 's/^[[:space:]]*//')"
	@mv $@.run $@
