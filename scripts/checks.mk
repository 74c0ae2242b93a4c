# project checks beside signoff, each writing into build/checks
CHECKS := $(BUILD)/checks
checks_latest = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[3-6]_*.odb)))

.PHONY: xprop scan-shift flat-timing targets spares-check checks-cases ir-maps peak-report pictures route-markers stage-times

# four-state simulation from unknown inputs through reset, RTL and final netlists
xprop:
	scripts/xprop_check $(CHECKS)/xprop $(BUILD)/qps_slice/6_final.v $(BUILD)/qps_top/6_final.v

# every chain of the latest stitched databases
scan-shift:
	scripts/scan_shift $(CHECKS)/scan_shift $(call checks_latest,qps_slice) $(call checks_latest,qps_top)

# both levels' signoff netlists and parasitics, timed flat
flat-timing:
	FLAT_OUT=$(CHECKS)/flat_timing timeout 7200 sta -no_init -exit scripts/flat_timing.tcl

# scan_en to every SE pin at SS and FF, the slice alone and the top flat, after
# the bad case with one SE pin of the slice tied low
.PHONY: scan-enable-delay
SCAN_ENABLE := $(CHECKS)/scan_enable
scan-enable-delay:
	mkdir -p $(SCAN_ENABLE)/tied/qps_slice/layout
	ln -sfn $(abspath $(BUILD)/signoff/qps_slice/parasitics) $(SCAN_ENABLE)/tied/qps_slice/parasitics
	tclsh tests/cases/scan_enable_tied/tie_se.tcl $(BUILD)/signoff/qps_slice/layout/final.v \
		$(SCAN_ENABLE)/tied/qps_slice/layout/final.v $(SCAN_ENABLE)/tied/instance.txt > $(SCAN_ENABLE)/tied.log
	! SCAN_EN_OUT=$(SCAN_ENABLE)/tied SCAN_EN_LEVELS=slice SCAN_EN_CORNERS=ss SCAN_EN_SLICE=$(SCAN_ENABLE)/tied/qps_slice \
		sta -no_init -exit scripts/scan_enable_delay.tcl >> $(SCAN_ENABLE)/tied.log 2>&1
	test $$(grep -c '^FAIL' $(SCAN_ENABLE)/tied.log) -eq 1
	grep '^FAIL slice ss flip-flops: ' $(SCAN_ENABLE)/tied.log
	grep -Fx "  unreached: $$(cat $(SCAN_ENABLE)/tied/instance.txt)/SE" $(SCAN_ENABLE)/tied/slice_ss.log
	SCAN_EN_OUT=$(SCAN_ENABLE) SCAN_EN_SLICE=$(BUILD)/signoff/qps_slice SCAN_EN_TOP=$(BUILD)/signoff/qps_top \
		timeout 7200 sta -no_init -exit scripts/scan_enable_delay.tcl

targets:
	TARGETS_OUT=$(CHECKS)/targets timeout 3600 openroad -no_init -exit scripts/targets.tcl

# spare clusters of both final databases, against the plan and their spare stages
spares-check:
	SPARES_OUT=$(CHECKS)/spares timeout 1800 openroad -no_init -exit scripts/check_spares.tcl

