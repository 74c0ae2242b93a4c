Sign-off 06: the development build of 1.1 with the flow-control RTL
===================================================================

Both levels were built from commit ``4047392`` with ``make signoff-record``,
which runs ``scripts/signoff_build`` with each level's sign-off run writing
its figures into ``runs/signoff.csv``. The RTL is that of the mended flow
control (``doc/interface.rst``, Stall store and Dispatcher), and the slice's
ECO stage carries the capture-leaf step for hold. The build ran on
2026-12-23 from 10:35 UTC on a machine of 15 cores (AMD EPYC, 32 MiB L3) and
47 GiB, with CI of the same commit beside it at ``nice`` 19 for its first
7.5 minutes. Its stages took 2.3 times less than in
``signoff_05_release_slice`` (slice routing 3,403 s against 7,765 s at 14
threads).

The slice
---------

Every stage of the slice repeated an earlier build of this RTL from a fresh
clone of ``b2d79b6`` on a slower machine: the detailed router left the same violations after
each iteration (16,484, 2,742, 2,057, 88, 7, 7, 0), and the ECO stage found
the same misses::

   eco: before, ss setup -15.5 ps, ff hold -4.9 ps, 6 slew, capacitance or fanout
   eco: setup round 1, 43 paths within the margin, 105 cells swapped
   eco: hold, 3 cells slowed
   eco: clkbuf_leaf_190_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, SS setup, SS hold, FF hold 1.6/11.3/-0.7 to 1.6/11.3/1.0 ps
   eco: hold at the capture clock, 1 leaf buffers, 1 swapped
   eco: after, nothing left

The last hold miss was the input ``up_meta[7]`` into ``input_meta[7]``,
whose only data cell is its port buffer (``input306``), already slowed to
RVT by the step before. In the build of ``b2d79b6``, which had no
capture-leaf step, the slice's sign-off run failed its ``slack`` check on
that path at FF by -0.4 ps. The capture leaf ``clkbuf_leaf_190_clk_regs`` now takes SLVT, which
clocks its flip-flops earlier, and no other worst slack moves.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Stage
     - Result
     - Time
   * - ``1_synth``
     - 29,996 cells
     - 58.7 s
   * - ``4_2_cts_repair``
     - 2,687 hold buffers
     - 211.8 s at 8 threads
   * - ``5_1_grt``
     - no overflow, 132 more hold buffers, 328,442 um of global wire
     - 443.3 s at 8 threads
   * - ``5_2_route``
     - 0 violations after seven iterations
     - 3,403.4 s at 14 threads
   * - ``5_4_eco``
     - see above
     - 47.0 s
   * - ``6_final_report``
     - setup +1.6 ps at SS, hold +1.0 ps at FF and +11.3 ps at SS, 35,247
       cells of 6,400.2 um2, 56.4%
     - 65.9 s

The sign-off run took 576 s at 8 threads and ended in SIGNOFF PASS with 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable).

The top
-------

The top's die follows the slice's, so it grows from 415.830 x 277.220 um to
416.640 x 277.760 um (bounding box 115,727 um2, limit 118,700 um2). At
global routing it read setup +9.1 ps at SS and hold +20.0 ps at FF. The
detailed router left 3,907, 497, 316 and 0 violations in 1,368 s at 12
threads.

The first ECO stage found two slew misses. ``repair_design`` added 5
buffers and the hold repair within its 20 ps margin 89, and 188 nets were
rerouted. The router then stopped after 1,202 s::

   [ERROR DRT-1231] Pin u_egress/stage_meta\[13\]$_DFF_P_/SI does not have access point

The stage was run again to its legalization with a probe: the only new cell
touching that flip-flop was ``hold4859``, legalized into the row below it,
under its right half. The stage now gives every new and resized cell two
free sites on each side while it legalizes them. The second run placed
``hold4859`` in the flip-flop's own row, 0.378 um to its right, moved no
cell more than 19.9 um and routed the 188 nets to 0 violations in 1,259 s.
The padding keeps new cells off the sides of routed cells only. A new cell
above or below a flip-flop can still stop the router, as here, and the probe
did not show why that cell blocked the pin while the older hold buffers
beside it did not.

The final report gives setup +29.4 ps at SS, hold +19.5 ps at FF and the
registers' mean clock arrival at SS 467.0 ps, with port registers -32.9 to
+36.1 ps about it. The top's sign-off run ended in SIGNOFF PASS with 29
checks passed (frozen, antenna, rebuilt, faults and record not applicable).

