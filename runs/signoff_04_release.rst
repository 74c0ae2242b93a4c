Sign-off 04: the release build of 1.0.1
=======================================

One ``make signoff`` was started at 09:33:29 UTC on 2026-12-22 in a fresh
clone of commit ``9afa5ac``, with ``build/`` a link to an empty folder under
/var/cache and the locked limits beside the clone. It ended without a
failing step after 8,478 s (2 h 21 min), by
``build/signoff/build_time.txt``::

   make_signoff 8478.38 s 15984428 kB

Both levels' sign-off runs in it are ``signoff run --release`` runs
(``scripts/signoff_build``), so the release needs no second run of either
level. Commit ``9afa5ac`` differs from release 1.0 (``e3fafcd``) as the
README lists under Release 1.0.1; the commits after ``2b41aba`` change only
the README and this folder.

The machine
-----------

A machine of 15 cores (AMD EPYC, one thread per core, 2445 MHz by
``/proc/cpuinfo``, 32 MiB L3) and 47 GiB of memory with no swap, booted
38 minutes before the start. Load at the start was 0.40, 0.08 and 0.03
over 1, 5 and 15 minutes; nothing but the build ran on it. While the build
ran, only text was written beside it. Peak memory of any step was 15.2 GB
(15,984,428 kB, the slice's detailed routing at 14 threads).

This is not the machine of ``signoff_03_build_time``. An earlier start of
the same build on that machine was cut off when the machine was shut down,
and its folders were lost with it, so none of its figures is used here.

The scale between the two machines
----------------------------------

The slice's detailed routing is the same work on any machine: it routes the
same global-routing database to the same result (``signoff_03``, routing
thread proofs), and it ran alone here as it did in ``signoff_03``'s quiet
14-thread run. It took 3,629.5 s here against 6,867.6 s there, so this
machine is 1.89 times as fast. The top's detailed routing at 12 threads
gives nearly the same ratio, 2,676 s (44.6 min) there against 1,427.5 s
here, 1.87, and it left the same violations after each iteration as there
(3,734, 594, 293, 2, 2, 0).

Scaled by 1.89, the whole build would take about 16,020 s, or 4 h 27 min,
on the machine of ``signoff_03``, within the 5-hour aim by 33 minutes. The
estimate of ``signoff_03`` for that machine was 4 h 52 min. The scale is
taken from detailed routing, 5,057 s or 60% of the whole build here at both
levels; a stage that scales worse on the slower machine (memory-bound work, the
single-core checks) would make the scaled figure longer, and that was not
measured.

The steps
---------

The stage and step times below are from ``build/qps_slice/logs/times.txt``,
``build/qps_top/logs/times.txt`` and ``build/signoff/times.txt``, turned
into tables by ``make stage-times MAKE_LOG=...``. The flow's stages run one
after the other within a level; the slice's three views are written side
by side, and the steps under ``signoff`` run beside the flow in the order of
``scripts/signoff_build``, so the rows do not add up to the whole build.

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
     - 1.0 min
     - 1
     - 0.5 GB
   * - qps_slice
     - 2_1_floorplan
     - 1 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_2_macros
     - 1 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_3_pins
     - 0 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_4_grid
     - 1 s
     - 8
     - 0.1 GB
   * - qps_slice
     - 2_5_scan
     - 1 s
     - 8
     - 0.2 GB
   * - qps_slice
     - 3_1_global
     - 45 s
     - 8
     - 1.0 GB
   * - qps_slice
     - 3_2_stitched
     - 1 s
     - 8
     - 0.2 GB
   * - qps_slice
     - 3_3_place
     - 2.2 min
     - 8
     - 0.9 GB
   * - qps_slice
     - 4_1_cts
     - 28 s
     - 8
     - 1.1 GB
   * - qps_slice
     - 4_2_cts_repair
     - 6.2 min
     - 8
     - 1.4 GB
   * - qps_slice
     - 5_1_grt
     - 9.2 min
     - 8
     - 2.0 GB
   * - qps_slice
     - 5_2_route
     - 60.5 min
     - 14
     - 15.2 GB
   * - qps_slice
     - 5_3_fill
     - 15 s
     - 8
     - 0.4 GB
   * - qps_slice
     - 5_4_eco
     - 48 s
     - 8
     - 2.0 GB
   * - qps_slice
     - 6_final
     - 13 s
     - 8
     - 0.3 GB
   * - qps_slice
     - 6_gds
     - 6 s
     - each tool its own
     - 0.6 GB
   * - qps_slice
     - 6_final_report
     - 1.2 min
     - 8
     - 2.6 GB
   * - qps_slice
     - 7_views_ff
     - 2.9 min
     - 8
     - 1.1 GB
   * - qps_slice
     - 7_views_tt
     - 2.9 min
     - 8
     - 1.1 GB
   * - qps_slice
     - 7_views_ss
     - 3.0 min
     - 8
     - 1.3 GB
   * - qps_slice
     - all stages
     - 91.9 min
     - 
     - 
   * - qps_top
     - 1_synth
     - 22 s
     - 1
     - 0.4 GB
   * - qps_top
     - 2_1_floorplan
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_2_macros
     - 10 s
     - 4
     - 0.7 GB
   * - qps_top
     - 2_3_pins
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_4_grid
     - 2 s
     - 4
     - 0.1 GB
   * - qps_top
     - 2_5_scan
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 3_1_global
     - 37 s
     - 4
     - 0.8 GB
   * - qps_top
     - 3_2_repair
     - 15 s
     - 4
     - 1.0 GB
   * - qps_top
     - 3_3_place
     - 1.2 min
     - 4
     - 2.1 GB
   * - qps_top
     - 3_4_stitched
     - 0 s
     - 4
     - 0.1 GB
   * - qps_top
     - 4_1_cts
     - 40 s
     - 4
     - 1.0 GB
   * - qps_top
     - 4_2_cts_repair
     - 30 s
     - 4
     - 1.0 GB
   * - qps_top
     - 5_1_grt
     - 2.4 min
     - 4
     - 1.8 GB
   * - qps_top
     - 5_1_grt_report
     - 23 s
     - 4
     - 1.5 GB
   * - qps_top
     - 5_2_route
     - 23.8 min
     - 12
     - 10.0 GB
   * - qps_top
     - 5_3_fill
     - 13 s
     - 4
     - 1.1 GB
   * - qps_top
     - 5_4_eco
     - 35 s
     - 4
     - 1.5 GB
   * - qps_top
     - 6_final
     - 11 s
     - 4
     - 0.6 GB
   * - qps_top
     - 6_gds
     - 18 s
     - each tool its own
     - 1.2 GB
   * - qps_top
     - 6_final_report
     - 51 s
     - 4
     - 2.3 GB
   * - qps_top
     - all stages
     - 32.6 min
     - 
     - 
   * - signoff
     - atpg-tool
     - 21 s
     - 4
     - 0.4 GB
   * - signoff
     - signoff-qps_slice
     - 10.1 min
     - 8
     - 6.9 GB
   * - signoff
     - atpg-slice
     - 13.6 min
     - 4
     - 0.7 GB
   * - signoff
     - xprop
     - 1.2 min
     - 1
     - 2.7 GB
   * - signoff
     - targets
     - 1.8 min
     - 1
     - 2.3 GB
   * - signoff
     - lead-cycle-slack
     - 27 s
     - 1
     - 0.9 GB
   * - signoff
     - atpg-top
     - 5 s
     - 4
     - 0.1 GB
   * - signoff
     - pictures
     - 11 s
     - 1
     - 0.7 GB
   * - signoff
     - views
     - 4.4 min
     - 2
     - 1.3 GB
   * - signoff
     - scan-shift
     - 9.2 min
     - 1
     - 5.2 GB
   * - signoff
     - views-check
     - 3.3 min
     - 1
     - 2.1 GB
   * - signoff
     - flat-timing
     - 9.4 min
     - 2
     - 5.0 GB
   * - signoff
     - views-check-cases
     - 1.9 min
     - 1
     - 2.1 GB
   * - signoff
     - checks-cases
     - 6.3 min
     - 2
     - 4.9 GB
   * - signoff
     - signoff-qps_top
     - 20.7 min
     - 10
     - 10.6 GB
   * - signoff
     - model-check
     - 1.5 min
     - 2
     - 1.1 GB
   * - signoff
     - ir-maps
     - 12 s
     - 1
     - 0.6 GB
   * - signoff
     - peak-report
     - 0 s
     - 1
     - 0.0 GB
   * - signoff
     - whole make signoff
     - 141.3 min
     - 
     - 

Sign-off of each level
----------------------

Both runs end in SIGNOFF PASS under ``--release``, and their record check
compares every figure with ``runs/signoff.csv``, the figures of release 1.0
(``signoff_01_clean``)::

   qps_slice (signoff run -j 8 --release, 10.1 min)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=29493 die_area_um2=14814 core_area_um2=13781 cell_area_um2=6282
     wire_length_um=2.6232e+05 power_mw=48.964 period_ns=1 setup_slack_ns=0.004367
     hold_slack_ns=0.001083 timed_endpoints=38894 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   qps_top (signoff run -j 10 --release, 20.7 min)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=5911 die_area_um2=1.1528e+05 core_area_um2=1.1385e+05
     cell_area_um2=1524.4 wire_length_um=1.9974e+05 power_mw=234.37 period_ns=1
     setup_slack_ns=0.039484 hold_slack_ns=0.004301 timed_endpoints=10444
     exceptions=6 excepted_endpoints=4 max_delays_ns=1
   SIGNOFF PASS qps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - slice, 1.0
     - slice, 1.0.1
     - top, 1.0
     - top, 1.0.1
   * - setup slack at SS
     - +4.367 ps
     - +4.367 ps
     - +39.484 ps
     - +39.484 ps
   * - hold slack at FF
     - +1.083 ps
     - +1.083 ps
     - +4.301 ps
     - +4.301 ps
   * - power
     - 48.964 mW
     - 48.964 mW
     - 234.37 mW
     - 234.37 mW
   * - cell area
     - 6,282 um2
     - 6,282 um2
     - 1,524.4 um2
     - 1,524.4 um2
   * - wire length
     - 262,320 um
     - 262,320 um
     - 199,740 um
     - 199,740 um
   * - cells at synthesis
     - 29,493
     - 29,493
     - 5,911
     - 5,911
   * - checks passed
     - 29 (``--release``)
     - 29
     - 30 (``--release``)
     - 30

No figure differs. The flow reports agree too: the top's
``6_final.rpt`` gives setup 39.5 ps at SS, hold 4.3 ps at FF, 11,067 cells
of 1,524.4 um2, the lines of ``signoff_02``, and the slice's gives setup
4.4 ps, 34,215 cells of 6,282.0 um2. The slice's detailed routing left the
violations of ``signoff_03`` after each of its seven iterations (16,014,
2,584, 2,023, 53, 11, 11, 0). The databases themselves were not compared
with those of build A, whose folders were lost with the former machine;
the layout pictures (below) are the only comparison of the layouts.

The own checks
--------------

Every step of ``scripts/signoff_build`` printed ``done``; the last lines of
their logs under ``build/signoff/logs/``:

* ``xprop``: 11 passed, 0 failed.
* ``scan-shift``: 26 passed, 0 failed; the chains hold all 38,860
  flip-flops.
* ``targets``: 17 passed, 0 failed; SLVT 19.1% of 147,927 cells.
* ``lead-cycle-slack``: 4 passed, 0 failed (free test +597.9 ps, stream
  decode +731.2 ps, stall lookup +397.3 ps).
* ``flat-timing``: 18 passed, 0 failed; across both levels setup +7.1 ps
  at SS and hold +5.6 ps at FF in the functional mode, as in release 1.0.
* ``views-check``: every view read without an error or warning.
* ``views-check-cases``: the bad views fail it (6 problems), as they must.
* ``checks-cases``: every bad case fails its check (among them the tight
  clock at flat timing, WNS -862.9 ps, and an all-SLVT slice at targets).
* ``model-check``: 1,223 port slacks within 2.0 ps at SS and FF; the 8
  clock tree paths of the views within 10 ps of the flat latency (SS max
  rise 458.9 ps against 467.1 ps measured, the largest difference, -8.2
  ps); its small case fails at -64.9 ps, as it must.
* ``atpg-slice``: 4 patterns through the slice's chains, 151,053 scan-out
  bits and 1,188 output bits as expected; the flipped-bit case fails at
  cycle 1,309, chain 5, as it must.
* ``atpg-top``: test coverage 96.03%, fault coverage 83.36%, the figures of
  ``doc/test.rst``.
* ``views``, ``pictures``, ``ir-maps`` and ``peak-report`` wrote their
  products. The two layout pictures, drawn from the final DEF of each level
  (cells, macros and pins, not wires), came out byte for byte as committed in
  ``runs/pictures``. ``peak-report`` rewrote ``doc/peak_figures.rst`` with
  every figure as before; only its first line, which names the build, changed.

``make atpg-top-sim`` is not part of ``make signoff`` and was not run in
this build.

Still open
----------

* The slice's hold margin at FF is +1.1 ps in its own run, +5.6 ps in this
  build's flat timing run (func and shift at FF).
* A Liberty arc has one table, so the slow views keep the late
  clock-to-output and the fast views the early one.
* The register file has a typical-only Liberty view and is counted at its
  Liberty power (5.5 mW), so the power figures that rest on it are
  estimates.