# Each bad case must make its check fail.
checks-cases:
	mkdir -p $(CHECKS)/cases
	SLICE_ODB=$(BUILD)/qps_slice/3_3_place.odb CASE_NETLIST=$(CHECKS)/cases/xprop_unreset.v \
		openroad -no_init -exit tests/cases/xprop_unreset.tcl > $(CHECKS)/cases/xprop_unreset.log 2>&1
	! scripts/xprop_check $(CHECKS)/cases/xprop $(CHECKS)/cases/xprop_unreset.v >> $(CHECKS)/cases/xprop_unreset.log 2>&1
	grep '^FAIL slice_netlist: dn_valid' $(CHECKS)/cases/xprop_unreset.log
	SLICE_ODB=$(BUILD)/qps_slice/3_3_place.odb CASE_ODB=$(CHECKS)/cases/scan_chain_short.odb \
		openroad -no_init -exit tests/cases/scan_chain_short.tcl > $(CHECKS)/cases/scan_chain_short.log 2>&1
	! scripts/scan_shift $(CHECKS)/cases/scan $(CHECKS)/cases/scan_chain_short.odb >> $(CHECKS)/cases/scan_chain_short.log 2>&1
	grep '^FAIL slice: chains hold' $(CHECKS)/cases/scan_chain_short.log
	SLICE_ODB=$(BUILD)/qps_slice/3_3_place.odb CASE_ODB=$(CHECKS)/cases/scan_chain_spare.odb \
		openroad -no_init -exit tests/cases/scan_chain_spare.tcl > $(CHECKS)/cases/scan_chain_spare.log 2>&1
	! scripts/scan_shift $(CHECKS)/cases/spare $(CHECKS)/cases/scan_chain_spare.odb >> $(CHECKS)/cases/scan_chain_spare.log 2>&1
	grep '^FAIL slice: spare flip-flop spare_c00_sdff_0 shifts' $(CHECKS)/cases/scan_chain_spare.log
	! FLAT_OUT=$(CHECKS)/cases/flat_timing FLAT_MODES=func FLAT_SDC=tests/cases/flat_timing_tight.sdc \
		sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/cases/flat_timing_tight.log 2>&1
	grep '^FAIL func ss setup' $(CHECKS)/cases/flat_timing_tight.log
	SLICE_ODB=$(call checks_latest,qps_slice) CASE_ODB=$(CHECKS)/cases/targets_slvt.odb \
		openroad -no_init -exit tests/cases/targets_slvt.tcl > $(CHECKS)/cases/targets_slvt.log 2>&1
	! TARGETS_OUT=$(CHECKS)/cases/targets TARGETS_qps_slice=$(CHECKS)/cases/targets_slvt.odb \
		openroad -no_init -exit scripts/targets.tcl >> $(CHECKS)/cases/targets_slvt.log 2>&1
	grep -E '^qps_slice +SLVT cells .* FAIL$$' $(CHECKS)/cases/targets_slvt.log
	SLICE_ODB=$(call checks_latest,qps_slice) CASE_ODB=$(CHECKS)/cases/spares_moved.odb \
		openroad -no_init -exit tests/cases/spares_moved.tcl > $(CHECKS)/cases/spares_moved.log 2>&1
	! SPARES_OUT=$(CHECKS)/cases/spares SPARES_LEVELS=qps_slice SPARES_ODB_qps_slice=$(CHECKS)/cases/spares_moved.odb \
		openroad -no_init -exit scripts/check_spares.tcl >> $(CHECKS)/cases/spares_moved.log 2>&1
	grep -E '^qps_slice +inputs on own tie net .* FAIL$$' $(CHECKS)/cases/spares_moved.log
	grep -E '^qps_slice +outputs unloaded .* FAIL$$' $(CHECKS)/cases/spares_moved.log
	grep -E '^qps_slice +master, place, orientation .* FAIL$$' $(CHECKS)/cases/spares_moved.log
	grep -E '^qps_slice +placement status .* FAIL$$' $(CHECKS)/cases/spares_moved.log
	grep -E '^qps_slice +dont_touch .* FAIL$$' $(CHECKS)/cases/spares_moved.log

# IR maps for doc/grid.rst from both levels' signoff runs, at 1.25 times peak
ir-maps:
	for net in VDD VSS; do \
		lower=$$(echo $$net | tr A-Z a-z); \
		python3 scripts/ir_map.py $(BUILD)/signoff/qps_top/ir/$$net.voltage.csv $$net 0.7 1.25 2.25 \
			doc/grid_ir_$$lower.png "$$net x1.25" || exit 1; \
		python3 scripts/ir_map.py $(BUILD)/signoff/qps_slice/ir/$$net.voltage.csv $$net 0.7 1.25 0.75 \
			doc/grid_ir_slice_$$lower.png "$$net x1.25" || exit 1; \
	done


# peak-workload tables for doc/grid.rst from both levels' signoff runs
peak-report:
	python3 scripts/peak_report.py $(BUILD)/signoff/qps_slice/report.json $(BUILD)/signoff/qps_top/report.json \
		doc/peak_figures.rst "commit $$(git rev-parse --short HEAD)"

# routed layouts of both levels for the README and the run records
pictures:
	mkdir -p runs/pictures
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/qps_top/6_final.def runs/pictures/qps_top.png 720 \
		$(BUILD)/qps_slice/views/qps_slice.lef
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/qps_slice/6_final.def runs/pictures/qps_slice.png 600

# violations of the slice's first detailed routing iteration, by type, layer,
# kind, unit and place, on the flow's own thread count
route-markers:
	mkdir -p $(CHECKS)/route_markers
	ROUTE_ODB=$(BUILD)/qps_slice/5_1_grt.odb ROUTE_OUT=$(CHECKS)/route_markers ROUTE_THREADS=8 ROUTE_LAST=0 \
		openroad -no_init -exit scripts/route_markers.tcl > $(CHECKS)/route_markers/route.log 2>&1
	python3 scripts/route_markers.py $(CHECKS)/route_markers/drc.rpt | tee $(CHECKS)/route_markers/markers.txt

# wall time and threads of every stage, from the make log named by MAKE_LOG
stage-times:
	python3 scripts/stage_times.py $(MAKE_LOG) $(BUILD)/qps_slice $(BUILD)/qps_top $(BUILD)/signoff
