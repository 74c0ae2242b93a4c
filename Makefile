# Jongsong-QPS build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
LEVELS := qps_slice qps_top

.PHONY: all bench model ci ci-flow early signoff signoff-record views clean

all: slice-place top-place

include flow/slice/slice.mk
include flow/top/top.mk
include scripts/checks.mk
include scripts/lead_cycle.mk
include flow/handoff.mk
include flow/atpg.mk

bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; done

model:
	bash model/murphi/run.sh $(BUILD)/model

# The views come from a make of their own, so the placed slice comes first.
early: slice-place
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/qps_slice.toml --early $(BUILD)/qps_slice/3_3_place.odb --out $(BUILD)/signoff/qps_slice.early
	signoff run signoff/qps_top.toml --early $(BUILD)/qps_top/1_synth.v --out $(BUILD)/signoff/qps_top.early

clean:
	rm -rf $(BUILD)/qps_slice $(BUILD)/qps_top $(BUILD)/signoff

# continuous integration: the function checks beside the slice's flow through
# placement, its views and the constraints of both levels
ci:
	$(MAKE) -j 5 --output-sync=recurse ci-function ci-flow early

.PHONY: ci-function
ci-function:
	signoff run signoff/qps_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_qps_top -j 8
	signoff run signoff/qps_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_qps_slice -j 8
	$(MAKE) lead-cycle-bench stall-periodic-bench released-streams-bench lead-cycle-case

ci-flow: slice-place slice-check slice-check-cases
	SPARES_OUT=$(BUILD)/checks/spares_placed SPARES_LEVELS=qps_slice SPARES_ODB_qps_slice=$(BUILD)/qps_slice/3_3_place.odb \
		openroad -no_init -exit scripts/check_spares.tcl
	TOP_CHECK=tests/cases/top_floorplan_bad/floorplan.def TOP_CHECK_LEFS=tests/cases/top_floorplan_bad/qps_slice.lef \
		openroad -exit -no_init scripts/check_top_floorplan.tcl > $(BUILD)/top_floorplan_bad.log 2>&1; \
		status=$$?; grep -E "FAIL|MISS" $(BUILD)/top_floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "check_top_floorplan passed the bad case"; exit 1; fi

# every level from a clean checkout to GDS, then sign-off and the own checks,
# with its whole wall time in build/signoff/build_time.txt
signoff:
	mkdir -p $(BUILD)/signoff
	/usr/bin/time -f "make_signoff %e s %M kB" -o $(BUILD)/signoff/build_time.txt scripts/signoff_build $(BUILD)
	cat $(BUILD)/signoff/build_time.txt

# the same with each sign-off run writing its figures into runs/signoff.csv
signoff-record:
	mkdir -p $(BUILD)/signoff
	/usr/bin/time -f "make_signoff %e s %M kB" -o $(BUILD)/signoff/build_time.txt scripts/signoff_build $(BUILD) --record
	cat $(BUILD)/signoff/build_time.txt
