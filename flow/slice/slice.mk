BUILD ?= build
SLICE := $(BUILD)/qps_slice
SLICE_RTL := $(shell jq -r '.files[]' designs/qps_slice.json)
SLICE_FLOW_SDC := constraints/qps_slice_flow.sdc constraints/qps_slice_func.sdc
SLICE_COMMON := flow/slice/settings.tcl flow/common/libraries.tcl flow/common/parasitics.tcl \
	flow/common/constraints.tcl

# Inputs count by content: each has a stamp that is rewritten only when its
# hash changes, so a touched but unchanged file rebuilds nothing.
slice_stamps = $(patsubst %,$(SLICE)/stamps/%.sha256,$(1))

$(SLICE)/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha256sum $* > $$new; if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

.PHONY: FORCE slice-synth slice-floorplan slice-place slice-abstract slice-cts slice-route slice-eco \
	slice-gds slice-views
FORCE:

SLICE_VIEWS := $(SLICE)/views/qps_slice.lef $(SLICE)/views/qps_slice_ss.lib \
	$(SLICE)/views/qps_slice_ff.lib $(SLICE)/views/qps_slice_tt.lib

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_5_scan.odb
slice-place: $(SLICE)/3_place.rpt
slice-cts: $(SLICE)/4_2_cts_repair.rpt
slice-route: $(SLICE)/5_1_grt.rpt $(SLICE)/5_3_fill.odb
slice-eco: $(SLICE)/5_4_eco.odb
slice-gds: $(SLICE)/6_final.gds $(SLICE)/6_final.rpt

# Views come from the final database, or from the placed one while the slice
# is not routed, so that the top level can start early. slice-abstract asks
# for the placed views and slice-views for the final ones.
slice-abstract:
	$(MAKE) --no-print-directory $(SLICE_VIEWS) SLICE_VIEW_SOURCE=3_3_place

slice-views:
	$(MAKE) --no-print-directory $(SLICE_VIEWS) $(SLICE)/views/qps_slice.v $(SLICE)/views/qps_slice.spef \
		SLICE_VIEW_SOURCE=6_final

# synthesis
# ORFS maps every flip-flop to DFFHQx4 unless it is kept out, and the platform
# overwrites DONT_USE_CELLS, so the list is given here on the command line.
# Its steps share files, so its make runs one job at a time under make -j.
SLICE_ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=$(SLICE)/orfs NUM_CORES=8 \
	VERILOG_FILES='$(SLICE_RTL)' \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
SLICE_ORFS_RESULTS := $(SLICE)/orfs/results/asap7/qps_slice/base

$(SLICE)/1_synth.v: $(call slice_stamps,$(SLICE_RTL) flow/slice/config.mk constraints/qps_slice_func.sdc)
	mkdir -p $(SLICE)/logs
	$(SLICE_ORFS) clean_synth
	/usr/bin/time -f "1_synth %e s %M kB" -a -o $(SLICE)/logs/times.txt $(SLICE_ORFS) synth
	cp $(SLICE)/orfs/reports/asap7/qps_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $(SLICE)/1_synth.odb
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@

# Each own stage reads the database before it and writes its own. Its log
# goes to logs/, its time to logs/times.txt.
slice_stage = mkdir -p $(SLICE)/logs && \
	SLICE_BUILD=$(SLICE) SLICE_SDC=constraints/qps_slice_flow.sdc $(3) \
	/usr/bin/time -f "$(2) %e s %M kB" -a -o $(SLICE)/logs/times.txt \
	openroad -no_init -threads $(or $(4),8) -exit flow/slice/$(1).tcl > $(SLICE)/logs/$(2).log 2>&1 \
	|| { tail -20 $(SLICE)/logs/$(2).log; exit 1; }

# floorplan
$(SLICE)/2_1_floorplan.odb: $(SLICE)/1_synth.v $(call slice_stamps,flow/slice/floorplan.tcl flow/slice/settings.tcl)
	$(call slice_stage,floorplan,2_1_floorplan)

$(SLICE)/2_2_macros.odb: $(SLICE)/2_1_floorplan.odb $(call slice_stamps,flow/slice/macros.tcl flow/slice/settings.tcl)
	$(call slice_stage,macros,2_2_macros)

$(SLICE)/2_3_pins.odb: $(SLICE)/2_2_macros.odb $(call slice_stamps,flow/slice/pins.tcl flow/slice/settings.tcl)
	$(call slice_stage,pins,2_3_pins)

$(SLICE)/2_4_grid.odb: $(SLICE)/2_3_pins.odb $(call slice_stamps,flow/slice/grid.tcl flow/slice/settings.tcl)
	$(call slice_stage,grid,2_4_grid)

