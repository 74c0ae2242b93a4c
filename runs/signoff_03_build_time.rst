Sign-off 03: the build's run time
=================================

``make signoff`` from a fresh clone took longer than a working session on
the machines of 15 cores and 48 GiB that this work runs on
(``signoff_02_release_check.rst``). This record gives where the time goes,
the cuts that leave both layouts as they are, and CI's time by step. All
runs below were made on one such machine, from the databases of build A
(the fresh clone of ``8283f30`` of ``signoff_02``), with nothing else running
unless stated.

Build A shared its machine
--------------------------

Build A's slice did not have the machine to itself. The router's pin access
step, which is the same work in every run, took 54 minutes of CPU time there
(6.8 minutes of wall time at 8 threads) and 29 minutes of CPU time in the
quiet run below (3.7 minutes at 14 threads). Build A's 158-minute detailed
route is therefore slower than an 8-thread route on a quiet machine would
be, by an amount that was not measured separately.

Detailed routing at more threads
--------------------------------

Each level was routed again from build A's ``5_1_grt.odb``, with the flow's
own ``detail_route.tcl``, at a higher thread count. ``scripts/route_compare``
writes the DEF of both routed databases, compares them from ``DIEAREA`` on
byte for byte, and compares the violations left after every iteration of
the two logs::

   qps_slice, 8 and 14 threads
   ok   DEF identical after the header, 47259393 bytes
   iteration 0: 16014 16014
   iteration 1: 2584 2584
   iteration 2: 2023 2023
   iteration 3: 53 53
   iteration 4: 11 11
   iteration 5: 11 11
   iteration 6: 0 0
   ok   violations equal after all 7 iterations

   qps_top, 4 and 12 threads
   ok   DEF identical after the header, 28619751 bytes
   iteration 0: 3734 3734
   iteration 1: 594 594
   iteration 2: 293 293
   iteration 3: 2 2
   iteration 4: 2 2
   iteration 5: 0 0
   ok   violations equal after all 6 iterations

The ``.odb`` files written by the two runs of each level are also identical
(``cmp``). The script fails on a bad input: given the slice's
``5_3_fill.odb`` against its ``5_2_route.odb`` and the top's log against the
slice's, it reports ``FAIL DEF differs`` at line 2421 and ``FAIL violations
differ``, and ends with status 1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Threads
     - Wall time
     - Peak memory
     - Iterations 0, 1 and 2
     - Pin access
   * - qps_slice
     - 8 (build A)
     - 158.4 min
     - 14.7 GB
     - 35.0, 42.0, 33.0 min
     - 6.8 min
   * - qps_slice
     - 14
     - 114.5 min
     - 15.7 GB
     - 22.8, 28.9, 27.0 min
     - 3.7 min
   * - qps_top
     - 4 (build A)
     - 57.7 min
     - 10.0 GB
     - 24.4, 25.1, 3.7 min
     - 1.7 min
   * - qps_top
     - 12
     - 44.6 min
     - 10.4 GB
     - 16.7, 18.9, 3.8 min
     - 1.8 min

So the slice's routing stage now runs at 14 threads (``SLICE_ROUTE_THREADS``
in ``flow/slice/slice.mk``), one core being left for the make and the
monitor, and the top's at 12 (``TOP_ROUTE_THREADS`` in ``flow/top/top.mk``),
since it runs beside the slice's pattern simulation. Every other stage keeps
its count, so the release build's layouts must equal those of 1.0. The
memory at 14 threads, 15.7 GB, leaves room on 48 GiB.

The router scales poorly past 8 threads here. The top's iterations 0 and 1
gained a quarter at three times the threads, and its pin access nothing.

Where the slice's time goes before routing
------------------------------------------

