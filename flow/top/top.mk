BUILD ?= build
TOP := $(BUILD)/qps_top
TOP_SLICE_RTL := $(filter-out rtl/qps_tpram.sv rtl/qps_clock_gate.sv,$(shell jq -r '.files[]' designs/qps_slice.json))
TOP_RTL := $(filter-out $(TOP_SLICE_RTL),$(shell jq -r '.files[]' designs/qps_top.json))
TOP_SDC := constraints/qps_top_func.sdc
TOP_ABSTRACT := $(BUILD)/qps_slice/views
TOP_VIEWS := $(TOP_ABSTRACT)/qps_slice.lef $(TOP_ABSTRACT)/qps_slice_ss.lib $(TOP_ABSTRACT)/qps_slice_ff.lib

# Inputs count by content, as for the slice.
top_stamps = $(patsubst %,$(TOP)/stamps/%.sha256,$(1))

$(TOP)/stamps/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha256sum $* > $$new; if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

.PHONY: FORCE top-synth top-floorplan top-place top-cts top-grt top-route top-gds
FORCE:

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_5_scan.odb
top-place: $(TOP)/3_place.rpt $(TOP)/3_4_stitched.odb
top-cts: $(TOP)/4_2_cts_repair.rpt
top-grt: $(TOP)/5_1_grt.rpt
top-route: $(TOP)/5_1_grt.rpt $(TOP)/5_3_fill.odb
top-gds: $(TOP)/6_final.gds $(TOP)/6_final.rpt

# synthesis, with the slices as black boxes
TOP_ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP)/orfs NUM_CORES=4 \
	VERILOG_FILES='$(TOP_RTL)' SLICE_VIEWS=$(TOP_ABSTRACT) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/qps_top/base

$(TOP)/1_synth.v: $(TOP_ABSTRACT)/qps_slice.lef $(TOP_ABSTRACT)/qps_slice_ss.lib \
		$(call top_stamps,$(TOP_RTL) flow/top/config.mk $(TOP_SDC))
	mkdir -p $(TOP)/logs
	$(TOP_ORFS) clean_synth
	/usr/bin/time -f "1_synth %e s %M kB" -a -o $(TOP)/logs/times.txt $(TOP_ORFS) synth
	cp $(TOP)/orfs/reports/asap7/qps_top/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP)/1_synth.odb
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Each own stage reads the database before it and writes its own. Its log
# goes to logs/, its time to logs/times.txt.
top_stage = mkdir -p $(TOP)/logs && \
	TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ABSTRACT) $(3) \
	/usr/bin/time -f "$(2) %e s %M kB" -a -o $(TOP)/logs/times.txt \
	openroad -no_init -threads $(or $(4),4) -exit flow/top/$(1).tcl > $(TOP)/logs/$(2).log 2>&1 \
	|| { tail -20 $(TOP)/logs/$(2).log; exit 1; }

TOP_TIMING := flow/top/settings.tcl flow/common/libraries.tcl flow/common/parasitics.tcl \
	flow/common/constraints.tcl $(TOP_SDC)

# floorplan, checked before placement starts
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(call top_stamps,flow/top/floorplan.tcl flow/top/settings.tcl)
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb $(call top_stamps,flow/top/macros.tcl flow/top/bumps.tcl flow/top/settings.tcl)
	$(call top_stage,macros,2_2_macros)

$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb $(call top_stamps,flow/top/pins.tcl flow/top/settings.tcl)
	$(call top_stage,pins,2_3_pins)

$(TOP)/2_4_grid.odb: $(TOP)/2_3_pins.odb $(call top_stamps,flow/top/grid.tcl flow/top/settings.tcl scripts/check_top_floorplan.tcl)
	$(call top_stage,grid,2_4_grid)
	TOP_CHECK=$@ openroad -no_init -exit scripts/check_top_floorplan.tcl > $(TOP)/logs/2_check.log 2>&1 \
		|| { grep -E '^FAIL|problem' $(TOP)/logs/2_check.log; rm $@; exit 1; }

$(TOP)/2_5_scan.odb: $(TOP)/2_4_grid.odb $(call top_stamps,flow/top/scan_replace.tcl flow/top/settings.tcl)
	$(call top_stage,scan_replace,2_5_scan)

# placement
$(TOP)/3_1_global.odb: $(TOP)/2_5_scan.odb $(TOP_VIEWS) $(call top_stamps,flow/top/global_place.tcl $(TOP_TIMING))
	$(call top_stage,global_place,3_1_global)

# spare cells, locked in the rows before repair and legalization
$(TOP)/3_1_spares.odb: $(TOP)/3_1_global.odb $(call top_stamps,flow/top/spares.tcl flow/common/spares.tcl flow/top/settings.tcl)
	$(call top_stage,spares,3_1_spares)
	grep '^spares:' $(TOP)/logs/3_1_spares.log | tail -1

$(TOP)/3_2_repair.odb: $(TOP)/3_1_spares.odb $(TOP_VIEWS) $(call top_stamps,flow/top/repair.tcl $(TOP_TIMING))
	$(call top_stage,repair,3_2_repair)