$(SLICE)/2_5_scan.odb: $(SLICE)/2_4_grid.odb $(call slice_stamps,flow/slice/scan_replace.tcl flow/slice/settings.tcl)
	$(call slice_stage,scan_replace,2_5_scan)

# placement
$(SLICE)/3_1_global.odb: $(SLICE)/2_5_scan.odb $(call slice_stamps,flow/slice/global_place.tcl $(SLICE_COMMON) $(SLICE_FLOW_SDC))
	$(call slice_stage,global_place,3_1_global)

$(SLICE)/3_2_stitched.odb: $(SLICE)/3_1_global.odb $(call slice_stamps,flow/slice/scan_stitch.tcl flow/slice/settings.tcl)
	$(call slice_stage,scan_stitch,3_2_stitched)

# spare cells, locked in the rows before the placement is legalized
$(SLICE)/3_2_spares.odb: $(SLICE)/3_2_stitched.odb $(call slice_stamps,flow/slice/spares.tcl flow/common/spares.tcl flow/slice/settings.tcl)
	$(call slice_stage,spares,3_2_spares)
	grep '^spares:' $(SLICE)/logs/3_2_spares.log | tail -1

$(SLICE)/3_3_place.odb: $(SLICE)/3_2_spares.odb $(call slice_stamps,flow/slice/place_repair.tcl $(SLICE_COMMON) $(SLICE_FLOW_SDC))
	$(call slice_stage,place_repair,3_3_place)

$(SLICE)/3_place.rpt: $(SLICE)/3_3_place.odb $(call slice_stamps,flow/slice/report_place.tcl $(SLICE_COMMON) constraints/qps_slice_func.sdc)
	$(call slice_stage,report_place,3_place_report)
	cat $@

# clock tree
SLICE_TIMING := $(SLICE_COMMON) $(SLICE_FLOW_SDC)
slice_report = $(call slice_stage,report,$(1)_report,SLICE_STAGE=$(1) SLICE_PARASITICS=$(2)) && cat $(SLICE)/$(1).rpt

$(SLICE)/4_1_cts.odb: $(SLICE)/3_3_place.odb $(call slice_stamps,flow/slice/cts.tcl flow/common/spares.tcl $(SLICE_TIMING))
	$(call slice_stage,cts,4_1_cts)

$(SLICE)/4_2_cts_repair.odb: $(SLICE)/4_1_cts.odb $(call slice_stamps,flow/slice/cts_repair.tcl flow/slice/closure.tcl $(SLICE_TIMING))
	$(call slice_stage,cts_repair,4_2_cts_repair)

$(SLICE)/4_2_cts_repair.rpt: $(SLICE)/4_2_cts_repair.odb $(call slice_stamps,flow/slice/report.tcl $(SLICE_TIMING))
	$(call slice_report,4_2_cts_repair,placement)

# routing
$(SLICE)/5_1_grt.odb: $(SLICE)/4_2_cts_repair.odb $(call slice_stamps,flow/slice/global_route.tcl flow/slice/closure.tcl $(SLICE_TIMING))
	$(call slice_stage,global_route,5_1_grt)

$(SLICE)/5_1_grt.rpt: $(SLICE)/5_1_grt.odb $(call slice_stamps,flow/slice/report.tcl $(SLICE_TIMING))
	$(call slice_report,5_1_grt,global)

# The router gives the same routes at 8 and at 14 threads (runs/signoff_03).
SLICE_ROUTE_THREADS := 14
$(SLICE)/5_2_route.odb: $(SLICE)/5_1_grt.odb $(call slice_stamps,flow/slice/detail_route.tcl flow/slice/settings.tcl)
	$(call slice_stage,detail_route,5_2_route,,$(SLICE_ROUTE_THREADS))

$(SLICE)/5_3_fill.odb $(SLICE)/5_3_fill.spef &: $(SLICE)/5_2_route.odb $(call slice_stamps,flow/slice/fill.tcl flow/slice/settings.tcl)
	$(call slice_stage,fill,5_3_fill)

# timing and electrical repair on the routed slice
$(SLICE)/5_4_eco.odb: $(SLICE)/5_3_fill.odb $(SLICE)/5_3_fill.spef $(call slice_stamps,flow/slice/eco.tcl flow/slice/closure.tcl $(SLICE_TIMING))
	$(call slice_stage,eco,5_4_eco)

# final database, netlist and parasitics
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(SLICE)/5_4_eco.odb \
		$(call slice_stamps,flow/slice/final.tcl flow/slice/settings.tcl)
	$(call slice_stage,final,6_final)

$(SLICE)/6_final.rpt: $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(call slice_stamps,flow/slice/report.tcl $(SLICE_TIMING))
	$(call slice_report,6_final,extracted)

