# stuck-at ATPG of both levels' final netlists
BUILD ?= build
CHECKS ?= $(BUILD)/checks
ATPG := $(CHECKS)/atpg
ATPG_TOOLS := $(abspath $(BUILD)/tools/atpg)
ATPG_TOOL := $(ATPG_TOOLS)/bin/scan_atpg
ATPG_PATTERNS ?= 4
ATPG_TOP_PATTERNS ?= 3
ATPG_SOURCES := scripts/atpg/Cargo.toml scripts/atpg/Cargo.lock scripts/atpg/src/main.rs
ATPG_FLIP_CASE := tests/cases/atpg_flipped_response

.PHONY: atpg atpg-tool atpg-slice atpg-top atpg-top-sim

atpg: atpg-slice atpg-top

atpg-tool: $(ATPG_TOOL)

# The engine is built from its locked sources into the build folder, with
# cargo's registry cache there too, so that nothing lands in the checkout or
# in the home folder.
$(ATPG_TOOL): $(ATPG_SOURCES)
	mkdir -p $(ATPG_TOOLS)
	CARGO_HOME=$(ATPG_TOOLS)/cargo CARGO_TARGET_DIR=$(ATPG_TOOLS)/target \
		cargo install --locked --force --jobs 4 --root $(ATPG_TOOLS) --path scripts/atpg

# The pattern simulation and its bad case, with one expected bit inverted,
# run side by side because each takes tens of minutes in Icarus.
atpg_simulations = status=0; \
	scripts/atpg/pattern_sim $(1)/sim $(1) $(2) none $(3) > $(1)/pattern_sim.log 2>&1 & simulation=$$!; \
	if scripts/atpg/pattern_sim $(1)/sim_flipped $(1) $(2) $$(cat $(ATPG_FLIP_CASE)/compared_bit) $(3) \
		> $(1)/flipped.log 2>&1; then echo "FAIL the pattern simulation passed with a flipped expected bit"; status=1; fi; \
	wait $$simulation || status=1; \
	cat $(1)/pattern_sim.log $(1)/flipped.log; \
	grep -q '^flipped expected bit' $(1)/flipped.log || status=1; \
	grep -q '^FAIL patterns do not match the netlist' $(1)/flipped.log || status=1; \
	exit $$status

# The slice's patterns and chains, which the top's run reads too
ATPG_SLICE_DONE := $(ATPG)/qps_slice/level.done
$(ATPG_SLICE_DONE): $(ATPG_TOOL) $(BUILD)/qps_slice/6_final.v
	rm -f $@
	ATPG_TOOL=$(ATPG_TOOL) scripts/atpg/atpg_level $(ATPG)/qps_slice qps_slice $(BUILD)/qps_slice/6_final.v \
		rtl/macro/fakeregfile_128x64.v
	touch $@

atpg-slice: $(ATPG_SLICE_DONE)
	$(call atpg_simulations,$(ATPG)/qps_slice,$(ATPG_PATTERNS),$(BUILD)/qps_slice/6_final.v)

# the slices are black boxes whose chains the top chains pass through
atpg-top: $(ATPG_TOOL) $(ATPG_SLICE_DONE)
	ATPG_TOOL=$(ATPG_TOOL) ATPG_BOX_CHAINS=qps_slice=$(ATPG)/qps_slice/chains.json \
		scripts/atpg/atpg_level $(ATPG)/qps_top qps_top $(BUILD)/qps_top/6_final.v \
		rtl/macro/fakeregfile_128x64.v $(BUILD)/qps_slice/6_final.v

# Kept apart from atpg because Icarus already takes about 30 minutes for four
# patterns through the slice alone, and the top shifts 2,494 cycles each way
# through four slice netlists.
atpg-top-sim: export ATPG_SIM_TIMEOUT := 21600
atpg-top-sim:
	$(call atpg_simulations,$(ATPG)/qps_top,$(ATPG_TOP_PATTERNS),$(BUILD)/qps_slice/6_final.v $(BUILD)/qps_top/6_final.v)
