# Protocol models, run from the repository root with `make model`

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

# Every run names its model, the switches it changes and the check that must
# fail, or pass when the run must find no error.
offer_grant.source := offer_grant
offer_grant.set :=
offer_grant.expect := pass

og_fourth_key.source := offer_grant
og_fourth_key.set := SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0
og_fourth_key.expect := pass

og_no_standin.source := offer_grant
og_no_standin.set := SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=2
og_no_standin.expect := announced key passed over

og_plan_standin.source := offer_grant
og_plan_standin.set := SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=0
og_plan_standin.expect := pass

og_last_granted_standin.source := offer_grant
og_last_granted_standin.set := SLOTS=4 OTHER_SLOTS=1 DELIVERIES=5 SWEEP=0 STANDIN_RULE=3
og_last_granted_standin.expect := pass

og_bound_misses_third.source := offer_grant
og_bound_misses_third.set := BOUND_HAS_THIRD=0
og_bound_misses_third.expect := announced key passed over

og_four_grants.source := offer_grant
og_four_grants.set := GRANT_LIMIT=4 SLICES=1 SLOTS=4
og_four_grants.expect := fourth grant outstanding

og_regrant.source := offer_grant
og_regrant.set := EXCLUDE_OUTSTANDING=0
og_regrant.expect := granted slot holds another cell

og_no_top_age.source := offer_grant
og_no_top_age.set := TOP_AGE_DROP=0
og_no_top_age.expect := played keys out of order

og_plan_overdue.source := offer_grant
og_plan_overdue.set := SECOND_OVERDUE_NEEDS_HEAD=0
og_plan_overdue.expect := grant names no head

og_plan_count.source := offer_grant
og_plan_count.set := SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 COUNT_EVERY_GRANT=0 DELIVERIES=3
og_plan_count.expect := deadlock

og_count_every_grant.source := offer_grant
og_count_every_grant.set := SECOND_OVERDUE_NEEDS_HEAD=0 BAD_GRANT_FATAL=0 DELIVERIES=3 DRAIN_PROOF=1
og_count_every_grant.expect := pass

og_playout_delay.source := offer_grant
og_playout_delay.set := PLAYOUT_DELAY=1 DELIVERIES=3
og_playout_delay.expect := pass

arbiter_pipeline.source := arbiter_pipeline
arbiter_pipeline.set :=
arbiter_pipeline.expect := pass

ap_three_cells.source := arbiter_pipeline
ap_three_cells.set := DELIVERIES=3 WAIT_LIMIT=0 OUTPUT_STALL=0 SWEEP=0
ap_three_cells.expect := pass

ap_wait_short.source := arbiter_pipeline
ap_wait_short.set := WAIT_LIMIT=7
ap_wait_short.expect := cells wait without a grant

ap_loop8.source := arbiter_pipeline
ap_loop8.set := TOURNAMENT_STAGES=2 WAIT_LIMIT=7
ap_loop8.expect := pass

ap_playout_delay.source := arbiter_pipeline
ap_playout_delay.set := PLAYOUT_DELAY=1 WAIT_LIMIT=0
ap_playout_delay.expect := pass

ap_in_flight_ignored.source := arbiter_pipeline
ap_in_flight_ignored.set := TRACK_IN_FLIGHT=0
ap_in_flight_ignored.expect := drop counted as the wrong kind

ap_regrant.source := arbiter_pipeline
ap_regrant.set := EXCLUDE_OUTSTANDING=0
ap_regrant.expect := granted slot holds another cell

ap_no_forward.source := arbiter_pipeline
ap_no_forward.set := JOIN_FORWARD=0
ap_no_forward.expect := every slot free, being written or queued once

ap_no_top_age.source := arbiter_pipeline
ap_no_top_age.set := TOP_AGE_DROP=0
ap_no_top_age.expect := played keys out of order

ap_plan_overdue.source := arbiter_pipeline
ap_plan_overdue.set := SECOND_OVERDUE_NEEDS_HEAD=0
ap_plan_overdue.expect := grant names no head

ap_return_stage.source := arbiter_pipeline
ap_return_stage.set := EXTRA_RETURN_STAGE=1
ap_return_stage.expect := one return word at a time

MODEL_RUNS := offer_grant og_fourth_key og_no_standin og_plan_standin \
  og_last_granted_standin og_bound_misses_third og_four_grants og_regrant \
  og_no_top_age og_plan_overdue og_plan_count og_count_every_grant \
  og_playout_delay arbiter_pipeline ap_three_cells ap_wait_short ap_loop8 \
  ap_playout_delay ap_in_flight_ignored ap_regrant ap_no_forward \
  ap_no_top_age ap_plan_overdue ap_return_stage

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

$(MODEL_BUILD):
	mkdir -p $@

# The switches are constants in the model, so a run gets its own copy of the
# source with those lines rewritten. A switch name that matches no line stops
# the run, because the copy would silently be the unchanged model.
# The checker reports a deadlock in any state that no rule changes, which the
# models leave only once every cell has gone.
$(MODEL_BUILD)/%.result: $(MODEL_DIR)/offer_grant.m $(MODEL_DIR)/arbiter_pipeline.m | $(MODEL_BUILD)
	cp $(MODEL_DIR)/$($*.source).m $(MODEL_BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [0-9]*;" $(MODEL_BUILD)/$*.m || { echo "$*: no switch $$name"; exit 1; }; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $(MODEL_BUILD)/$*.m; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ '$($*.expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: pass, $$states, $$seconds s" > $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	    echo "$*: FAIL, expected this check to fail: "'$($*.expect)'; exit 1; \
	  fi; \
	  echo "$*: fails as expected ("'$($*.expect)'"), $$states, $$seconds s" > $@; \
	fi