Before detailed routing the slice spends most of its hour in two stages,
clock tree repair (17.3 minutes in build A) and global routing (26.0
minutes). Their logs give no time per step, so ``4_2_cts_repair`` was run
again from build A's ``4_1_cts.odb`` with each OpenROAD command wrapped to
print its wall time (``scripts/profile_stage.tcl``). At one thread the stage took 16.3 minutes, of which::

   profile: read_liberty, read_db   about 47 s (every corner's Liberty)
   profile: repair_design              25.3 s
   profile: repair_timing             890.3 s  -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100
   profile: detailed_placement          2.8 s

``repair_timing`` is 91% of the stage. It repairs 796 setup endpoints (WNS
-75.1 ps, 1,056 passes) and then inserts 2,889 hold buffers for 1,514 hold
endpoints, the worst on a scan input (``SI``). The stage is thus mostly
single-threaded work. The database written at one thread differs from build
A's at 8 threads (``cmp``), so this stage keeps its thread count.

``5_1_grt`` was profiled the same way at 6 threads from build A's
``4_2_cts_repair.odb``. It took 19.5 minutes, of which::

   profile: pin_access              306.6 s
   profile: global_route             17.0 s  -congestion_iterations 100 (the first route)
   profile: estimate_parasitics       7.3 s  -global_routing
   profile: repair_design            25.4 s
   profile: detailed_placement        2.2 s
   profile: global_route            212.7 s  -end_incremental (after repair_design)
   profile: estimate_parasitics       8.0 s  -global_routing
   profile: repair_timing           521.5 s  -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100
   profile: global_route             11.0 s  -end_incremental (after repair_timing)
   profile: check_antennas           11.8 s

``repair_timing`` (45%), pin access (26%) and the incremental route after
``repair_design`` (18%), which reroutes the nets that the repair touched,
make up nine tenths of the stage. The first whole route takes 17 seconds.
Its database at 6 threads also differs from build A's at 8, so this stage
too keeps its thread count.

CI by step
----------

CI ran ``make ci`` in one job and took 38 minutes in the last rehearsal,
beside build A. Its function checks (``signoff run --only
lock,design,bench,coverage,mutants`` of both levels and the lead-cycle runs)
read only the RTL, so they now run beside the slice's flow, and the slice's
three placed views are written side by side (``make -j 5`` inside
``make ci``). A rehearsal on a fresh clone of ``1d79343`` (its tree), with ``env -i``
and an empty ``HOME``, ended with status 0 after 1,056 seconds. Two runs
before it failed, and each failure was fixed in the flow:

* ORFS's own make took the jobs of ``make -j`` and ran two Yosys steps side
  by side, one of which read a half-written JSON file
  (``json.decoder.JSONDecodeError`` in ``mem_dump.py``). Synthesis now runs
  one ORFS job at a time.
* ``make early`` asked for the placed slice's views through a make of its
  own while ``ci-flow`` was still building that slice, so the slice was
  synthesized twice at once. ``early`` now makes the views only after the
  placed slice.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Wall time
     - Beside it
   * - ``signoff run --only lock,design,bench,coverage,mutants``, top
     - 5.2 min
     - slice synthesis, floorplan, global placement
   * - the same, slice
     - 2.2 min
     - slice placement and its repair
   * - lead-cycle bench and bad cases
     - 2.4 min
     - slice placement and its repair
   * - slice synthesis
     - 2.2 min
     - function checks
   * - slice floorplan and global placement
     - 2.1 min
     - function checks
   * - slice placement with its repair, and its report
     - 5.8 min
     - function checks
   * - floorplan checks and their bad cases, both levels
     - under 1 min
     - placement report
   * - slice views at SS, FF and TT, side by side
     - 4.1 min
     - 
   * - top synthesis
     - 0.9 min
     - 
   * - ``signoff run --early``, slice then top
     - 2.1 min
     - 
   * - whole ``.ci/run``
     - 17.6 min
     - 

The steps that the requirements ask of CI are all kept: lock, design,
bench, coverage and mutants on both levels, the slice's flow through
placement, ``--early`` on both levels and the floorplan check with its bad
case. The slice's flow goes on to the placement repair, since
``scripts/check_floorplan.tcl`` holds utilization and the keep-outs of a
legal placement. On the globally placed slice it reports utilization 49.0%,
outside 54% +/- 4, and cells inside the register files' keep-outs.

The top's sign-off run and the own checks
-----------------------------------------

The top's sign-off run was made on build A's routed top with ``-j 8``,
beside the own checks that read only finished products, in the order that
``make signoff`` used. It ended in::

   setup_slack_ns=0.039484 hold_slack_ns=0.004301 power_mw=234.37 cell_area_um2=1524.4
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

which are release 1.0's figures, so build A reproduced 1.0 at both levels.
The peak-workload tables that ``make peak-report`` wrote from it equal the
committed ones except for the commit named in their first line. The run took
53.4 minutes and 11.4 GB at most. Its report gives each check's end, and the
checks run side by side, so the time of a check is read from the ends:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Checks
     - Ended after
     - Share of the run
   * - lock, size, structure, design, equiv, rtl, bench, coverage,
       placement, gatesim, crossings
     - 4.7 min
     - 9%
   * - grid, parasitics (extraction at three corners)
     - 9.7 min
     - 9%
   * - electrical, slack, corners, power, macros, exceptions, clocks,
       constrained, sdc
     - 12.4 min
     - 5%
   * - mutants, ir
     - 18.8 min
     - 12%
   * - lvs, routing
     - 19.0 min
     - 0%
   * - drc (236 windows in KLayout, 8 at a time)
     - 53.2 min
     - 64%

The DRC check ran as 236 windows, each a KLayout process on one core, 8 at
a time, so it scales with the number of jobs. ``make signoff`` therefore now runs
the top's sign-off with ``-j 10`` and keeps the other five cores for the
checks beside it.

The own checks took these times on this machine, each on one core unless
stated. The first five ran beside the top's sign-off run, the rest after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Wall time
     - Threads
     - Peak memory
   * - four-state reset (``make xprop``)
     - 2.1 min
     - 1
     - 2.8 GB
   * - targets (``make targets``)
     - 4.2 min
     - 1
     - 2.4 GB
   * - lead cycle slack (``make lead-cycle-slack``)
     - 1.1 min
     - 1
     - 0.9 GB
   * - top ATPG (``make atpg-top``, the slice's patterns already made)
     - 12 s
     - 4
     - 0.1 GB
   * - pictures (``make pictures``)
     - 26 s
     - 1
     - 0.7 GB
   * - scan shift (``make scan-shift``)
     - 20.8 min
     - 1
     - 5.5 GB
   * - top views at SS, TT and FF, side by side (``make -j 3 views``)
     - 3.4 min
     - 3 x 2
     - 1.4 GB
   * - flat timing, three sessions one after another (``make flat-timing``)
     - 20.9 min
     - 2
     - 5.1 GB
   * - bad cases (``make checks-cases``)
     - 14.3 min
     - 1
     - 5.1 GB
   * - view check (``make views-check``)
     - 6.6 min
     - 1
     - 2.2 GB
   * - damaged views (``make views-check-cases``)
     - 4.7 min
     - 1
     - 2.2 GB
   * - IR maps and peak tables (``make ir-maps peak-report``)
     - 29 s
     - 1
     - 0.6 GB
   * - model check (``make model-check``)
     - 3.3 min
     - 2
     - 1.2 GB

``make views`` now wrote the top's views from the sign-off run's parasitics,
and ``make model-check`` passed on them as a whole::

   PASS model ss: 1223 port slacks within 2.0 ps of the run beyond their drivers
   PASS model ff: 1223 port slacks within 2.0 ps of the run beyond their drivers
   ok   clock ss max_clock_tree_path rise: view 458.9 ps, measured 467.1 ps, difference -8.2 ps
   PASS clock: 8 clock tree paths within 10 ps of the measured latency

with its small case failing as it must (``FAIL clock ss
max_clock_tree_path rise: view 19.1 ps, measured 84.0 ps``). The clock tree
paths are those of ``top_13_clock_latency.rst``, which were written from the
flow's extraction. ``make views-check`` read every view without an error or
warning, the damaged views failed, flat timing passed 18 of 18, and every
bad case of ``make checks-cases`` failed its check.

The slice's ATPG with its two pattern simulations (``make atpg-slice``) is
part of ``make signoff`` and took 32 minutes beside build A's top, 4.6 to
5.4 minutes of it in the engine at 4 threads. The top's pattern simulation
(``make atpg-top-sim``) is not: it took 38.1 minutes for one pattern and
2 h 3 min for three, each with the flipped-bit case beside it, and beside
other work.

The new order of ``make signoff``
---------------------------------

``make signoff`` now runs ``scripts/signoff_build``, which keeps every make
target and its dependencies, so a result is still rebuilt from committed
files, and a failing step still fails the build. It writes each step's wall
time, peak memory and threads to ``build/signoff/times.txt`` and the whole
build's time to ``build/signoff/build_time.txt``
(``make stage-times`` turns both into tables). The steps, with the times
measured above for this machine:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Step
     - Beside it
     - Time
   * - slice, synthesis to global routing
     - the ATPG engine's build (4 threads)
     - 56.4 min (build A)
   * - slice detailed routing, 14 threads
     - 
     - 114.5 min
   * - slice fill, ECO, final database, GDS and report
     - 
     - 6.1 min (build A)
   * - slice views at SS, FF and TT, side by side
     - slice sign-off run (``-j 8``), slice ATPG
     - 4.7 min (build A)
   * - top, synthesis to global routing, 4 threads
     - the same
     - 15.9 min (build A)
   * - top detailed routing, 12 threads
     - the end of the slice ATPG's simulations
     - 44.6 min
   * - top fill, ECO, final database, GDS and report
     - 
     - 3.5 min (build A)
   * - top sign-off run, ``-j 10``
     - scan shift, then the other own checks in two chains
     - about 46 min
   * - IR maps and peak tables
     - 
     - 0.5 min

The top's sign-off run at ``-j 10`` is an estimate: its first 19 minutes as
at ``-j 8``, and its 34 minutes of DRC windows shortened by 8/10. The chains
beside it take about 33 minutes from the moment its parasitics are written
(9.7 minutes in), so they end before it. The slice's sign-off run (19.8
minutes in build A) starts with the views and ends before the top's
detailed routing starts.

The sum is about 292 minutes, or 4 h 52 min, on a machine like this one,
against build A's slice and top alone taking 5 h 12 min (3 h 55 min and
77 minutes) before the top's sign-off run started. Build A's figures for the
stages before routing were taken beside other work and may come out lower on
a quiet machine. That is within 5 hours with little to spare, and it is an
estimate from the stages measured here, not a build.

Not done
--------

* The release build itself: one ``make signoff`` from a fresh clone with
  ``scripts/signoff_build`` has not run. Its phases were run separately on
  build A (the top's sign-off run and the checks beside and after it, in the
  order above except for ``-j 10`` and the two chains).
* The slice's routing recovery, which would change its layout, was not
  started, since the estimate is under 5 hours.