# layout
# KLayout streams the DEF with the platform's layer map and merges the cells'
# layouts. The register file has none, so its cell is allowed to stay empty.
# The technology file's LEF paths are written relative to the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/6_final.gds: $(SLICE)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fakeregfile_.*' /usr/bin/time -f "6_gds %e s %M kB" -a -o $(SLICE)/logs/times.txt \
		klayout -zz -rd design_name=qps_slice -rd in_def=$< -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(SLICE)/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

# views for the top level, one corner a session
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE)/6_final.odb),6_final,3_3_place)

$(SLICE)/stamps/view_source: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; echo $(SLICE_VIEW_SOURCE) > $$new; if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

SLICE_VIEW_INPUTS := $(SLICE)/$(SLICE_VIEW_SOURCE).odb $(SLICE)/stamps/view_source \
	$(call slice_stamps,flow/slice/views.tcl flow/common/timing_model.tcl $(SLICE_COMMON) constraints/qps_slice_func.sdc)

$(SLICE)/views/qps_slice.lef $(SLICE)/views/qps_slice_ss.lib &: $(SLICE_VIEW_INPUTS)
	mkdir -p $(SLICE)/views
	$(call slice_stage,views,7_views_ss,SLICE_CORNER=ss SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE))

$(SLICE)/views/qps_slice_%.lib: $(SLICE_VIEW_INPUTS)
	mkdir -p $(SLICE)/views
	$(call slice_stage,views,7_views_$*,SLICE_CORNER=$* SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE))

$(SLICE)/views/qps_slice.v: $(SLICE)/6_final.v
	mkdir -p $(SLICE)/views
	cp $< $@

$(SLICE)/views/qps_slice.spef: $(SLICE)/6_final.spef
	mkdir -p $(SLICE)/views
	cp $< $@

# floorplan and scan targets on the placed slice
.PHONY: slice-check slice-check-cases
slice-check: $(SLICE)/3_3_place.odb
	SLICE_ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The bad case must make the check fail.
slice-check-cases: $(SLICE)/3_3_place.odb
	mkdir -p $(SLICE)/cases
	SLICE_ODB=$< CASE_ODB=$(SLICE)/cases/floorplan_misplaced.odb \
		openroad -no_init -exit tests/cases/floorplan_misplaced.tcl > $(SLICE)/cases/floorplan_misplaced.log 2>&1
	if SLICE_ODB=$(SLICE)/cases/floorplan_misplaced.odb openroad -no_init -exit scripts/check_floorplan.tcl \
		>> $(SLICE)/cases/floorplan_misplaced.log 2>&1; then \
		echo "check_floorplan passed the misplaced case"; exit 1; fi
	grep MISS $(SLICE)/cases/floorplan_misplaced.log

# metal-only ECO on the final slice
# The edits use spare cells only, and the variant is written beside the
# release's database, never over it.
SLICE_ECO := $(BUILD)/qps_slice_eco
SLICE_ECO_EDITS ?= tests/cases/eco_hold_buffer.eco
SLICE_ECO_THREADS := 4

.PHONY: slice-eco-metal
slice-eco-metal: $(SLICE_ECO)/6_final.gds

$(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.v &: $(SLICE)/6_final.odb \
		$(call slice_stamps,$(SLICE_ECO_EDITS) flow/common/metal_eco.tcl flow/slice/settings.tcl)
	mkdir -p $(SLICE_ECO)/logs
	ECO_SETTINGS=flow/slice/settings.tcl ECO_START=$(SLICE)/6_final.odb ECO_EDITS=$(SLICE_ECO_EDITS) ECO_OUT=$(SLICE_ECO) \
		/usr/bin/time -f "eco_metal %e s %M kB" -a -o $(SLICE_ECO)/logs/times.txt \
		openroad -no_init -threads $(SLICE_ECO_THREADS) -exit flow/common/metal_eco.tcl > $(SLICE_ECO)/logs/eco_metal.log 2>&1 \
		|| { tail -20 $(SLICE_ECO)/logs/eco_metal.log; exit 1; }
	grep '^eco:' $(SLICE_ECO)/logs/eco_metal.log

$(SLICE_ECO)/6_final.gds: $(SLICE_ECO)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(SLICE_ECO)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_ECO)
	GDS_ALLOW_EMPTY='fakeregfile_.*' /usr/bin/time -f "eco_gds %e s %M kB" -a -o $(SLICE_ECO)/logs/times.txt \
		klayout -zz -rd design_name=qps_slice -rd in_def=$< -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(SLICE_ECO)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_ECO)/logs/eco_gds.log 2>&1 \
		|| { tail -20 $(SLICE_ECO)/logs/eco_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@
