# lead-cycle results of the slice: assertions on the RTL, bad cases and slack
LEAD_CYCLE := $(BUILD)/checks/lead_cycle
LEAD_CASES := free_test_late:lead_free_test:wr_stall_short stream_decode_late:lead_stream_decode:wr_stall_short \
	stall_lookup_late:lead_stall_lookup:wr_stall_short round_robin_mask:lead_store_wait:stall_fairness \
	dispatch_pointer:lead_dispatch_wait:stall_fairness

.PHONY: lead-cycle-bench lead-cycle-case lead-cycle-slack stall-periodic-bench released-streams-bench

# every bench run on the RTL with the lead-cycle assertions built in
lead-cycle-bench:
	tests/cases/lead_cycle/run_bench $(LEAD_CYCLE)/bench rtl

# The writer stalls stream 2 one cycle in every P for P from 4 to 24. At
# 150,000 cycles the run is too long for the sign-off bench, whose runs are
# repeated on netlists and mutants, so it runs here on the RTL.
stall-periodic-bench:
	tests/cases/lead_cycle/run_bench $(LEAD_CYCLE)/periodic rtl wr_stall_periodic
	grep '^period' $(LEAD_CYCLE)/periodic/wr_stall_periodic.log

# Each case delays one result by a cycle, or keeps a round-robin pointer on
# its pick, in a copy of the RTL, and must stop the named run on its own
# assertion.
lead-cycle-case:
	for entry in $(LEAD_CASES); do \
		case=$${entry%%:*}; test=$${entry##*:}; assertion=$${entry#*:}; assertion=$${assertion%%:*}; \
		copy=$(LEAD_CYCLE)/$$case; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl && \
		patch -s -d $$copy -p1 < tests/cases/lead_cycle/$$case.patch || exit 1; \
		! tests/cases/lead_cycle/run_bench $$copy/bench $$copy/rtl $$test > $$copy/run.log 2>&1 || \
			{ echo "$$case: the run passed"; exit 1; }; \
		grep -q "Assertion failed in .*_checks\..*$$assertion" $$copy/bench/$$test.log || \
			{ echo "$$case: $$assertion did not fire"; exit 1; }; \
		echo "$$case: $$(grep -m 1 'Assertion failed' $$copy/bench/$$test.log)"; \
	done

# worst setup slack into each result register of the signed-off slice
lead-cycle-slack:
	LEAD_OUT=$(LEAD_CYCLE)/slack timeout 3600 sta -no_init -exit scripts/lead_cycle.tcl

# Sixteen held and released patterns of four periodic stalls, then sixteen in
# which four to seven streams are stalled with coinciding phases. At about
# 100,000 cycles it runs here on the RTL, and the sign-off bench keeps the
# short released_streams.
released-streams-bench:
	tests/cases/lead_cycle/run_bench $(LEAD_CYCLE)/released rtl released_streams_long
	grep '^released_streams .*stream' $(LEAD_CYCLE)/released/released_streams_long.log
