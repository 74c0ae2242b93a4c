Sign-off 02: the release check of 1.0 repeated, and the slice's routing time
============================================================================

``make signoff`` was started at 15:45 in one invocation from a fresh clone of
commit ``8283f30`` (the README of release 1.0) with an empty ``build/`` and
the locked limits beside it, on a machine of 15 cores of the kind that the
release check used. The slice's stages took the times below, from
``build/qps_slice/logs/times.txt`` and the thread counts of their command
lines in the make log (``make stage-times MAKE_LOG=...``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 15 15

   * - Level
     - Stage
     - Wall time
     - Threads
     - Peak memory
   * - qps_slice
     - 1_synth
     - 2.9 min
     - 8
     - 0.5 GB
   * - qps_slice
     - 2_1_floorplan
     - 2 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_2_macros
     - 1 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_3_pins
     - 1 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_4_grid
     - 3 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_5_scan
     - 3 s
     - 8
     - 0.2 GB
   * - qps_slice
     - 3_1_global
     - 2.5 min
     - 8
     - 1.0 GB
   * - qps_slice
     - 3_2_stitched
     - 2 s
     - 8
     - 0.2 GB
   * - qps_slice
     - 3_3_place
     - 6.1 min
     - 8
     - 0.9 GB
   * - qps_slice
     - 4_1_cts
     - 1.4 min
     - 8
     - 1.1 GB
   * - qps_slice
     - 4_2_cts_repair
     - 17.3 min
     - 8
     - 1.4 GB
   * - qps_slice
     - 5_1_grt
     - 26.0 min
     - 8
     - 2.0 GB
   * - qps_slice
     - 5_2_route
     - 158.4 min
     - 8
     - 14.7 GB
   * - qps_slice
     - 5_3_fill
     - 40 s
     - 8
     - 0.4 GB
   * - qps_slice
     - 5_4_eco
     - 2.0 min
     - 8
     - 2.0 GB
   * - qps_slice
     - 6_final
     - 26 s
     - 8
     - 0.3 GB
   * - qps_slice
     - 6_gds
     - 12 s
     - each tool its own
     - 0.6 GB
   * - qps_slice
     - all stages
     - 218.1 min
     - 
     - 

The slice reproduced run 07 again. Its ECO printed the same lines (before,
setup -31.5 ps and hold -10.0 ps; three setup rounds of 47, 7 and 10 swaps;
after, hold -6.6 ps). It reached its GDS after 3 h 40 min, 2 h 38 min of it
in detailed routing (18.7 CPU hours), against 66 minutes in run 07 on the
machine that gave the release figures. Its sign-off run of ``make signoff``
gave the figures of release 1.0 exactly::

   setup_slack_ns=0.004367 hold_slack_ns=0.001083 power_mw=48.964 die_area_um2=14814
   cell_area_um2=6282 wire_length_um=2.6232e+05 synth_cells=29493 timed_endpoints=38894
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/qps_slice.toml --release`` was then run on the same
slice from commit ``ce5f78b``, whose sign-off configuration, RTL, bench and
constraints are those of ``8283f30``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top then started and reached its GDS in 77 minutes at 4 threads, 58 of
them in detailed routing. Its flow report (``build/qps_top/6_final.rpt``)
gives the figures of the clean build of release 1.0 exactly::

   setup ss: worst slack 39.5 ps, tns 0.0 ps
   hold ff: worst slack 4.3 ps, tns 0.0 ps
   clock ss: mean arrival 460.9 ps over 1664 registers, port registers -24.5 to +22.9 ps
   cells 11067, area cells 1524.4 um2, macros and slices 60659.4 um2, rows 5.6% filled

Its sign-off run and the own checks had not ended when this record was
written, 5 h 20 min after the start, so the top's sign-off of release 1.0 is
still not reproduced. The top's stages took these times:

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 15 15

   * - Level
     - Stage
     - Wall time
     - Threads
     - Peak memory
   * - qps_top
     - 1_synth
     - 53 s
     - 4
     - 0.4 GB
   * - qps_top
     - 2_1_floorplan
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_2_macros
     - 22 s
     - 4
     - 0.7 GB
   * - qps_top
     - 2_3_pins
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_4_grid
     - 4 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_5_scan
     - 1 s
     - 4
     - 0.1 GB
   * - qps_top
     - 3_1_global
     - 1.9 min
     - 4
     - 0.8 GB
   * - qps_top
     - 3_2_repair
     - 34 s
     - 4
     - 1.0 GB
   * - qps_top
     - 3_3_place
     - 3.1 min
     - 4
     - 2.1 GB
   * - qps_top
     - 3_4_stitched
     - 1 s
     - 4
     - 0.1 GB
   * - qps_top
     - 4_1_cts
     - 1.5 min
     - 4
     - 1.0 GB
   * - qps_top
     - 4_2_cts_repair
     - 1.4 min
     - 4
     - 1.0 GB
   * - qps_top
     - 5_1_grt
     - 6.2 min
     - 4
     - 1.8 GB
   * - qps_top
     - 5_2_route
     - 57.7 min
     - 4
     - 10.0 GB
   * - qps_top
     - 5_3_fill
     - 21 s
     - 4
     - 1.1 GB
   * - qps_top
     - 5_4_eco
     - 50 s
     - 4
     - 1.5 GB
   * - qps_top
     - 6_final
     - 18 s
     - 4
     - 0.6 GB
   * - qps_top
     - 6_gds
     - 32 s
     - each tool its own
     - 1.2 GB
   * - qps_top
     - 6_final_report
     - 1.5 min
     - 4
     - 2.3 GB
   * - qps_top
     - all stages
     - 77.2 min
     - 
     - 

Detailed routing of the slice
-----------------------------

The router's iterations, from ``build/qps_slice/logs/5_2_route.log``:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Iteration
     - Violations after it
     - Wall time
     - CPU time
   * - 0
     - 16,014
     - 35.0 min
     - 4 h 16 min
   * - 1
     - 2,584
     - 42.0 min
     - 5 h 22 min
   * - 2
     - 2,023
     - 33.0 min
     - 4 h 14 min
   * - 3
     - 53
     - 23.2 min
     - 2 h 56 min
   * - 4 to the last
     - 11, 11, then 0
     - 17.4 min
     - 1 h 52 min

The 0th iteration routes every net. Iterations 1 and 2 took as long,
although they started from a sixth of its violations, so their time follows
the wire that they route again rather than the count of violations. These
three took 73% of the routing time, and iteration 3 most of the rest.

``make route-markers`` repeats the 0th iteration on ``5_1_grt.odb`` and
writes its violations with their nets and places (``scripts/route_markers.tcl``
and ``scripts/route_markers.py``). It was run at 4 threads, beside the
build, and left the same 16,014 violations, with the same counts at every
tenth of the iteration as the flow at 8 threads. They are these:

.. list-table:: Violations after iteration 0, by layer
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Type
     - M1
     - M2
     - M3
     - M4
     - M5 and M6
     - Vias
   * - end-of-line keep-out
     - 0
     - 3,600
     - 575
     - 449
     - 36
     - 0
   * - end-of-line spacing
     - 0
     - 618
     - 187
     - 83
     - 9
     - 0
   * - metal spacing
     - 68
     - 370
     - 1,615
     - 251
     - 94
     - 0
   * - short
     - 0
     - 1,408
     - 622
     - 191
     - 39
     - 99 (cut shorts)
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 305 (V3 224, V4 78, V5 3)
   * - recheck (not yet judged)
     - 16
     - 2,855
     - 1,947
     - 519
     - 58
     - 0

Of the 16,014, 8,851 lie on M2 and 4,946 on M3. By what they touch, 10,787
are between signal wires only, 3,146 involve a clock net, 2,137 a supply
rail or strap, and 670 a cell pin, 658 of them on scan flip-flops and 12 on
clock gates. Pin access, of the scan flip-flops or of the register files, is
therefore a small part. By the nets they touch, 5,908 are on the nets that the timing and
hold repairs added between their buffers, 3,101 on nets of the filter, 1,882
of the aggregator, 1,767 of the sort network and 1,630 of the stall buffer.
On the clock, 1,454 touch the gated trees of the filter's range registers,
612 those of the aggregator and 1,117 the tree ahead of the gates. The
violations are spread evenly over the rows of standard cells, and the
register files along the bottom edge have almost none.

What would cut them
-------------------

Nothing here is a fault. The router leaves thousands of violations after its
first pass on any dense block, and the slice ends with none. What costs the
time is the wire on M2 and M3 under three full passes. The following would
cut it, and each changes the slice's layout, so none is made in this
release:

* global-route capacity on M2 and M3 lowered (layer adjustments of about 0.5
  in place of the flow's), so that more wire goes up to M4 and M5 from the
  start;
* fewer repair buffers, whose nets hold 37% of the violations, for example
  fewer hold buffers with the register files' clock moved later instead of
  padding their input paths;
* the clock nets' double spacing kept to the trunks, since the gated trees of
  the filter and the aggregator run beside signal wire on M3 and M4;
* a placement density a few points lower than the 56% of the slice, inside
  the outline that the plan allows.

The 0th iteration also left the same count at 4 threads as at 8, which
suggests that this router's result does not follow its thread count. If a
whole route at a higher count gave the same database, the route could run on
every core without a change to the layout. That was not tried.
