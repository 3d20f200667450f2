# Protocol models, checked with rumur (make model at the top level)

BUILD ?= ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off
CFLAGS := -std=c11 -O2 -mcx16

MODELS := rxb_link rxb_sched

# Each fault is a switch of its model turned to the wrong value, with the
# error message that its checker must report
FAULTS := discard stale_credit gated_credit no_timer null_counted \
          no_wait old_grant late_wait extra_space

discard.model := rxb_link
discard.edit := s/^  DISCARD_BELOW_E: true;/  DISCARD_BELOW_E: false;/
discard.expect := message header accepted twice

stale_credit.model := rxb_link
stale_credit.edit := s/^  REOPEN_AFTER_NOTICES: true;/  REOPEN_AFTER_NOTICES: false;/
stale_credit.expect := credits conserved

gated_credit.model := rxb_link
gated_credit.edit := s/^  CREDIT_AHEAD_OF_GATE: true;/  CREDIT_AHEAD_OF_GATE: false;/
gated_credit.expect := is gated

no_timer.model := rxb_link
# The covers go too, since they report first and hide the liveness failure
no_timer.edit := s/^  RETRY_TIMER: true;/  RETRY_TIMER: false;/; /^ *cover .*;$$/d
no_timer.expect := liveness property

null_counted.model := rxb_link
null_counted.edit := s/^  COUNT_PROTOCOL_ONLY: true;/  COUNT_PROTOCOL_ONLY: false;/
null_counted.expect := disagree on the sequence number

no_wait.model := rxb_sched
no_wait.edit := s/^  FOLLOWER_WAITS: true;/  FOLLOWER_WAITS: false;/
no_wait.expect := accepted before an earlier one it must follow

old_grant.model := rxb_sched
old_grant.edit := s/^  GRANT_BEFORE_ACCEPT: true;/  GRANT_BEFORE_ACCEPT: false;/
old_grant.expect := request held back

late_wait.model := rxb_sched
late_wait.edit := s/^  WAIT_EXTRA: 0;/  WAIT_EXTRA: 1;/
late_wait.expect := deadlock with every stream ready

extra_space.model := rxb_sched
extra_space.edit := s/^  SPACE: BUFFER;/  SPACE: BUFFER + 1;/
extra_space.expect := output buffer overflow

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(FAULTS:%=$(BUILD)/broken/%.caught)

$(BUILD) $(BUILD)/broken:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# A run passes only if it finishes in time, exits 0, reports no error and hits every cover
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 '^State Space Explored' $(BUILD)/$*.log | tail -1; \
	test $$status -eq 0 || { echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; }; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }; \
	! grep -q 'not hit' $(BUILD)/$*.log || { echo "$*: cover not hit"; exit 1; }
	@touch $@

# A fault is caught if its run stops with the expected error inside the time limit
$(BUILD)/broken/%.caught: | $(BUILD)/broken
	@rm -f $@
	sed '$($*.edit)' $($*.model).m > $(BUILD)/broken/$*.m
	@cmp -s $($*.model).m $(BUILD)/broken/$*.m && { echo "$*: switch not found"; exit 1; } || true
	rumur $(RUMUR_FLAGS) --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m
	gcc $(CFLAGS) -o $(BUILD)/broken/$* $(BUILD)/broken/$*.c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/broken/$* > $(BUILD)/broken/$*.log 2>&1; status=$$?; \
	test $$status -eq 1 || { echo "$*: exit $$status, fault not caught"; exit 1; }; \
	grep -m1 '$($*.expect)' $(BUILD)/broken/$*.log || { echo "$*: wrong error"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