$(TOP)/3_3_place.odb $(TOP)/3_place.rpt &: $(TOP)/3_2_repair.odb $(TOP_VIEWS) $(call top_stamps,flow/top/detail_place.tcl $(TOP_TIMING))
	$(call top_stage,detail_place,3_3_place)
	cat $(TOP)/3_place.rpt

# scan chains on the placed design
$(TOP)/3_4_stitched.odb: $(TOP)/3_3_place.odb $(call top_stamps,flow/top/scan_stitch.tcl flow/top/settings.tcl)
	$(call top_stage,scan_stitch,3_4_stitched)
	grep '^scan:' $(TOP)/logs/3_4_stitched.log

# clock tree
top_report = $(call top_stage,report,$(1)_report,TOP_STAGE=$(1) TOP_PARASITICS=$(2)) && cat $(TOP)/$(1).rpt

$(TOP)/4_1_cts.odb: $(TOP)/3_4_stitched.odb $(TOP_VIEWS) $(call top_stamps,flow/top/cts.tcl flow/common/spares.tcl $(TOP_TIMING))
	$(call top_stage,cts,4_1_cts)

$(TOP)/4_2_cts_repair.odb: $(TOP)/4_1_cts.odb $(TOP_VIEWS) $(call top_stamps,flow/top/cts_repair.tcl $(TOP_TIMING))
	$(call top_stage,cts_repair,4_2_cts_repair)

$(TOP)/4_2_cts_repair.rpt: $(TOP)/4_2_cts_repair.odb $(call top_stamps,flow/top/report.tcl $(TOP_TIMING))
	$(call top_report,4_2_cts_repair,placement)

# routing
$(TOP)/5_1_grt.odb: $(TOP)/4_2_cts_repair.odb $(TOP_VIEWS) $(call top_stamps,flow/top/global_route.tcl $(TOP_TIMING))
	$(call top_stage,global_route,5_1_grt)

$(TOP)/5_1_grt.rpt: $(TOP)/5_1_grt.odb $(call top_stamps,flow/top/report.tcl $(TOP_TIMING))
	$(call top_report,5_1_grt,global)

# The router gives the same routes at 4 and at 12 threads (runs/signoff_03).
TOP_ROUTE_THREADS := 12
$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(call top_stamps,flow/top/detail_route.tcl flow/top/settings.tcl)
	$(call top_stage,detail_route,5_2_route,,$(TOP_ROUTE_THREADS))

$(TOP)/5_3_fill.odb $(TOP)/5_3_fill.spef &: $(TOP)/5_2_route.odb $(call top_stamps,flow/top/fill.tcl flow/top/settings.tcl)
	$(call top_stage,fill,5_3_fill)

# timing and electrical repair on the routed top
# When the router finds a pin without an access point (DRT-1231), the stage
# is run again with that pin's flip-flop listed for rerouting, at most three
# times in all.
$(TOP)/5_4_eco.odb: $(TOP)/5_3_fill.odb $(TOP)/5_3_fill.spef $(TOP_VIEWS) $(call top_stamps,flow/top/eco.tcl $(TOP_TIMING))
	rm -f $(TOP)/5_4_eco_reroute.txt
	for try in 1 2 3; do \
		mkdir -p $(TOP)/logs; \
		TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ABSTRACT) \
			/usr/bin/time -f "5_4_eco %e s %M kB" -a -o $(TOP)/logs/times.txt \
			openroad -no_init -threads 4 -exit flow/top/eco.tcl > $(TOP)/logs/5_4_eco.log 2>&1 && exit 0; \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point$$/\1/p' $(TOP)/logs/5_4_eco.log); \
		[ -n "$$pin" ] || { tail -20 $(TOP)/logs/5_4_eco.log; exit 1; }; \
		cp $(TOP)/logs/5_4_eco.log $(TOP)/logs/5_4_eco_try$$try.log; \
		echo "$$pin" >> $(TOP)/5_4_eco_reroute.txt; \
	done; \
	exit 1

# final database, netlist and parasitics
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_4_eco.odb \
		$(call top_stamps,flow/top/final.tcl flow/top/settings.tcl)
	$(call top_stage,final,6_final)

$(TOP)/6_final.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef $(call top_stamps,flow/top/report.tcl $(TOP_TIMING))
	$(call top_report,6_final,extracted)

# layout
# KLayout streams the DEF with the platform's layer map and merges the cells'
# layouts and the slice's own GDS. The register file has none, so its cell
# is allowed to stay empty.
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_ABSTRACT)/qps_slice.lef
TOP_SLICE_GDS := $(BUILD)/qps_slice/6_final.gds
TOP_GDS_INPUTS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_SLICE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeregfile_.*' /usr/bin/time -f "6_gds %e s %M kB" -a -o $(TOP)/logs/times.txt \
		klayout -zz -rd design_name=qps_top -rd in_def=$< -rd in_files="$(TOP_GDS_INPUTS)" \
		-rd seal_file="" -rd out_file=$(TOP)/6_final_new.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	mv $(TOP)/6_final_new.gds $@
