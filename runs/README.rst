Runs
====

One row for each run that decided something. Setup is the worst slack at SS
and hold the worst at FF, both in the functional mode. Before the clock tree
the clocks are ideal. The records beside this file give the tool's lines, the
diagnosis and the fix of each run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 9 7 26

   * - Run
     - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``slice_02_first_placement``
     - placement
     - -18.2 ps
     - -92.0 ps
     - -8.9 ps
     - not run
     - not run
     - cells 5,727 um2, 55.8%
   * - ``slice_03_synthesis_buffers``
     - placement
     - -3.7 ps
     - -18.0 ps
     - -4.7 ps
     - not run
     - not run
     - 55.9%
   * - ``slice_04_clock_tree``, first build
     - clock tree
     - -77.8 ps
     - -23.5 ns
     - -35.5 ps
     - not run
     - not run
     - 58.7%
   * - ``slice_04_clock_tree``, repaired
     - clock tree
     - +6.7 ps
     - 0
     - +6.7 ps
     - not run
     - not run
     - cells 6,255 um2, 60.2%
   * - ``slice_05_routing``, global
     - global route
     - +5.0 ps
     - 0
     - +6.0 ps
     - 0
     - not run
     - cells 6,273 um2, 60.3%
   * - ``slice_05_routing``, detailed
     - detailed route
     - -6.9 ps
     - -6.9 ps
     - +3.0 ps
     - 0
     - 0
     - 60.3%
   * - ``slice_06_signoff``
     - final, ECO, ``signoff run``
     - +1.6 ps
     - 0
     - +3.5 ps
     - 0
     - 0
     - 60.7% (sign-off figure)
   * - ``slice_07_refit``, global
     - global route
     - +5.1 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - core sized at 50% of the scan area
   * - ``slice_07_refit``, final
     - detailed route, fill, ECO, GDS, ``signoff run``
     - +4.4 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - 56.1% (sign-off figure), SIGNOFF PASS
   * - ``top_04_placement``
     - placement
     - +138.0 ps
     - 0
     - -16.1 ps
     - not run
     - not run
     - cells 1,093 um2
   * - ``top_05_scan``
     - placement with scan
     - +63.0 ps
     - 0
     - -15.6 ps
     - not run
     - not run
     - cells 1,225 um2
   * - ``top_06_clock_tree``
     - clock tree
     - +60.4 ps
     - 0
     - +5.4 ps
     - not run
     - not run
     -
   * - ``top_07_route``, global
     - global route
     - +47.6 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     -
   * - ``top_07_route``, final
     - detailed route, fill, ECO, final
     - +104.8 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - cells 1,551 um2
   * - ``top_08_final_views``
     - global route
     - +54.0 ps
     - 0
     - +20.0 ps
     - 0
     - not run
     - slices within 16.3 ps of the mean
   * - ``top_08_final_views``
     - detailed route, fill, ECO, final, GDS
     - +82.8 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - cells 1,575 um2; slices within 16.5 ps of the mean
   * - ``top_09_signoff``, first run
     - ``signoff run``
     - +77.7 ps
     - 0
     - +3.3 ps
     - 0
     - 0
     - cells 1,574.6 um2
   * - ``top_09_signoff``, second run
     - scan segments moved, queue macro M7 straps, ``signoff run``
     - +83.2 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - cells 1,577.5 um2
   * - ``top_10_second_pass``, final
     - detailed route, fill, ECO, GDS, ``signoff run``
     - +75.7 ps
     - 0
     - +6.4 ps
     - 0
     - 0
     - cells 1,580.9 um2, SIGNOFF PASS
   * - ``top_11_flat_hold``
     - run 10's final database timed with the early fast view
     - not run
     - not run
     - -4.0 ps
     - 0
     - not run
     - flat timing -2.7 ps at the same endpoint
   * - ``top_12_hold_repair``, run 10's scripts
     - clock tree repair on run 10's stitched database
     - +5.9 ps
     - 0
     - +20.0 ps
     - not run
     - not run
     - 3,455 hold buffers, +0.4%
   * - ``top_12_hold_repair``, fixed
     - clock tree repair on run 10's stitched database
     - +6.2 ps
     - 0
     - +20.0 ps
     - not run
     - not run
     - 2,548 hold buffers, +0.3%
   * - ``signoff_01_clean``, slice
     - clean build, ``signoff run --record``
     - +4.4 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - cells 6,282.0 um2, 56.1%, SIGNOFF PASS
   * - ``signoff_01_clean``, top
     - clean build, ``signoff run --record``
     - +39.5 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - cells 1,524.4 um2, 2,555 hold buffers, SIGNOFF PASS
   * - ``signoff_02_release_check``, slice
     - fresh clone of ``8283f30``, ``signoff run --record``
     - +4.4 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - cells 6,282 um2, SIGNOFF PASS, 3 h 40 min to GDS
   * - ``top_13_clock_latency``
     - top views on the routed top of the fresh build (flow extraction)
     - not run
     - not run
     - not run
     - not run
     - not run
     - rising clock tree path at SS 366.9 to 458.9 ps, was 175.4 to 189.9; within 8.2 ps of flat
   * - ``signoff_03_build_time``, slice route
     - 14 threads from build A's ``5_1_grt.odb``
     - not run
     - not run
     - not run
     - 0
     - 0
     - same database as at 8 threads, 114.5 min against 158.4
   * - ``signoff_03_build_time``, top route
     - 12 threads from build A's ``5_1_grt.odb``
     - not run
     - not run
     - not run
     - 0
     - 0
     - same database as at 4 threads, 44.6 min against 57.7
   * - ``signoff_03_build_time``, top sign-off
     - build A's routed top, ``signoff run -j 8 --record``
     - +39.5 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - cells 1,524.4 um2, SIGNOFF PASS, 53.4 min, 64% of it DRC
   * - ``signoff_04_release``, slice
     - release 1.0.1, fresh clone of ``9afa5ac``, ``signoff run --release``
     - +4.4 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - cells 6,282 um2, SIGNOFF PASS, figures of 1.0
   * - ``signoff_04_release``, top
     - release 1.0.1, the same build, ``signoff run -j 10 --release``
     - +39.5 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - cells 1,524.4 um2, SIGNOFF PASS, figures of 1.0, whole build 2 h 21 min

   * - ``spares_01_development``, slice
     - spares, ``signoff run -j 8 --record``
     - +0.021 ps
     - 0
     - +3.9 ps
     - 0
     - 0
     - cells 6,353.7 um2, 56.6%, SIGNOFF PASS
   * - ``spares_01_development``, top
     - spares, ``signoff run -j 10 --record``
     - +33.2 ps
     - 0
     - +18.0 ps
     - 0
     - 0
     - cells 1,557.9 um2, SIGNOFF PASS
   * - ``eco_01_rehearsal``
     - metal-only ECO of the slice, ``signoff run --only logic,timing,layout,decks``
     - +0.019 ps
     - 0
     - +4.1 ps
     - not run
     - 0
     - 0 cells added, 3 nets rerouted, SIGNOFF PARTIAL with no failure
   * - ``signoff_05_release_slice``, slice
     - release build of 1.1, fresh clone of ``a199ef5``, ``signoff run -j 8 --release``
     - +0.021 ps
     - 0
     - +3.9 ps
     - 0
     - 0
     - cells 6,353.7 um2, SIGNOFF PASS, figures of ``spares_01_development``
   * - ``signoff_05_release_slice``, top
     - the same build, global route; detailed routing stopped
     - +10.0 ps
     - 0
     - +15.9 ps
     - 0
     - not run
     - build stopped for the session's time, no release of 1.1
   * - ``stall_01_slice_grt``
     - slice with the flow-control RTL of ``ae426a3``, global route
     - +4.2 ps
     - 0
     - +3.1 ps
     - 0
     - not run
     - cells 6,400.2 um2, 56.4%, 2,687 hold buffers
   * - ``stall_01_slice_grt``, top
     - top with the new dispatcher, placement, early slice views
     - +2.1 ps
     - 0
     - -15.7 ps
     - not run
     - not run
     - queue read through the dispatcher, +98.7 ps with the release RTL
   * - ``stall_01_slice_grt``, top again
     - the dispatcher's choice as four sets side by side, placement
     - +25.5 ps
     - 0
     - -15.9 ps
     - not run
     - not run
     - the same queue read path, proved equal to the first form
   * - ``signoff_06_development``, slice
     - final, ECO, ``signoff run --record``
     - +1.6 ps
     - 0
     - +1.2 ps
     - 0
     - 0
     - cells 6,400.2 um2, 56.7% (sign-off figure), flow-control RTL
   * - ``signoff_06_development``, top
     - final, ECO, ``signoff run --record``
     - +29.4 ps
     - 0
     - +19.5 ps
     - 0
     - 0
     - cells 1,539.9 um2; the first ECO stage stopped on DRT-1231
   * - ``signoff_07_release_claims``, slice
     - final, ECO, ``signoff run --release``
     - +2.2 ps
     - 0
     - +0.0 ps
     - 0
     - 0
     - cells 6,376.8 um2, 56.5% (sign-off figure), claims reworked
   * - ``signoff_07_release_claims``, top, first run
     - final report
     - +18.8 ps
     - 0
     - +5.4 ps
     - 0
     - not run
     - port registers -35.6 to +79.1 ps at SS, the tree trim unconverged
   * - ``signoff_07_release_claims``, top, second run
     - global route
     - +4.0 ps
     - 0
     - -3.9 ps
     - 0
     - not run
     - port registers -20.1 to +44.0 ps; the ECO stage stopped on DRT-1231 twice, then routed to 0 violations with the stopped flip-flop's nets rerouted
   * - ``signoff_08_release``, slice
     - final, ECO, ``signoff run --release``
     - +2.2 ps
     - 0
     - +0.0 ps
     - 0
     - 0
     - cells 6,376.8 um2, 56.5% (sign-off figure), SIGNOFF PASS
   * - ``signoff_08_release``, top
     - final, ECO, ``signoff run --release``
     - +18.5 ps
     - 0
     - +19.8 ps
     - 0
     - 0
     - cells 1,604.7 um2; the ECO stage stopped once on DRT-1231 and routed clean on its second run; SIGNOFF PASS

The top runs up to ``top_07_route`` use an early abstract of the slice (views
written from the placed slice), so their slack leaves out the slice's clock
insertion of 232 ps at SS. The rows of ``top_08_final_views`` read
``build/qps_top/5_1_grt.rpt`` and ``6_final.rpt`` of the rerun with the views
of the routed slice (report of ``flow/top/report.tcl``, extracted parasitics
for the final row). The ``signoff`` rows give that command's figures: 0 router
violations, and its DRC check on the GDS passed.
The sort width was settled by the trial synthesis in
``sizing_01_sort_keys.rst``.
