# Hand-off views of both levels, made from each level's final products only.
# The rules live in a make of their own, which knows no flow stage, so that a
# missing or older product stops the views instead of starting the flow.
ifeq ($(HANDOFF_RULES),)

.PHONY: views views-check views-check-cases model-check

views views-check views-check-cases model-check:
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 BUILD=$(BUILD) $@

else

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
corners := ss tt ff
upper = $(shell echo $(1) | tr a-z A-Z)
PYTHON_EXE ?= python3

SLICE_FINAL := $(BUILD)/qps_slice
SLICE_VIEWS := $(SLICE_FINAL)/views
SLICE_HANDOFF := $(SLICE_FINAL)/handoff
TOP_FINAL := $(BUILD)/qps_top
TOP_VIEWS := $(TOP_FINAL)/views
TOP_HANDOFF := $(TOP_FINAL)/handoff

handoff_files = $(addprefix $(BUILD)/$(1)/handoff/$(1), .gds .lef .v $(foreach corner,$(corners),_$(corner).lib _$(corner).spef) \
	_func.sdc _shift.sdc)

.PHONY: views views-check views-check-cases model-check
views: $(call handoff_files,qps_slice) $(call handoff_files,qps_top)
	@ls -l $(SLICE_HANDOFF) $(TOP_HANDOFF)

# top level timing models, one corner a session, and its abstract with the SS model
top_view = mkdir -p $(TOP_VIEWS) $(TOP_FINAL)/logs && \
	TOP_BUILD=$(TOP_FINAL) SLICE_VIEWS=$(SLICE_VIEWS) TOP_VIEWS_OUT=$(TOP_VIEWS) TOP_CORNER=$(1) \
	TOP_SPEF=$(BUILD)/signoff/qps_top/parasitics/$(call upper,$(1)).spef \
	openroad -no_init -threads 2 -exit flow/top/views.tcl > $(TOP_FINAL)/logs/7_views_$(1).log 2>&1 \
	|| { tail -20 $(TOP_FINAL)/logs/7_views_$(1).log; exit 1; }
top_view_inputs = $(TOP_FINAL)/6_final.odb $(SLICE_VIEWS)/qps_slice_$(1).lib \
	$(BUILD)/signoff/qps_top/parasitics/$(call upper,$(1)).spef flow/top/views.tcl flow/top/bumps.tcl \
	flow/common/timing_model.tcl constraints/qps_top_func.sdc

$(TOP_VIEWS)/qps_top.lef $(TOP_VIEWS)/qps_top_ss.lib &: $(call top_view_inputs,ss)
	$(call top_view,ss)

$(TOP_VIEWS)/qps_top_tt.lib: $(call top_view_inputs,tt)
	$(call top_view,tt)

$(TOP_VIEWS)/qps_top_ff.lib: $(call top_view_inputs,ff)
	$(call top_view,ff)

# copies into each hand-off folder
define handoff_copies
$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/6_final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/6_final.v
	mkdir -p $$(@D) && cp $$< $$@

$(BUILD)/$(1)/handoff/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@

$(BUILD)/$(1)/handoff/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D) && cp $$< $$@

$(BUILD)/$(1)/handoff/$(1)_%.sdc: constraints/$(1)_%.sdc
	mkdir -p $$(@D) && cp $$< $$@

endef
$(eval $(call handoff_copies,qps_slice))
$(eval $(call handoff_copies,qps_top))

# The sign-off run names its parasitics by upper-case corner.
define spef_copy
$(BUILD)/$(1)/handoff/$(1)_$(2).spef: $(BUILD)/signoff/$(1)/parasitics/$(call upper,$(2)).spef
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,qps_slice qps_top,$(foreach corner,$(corners),$(eval $(call spef_copy,$(level),$(corner)))))

# every view read by the tool that takes it
CHECKS := $(BUILD)/checks
views-check: views
	$(PYTHON_EXE) scripts/check_views.py $(CHECKS)/views $(SLICE_HANDOFF) $(TOP_HANDOFF)

# The damaged views must make the check fail, each with its own message.
views-check-cases: views
	bash tests/cases/damaged_view/make_case.sh $(SLICE_HANDOFF) $(CHECKS)/cases/damaged_view/qps_slice
	! $(PYTHON_EXE) scripts/check_views.py $(CHECKS)/cases/damaged_view/check $(CHECKS)/cases/damaged_view/qps_slice \
		> $(CHECKS)/cases/damaged_view/check.log 2>&1
	grep -E '^(FAIL|PASS)' $(CHECKS)/cases/damaged_view/check.log
	while read -r line; do \
		grep -qF -- "$$line" $(CHECKS)/cases/damaged_view/check.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/damaged_view/expected.txt

# The top's model in a wrapper with the port budgets, against the top's own
# run, at the slow and the fast corner. Its clock tree paths against the
# latency of the flat timing run, and the small case of write_timing_model's
# own figures, which must fail.
CLOCK_TOLERANCE := 10
model-check: views
	mkdir -p $(CHECKS)/model
	status=0; \
	for corner in ss ff; do \
		MODEL_STEP=run MODEL_CORNER=$$corner MODEL_OUT=$(CHECKS)/model MODEL_ODB=$(TOP_FINAL)/6_final.odb \
			MODEL_NETLIST=$(TOP_HANDOFF)/qps_top.v MODEL_SPEF=$(TOP_HANDOFF)/qps_top_$$corner.spef \
			MODEL_SLICE_LIB=$(SLICE_HANDOFF)/qps_slice_$$corner.lib \
			openroad -no_init -threads 2 -exit scripts/check_model.tcl > $(CHECKS)/model/run_$$corner.log 2>&1 \
			|| { tail -20 $(CHECKS)/model/run_$$corner.log; exit 1; }; \
		MODEL_STEP=model MODEL_CORNER=$$corner MODEL_OUT=$(CHECKS)/model MODEL_LIB=$(TOP_HANDOFF)/qps_top_$$corner.lib \
			sta -no_init -threads 2 -exit scripts/check_model.tcl > $(CHECKS)/model/model_$$corner.log 2>&1 || status=1; \
		grep -E '^(port|worst|PASS|FAIL|Error)' $(CHECKS)/model/model_$$corner.log; \
		grep -q '^PASS' $(CHECKS)/model/model_$$corner.log || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_clock_latency.py $(CLOCK_TOLERANCE) $(CHECKS)/flat_timing/clock_latency.tsv \
		ss=$(TOP_HANDOFF)/qps_top_ss.lib ff=$(TOP_HANDOFF)/qps_top_ff.lib > $(CHECKS)/model/clock.log 2>&1 || status=1; \
	cat $(CHECKS)/model/clock.log; \
	mkdir -p $(CHECKS)/cases/clock_tree_path; \
	CASE_OUT=$(CHECKS)/cases/clock_tree_path sta -no_init -exit tests/cases/clock_tree_path/run.tcl \
		> $(CHECKS)/cases/clock_tree_path/run.log 2>&1 || status=1; \
	! $(PYTHON_EXE) scripts/check_clock_latency.py $(CLOCK_TOLERANCE) $(CHECKS)/cases/clock_tree_path/measured.tsv \
		ss=$(CHECKS)/cases/clock_tree_path/top.lib > $(CHECKS)/cases/clock_tree_path/check.log 2>&1 || status=1; \
	grep '^FAIL clock ss max_clock_tree_path rise' $(CHECKS)/cases/clock_tree_path/check.log || status=1; \
	exit $$status

endif
