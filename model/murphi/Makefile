BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuttering --pack-state off --set-capacity 268435456
CC := cc -O2 -mcx16

MODELS := xbar egress_restart

# Each mutant breaks one rule that the models depend on. A mutant that
# passes means the checks can no longer see that fault.
MUTANTS := xbar_free_any_pass xbar_early_regrant xbar_no_credit_check \
           egress_no_retire_wait egress_early_request egress_ack_on_rewind egress_no_stop

xbar_free_any_pass_MODEL := xbar
xbar_free_any_pass_EDIT := s/if source\[src\]\.pass\[p\]\.last then/if source[src].slot[k].pending = 0 then/
xbar_early_regrant_MODEL := xbar
xbar_early_regrant_EDIT := s/^  REGRANT: 4;/  REGRANT: 3;/
xbar_no_credit_check_MODEL := xbar
xbar_no_credit_check_EDIT := s/ \& credit\[d\] > 0 \& / \& /
egress_no_retire_wait_MODEL := egress_restart
egress_no_retire_wait_EDIT := s/rewind := core_req2 \& !core_restarted \& !retire_due;/rewind := core_req2 \& !core_restarted;/
egress_early_request_MODEL := egress_restart
egress_early_request_EDIT := s/next_req := egress_stop \& !egress_ack2;/next_req := (egress_stop | rst_egress_port) \& !egress_ack2;/
egress_ack_on_rewind_MODEL := egress_restart
egress_ack_on_rewind_EDIT := s/core_ack := core_restarted \& core_req2;/core_ack := (core_restarted | rewind) \& core_req2;/
egress_no_stop_MODEL := egress_restart
egress_no_stop_EDIT := s/egress_stop := egress_rst | (egress_stop \& !(egress_req \& egress_ack2));/egress_stop := egress_rst;/

.SECONDEXPANSION:
.SECONDARY:

.PHONY: model selftest clean

model: $(MODELS:%=$(BUILD)/%.log)

selftest: $(MUTANTS:%=$(BUILD)/mutant_%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/mutant_%.c: $(BUILD)/mutant_%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

# The verifier exits nonzero on an error. The grep catches a run cut short.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	grep -A 2 "State Space Explored" $@.tmp
	mv $@.tmp $@

$(BUILD)/mutant_%.m: $$($$*_MODEL).m | $(BUILD)
	sed '$($*_EDIT)' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_%.log: $(BUILD)/mutant_%
	! timeout $(TIME_LIMIT) $< > $@.tmp 2>&1
	grep -q "error(s) found" $@.tmp
	grep -A 1 "error trace for the error" $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