Supply points
-------------

The IR check of both runs above fed each net at the points that
``scripts/slice_power_sources.tcl`` and ``scripts/top_power_sources.tcl``
had printed for the dies of release 1.0.1. The dies are larger now, so the
top's 147 ``VDD`` points were no longer those of its bumps (159 on this
die), and the slice's points were off the crossings of this die. Both lists
were printed again from this build's final databases and
both levels were signed off again with ``--record``.

Both runs again ended in SIGNOFF PASS with the same checks and the same
recorded figures, in 399 s for the slice and 938 s for the top at 14
threads. Only the drops moved:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Rail at peak
     - Points of the 1.0.1 dies
     - Points of this build
   * - slice ``VDD``
     - 2.90 mV, 0.41%
     - 2.80 mV, 0.40%
   * - slice ``VSS``
     - 2.62 mV, 0.37%
     - 2.63 mV, 0.38%
   * - top ``VDD``
     - 9.51 mV, 1.36%
     - 9.24 mV, 1.32%
   * - top ``VSS``
     - 10.19 mV, 1.46%
     - 10.12 mV, 1.45%

Summed over both levels at 1.25 times the peak, ``VDD`` reaches 2.15% and
``VSS`` 2.28% of the 3% limit (``doc/peak_figures.rst``). ``make ir-maps``
and ``make peak-report`` were run again on these runs. Nothing checks that
the committed points match the dies, so a floorplan change needs both
scripts run again by hand.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure (``runs/signoff.csv``)
     - Slice, 1.1 with spares
     - Slice, this build
     - Top, 1.1 with spares
     - Top, this build
   * - setup slack, func, SS
     - +0.021 ps
     - +1.618 ps
     - +33.2 ps
     - +29.4 ps
   * - hold slack, func, FF
     - +3.928 ps
     - +1.183 ps
     - +18.0 ps
     - +19.5 ps
   * - synthesized cells
     - 29,493
     - 29,996
     - 5,911
     - 5,876
   * - cell area
     - 6,353.7 um2
     - 6,400.2 um2
     - 1,557.9 um2
     - 1,539.9 um2
   * - die area
     - 14,813.7 um2
     - 14,879.5 um2
     - 115,276 um2
     - 115,727 um2
   * - power, peak workload
     - 49.07 mW
     - 51.52 mW
     - 234.9 mW
     - 245.0 mW
   * - bench cycles
     - 5,304
     - 4,879
     - 5,304
     - 4,879
   * - timed endpoints
     - 38,894
     - 38,926
     - 10,444
     - 10,316

The bench's workload takes 425 fewer cycles because no stream waits for
free turns. The slice's power rises by 2.4 mW, which was not broken down by
cause. The column "1.1 with spares" is ``spares_01_development``.

Own checks
----------

Every step of ``scripts/signoff_build`` passed: ``xprop`` 11 of 11,
``targets`` 17 of 17, ``spares-check`` 46 of 46, ``lead-cycle-slack`` 4 of
4, ``scan-shift`` 30 of 30, ``flat-timing`` 18 of 18 (func setup +2.5 ps
at SS, hold +5.5 ps at FF), ``views``, ``views-check`` and its bad cases,
``checks-cases``, ``model-check``, ``scan-enable-delay`` 50 of 50 with its
tied-low case failing, ``stall-periodic-bench``, ``atpg-slice`` (test
coverage 98.12%, 6,501 patterns, four matched through the chains and the
flipped bit caught) and ``atpg-top`` (test coverage 95.97%, 555 patterns),
``pictures``, ``ir-maps`` and ``peak-report``.

``scan_en`` reaches the 38,860 flip-flop SE pins of the flat top 104.8 to
2,786.9 ps after its pin at SS and 68.4 to 1,961.1 ps at FF, and the 704
clock gates 291.6 to 2,392.6 ps and 183.7 to 1,701.3 ps, through 695
buffers (``build/checks/scan_enable/scan_enable_delay.tsv``). The slice
alone gives 47.3 to 1,641.5 ps at SS.

What was not done
-----------------

The build did not run as one ``make signoff-record``. After the first top
ECO stage stopped, ``make top-gds`` was run again with the fixed stage, and
the rest of ``scripts/signoff_build`` after the top's GDS was run by hand in
the same order, so ``build/signoff/build_time.txt`` holds no whole time.
``stall-periodic-bench`` ran while the top was being routed. No ``make
signoff`` from a fresh clone has been run on this RTL, so there is no
release build of it.
