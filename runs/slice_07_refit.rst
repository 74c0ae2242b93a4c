Slice run 07: outline refitted, denser M5, hold repair after routing
===================================================================

Run 06 left the slice at 60.7% utilization against 54%, and its IR drop at
1.19% (``VDD``) and 3.30% (``VSS``) against 0.6%. The whole slice flow ran
again from synthesis (``make slice-gds slice-views``, 8 threads) with three
changes, chosen in ``ir_01_grid_study.rst``:

- the core is sized at 50% of the scan netlist's area (``floorplan.tcl``),
  since repair, the clock tree and hold buffers added 4 points by placement
  and 7 more by routing in run 06;
- the core's M5 straps stand at 2.7 um instead of 5.4 um (``grid.tcl``), so
  that each channel between two register files holds a strap pair;
- the top's M7 straps, and so the slice's feed points, stand at 5.4 um
  instead of 21.6 um (``scripts/slice_power_sources.tcl``).

The RTL differs from run 06 only in simulation code (the assertions' start
at the first reset), and synthesis gave the same 20,199 instances.

Floorplan and routing
---------------------

::

   floorplan: cells 5458.2 um2, macros 1404.5 um2, core 118.422 x 116.370 um, utilization 49.8%

Global routing ended with no overflow (M3 at 41.0%, M5 at 12.0%) and setup
+5.1 ps, hold +10.0 ps after its repair. Detailed routing took 66 minutes
and ended with 0 violations and 0 antenna violations.

ECO
---

The extracted slack after filling was worse than at global routing::

   eco: before, ss setup -31.5 ps, ff hold -10.0 ps, 2 slew, capacitance or fanout

The setup path runs from ``filter/compare_stream[4]`` through a chain of
eight ``BUFx16f`` buffers of 55 to 90 ps each that repair had strung along
its net of about 250 loads. Three rounds of SLVT swaps on the paths within
the 5 ps margin (64 cells, the chain's buffers among them) cleared it and the
two slew misses without moving a cell::

   eco: setup round 1, 33 paths within the margin, 47 cells swapped
   eco: setup round 2, 1 paths within the margin, 7 cells swapped
   eco: setup round 3, 1 paths within the margin, 10 cells swapped
   eco: after, ff hold -10.0 ps

The two hold misses are slice inputs, ``up_data[59]`` and ``up_data[60]``
into ``input_data`` (-10.0 and -5.1 ps at FF, against the input budget's
0 ps minimum), which a flavor swap cannot slow by 10 ps. An ECO that put an
LVT buffer ahead of each endpoint and routed only the touched nets again was
tried. Twice the router stopped on a pin that the ECO had not touched, as in
run 05::

   [ERROR DRT-1231] Pin filter/stream\[6\].field\[6\].high\[7\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin filter/stream\[2\].field\[2\].low\[15\]$_DFF_P_/D does not have access point

Taking up that pin's net and routing again left about 1,800 violations after
two iterations, with no sign of converging, so the attempt was stopped. The
stage instead gives each cell on a failing hold path its next slower flavor
(SLVT to LVT, LVT to RVT) where the cell's own setup slack exceeds 100 ps. A
first try swapped RVT buffers to LVT in the belief that LVT is the slower
flavor. In ASAP7 it is the faster one, and the miss grew from -10.0 to
-12.0 ps. With the order corrected, the two input buffers ``input231`` and
``input233`` became RVT::

   eco: input231 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   eco: input233 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   eco: after, ff hold -6.6 ps

The flow's report still shows -6.6 ps at FF. Sign-off, which counts port
budgets from the mean clock arrival at the registers, finds the same path
holding by +1.1 ps. The difference between the two timers on this path was
not analysed.

Sign-off
--------

``signoff run signoff/qps_slice.toml --out build/signoff/qps_slice -j 8
--record``, with the slice fed at the crossings of the 5.4 um M7 pitch (462
``VDD`` and 484 ``VSS`` points)::

   SIGNOFF PASS qps_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A run just before the hold swaps failed only ``slack``, at one endpoint::

   hold/func/FF fail -0.002398 ns (at least 0), up_data[59] to input_data[59]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup slack
     - +1.6 ps
     - +4.4 ps
   * - hold slack
     - +3.5 ps
     - +1.1 ps
   * - IR drop ``VDD`` / ``VSS`` at peak (limit 0.6%)
     - 1.19% / 3.30%
     - 0.41% / 0.38%
   * - utilization
     - 60.7%
     - 56.1%
   * - clock pin slew at TT
     - 21.6 ps
     - 27.2 ps
   * - port registers against the mean, SS
     - 10.8 ps
     - 20.3 ps
   * - cell area, placed cells
     - 6,272.6 um2
     - 6,282.0 um2, 34,215
   * - power on the peak workload
     - 48.8 mW
     - 49.0 mW, of which the register files 27.6 mW
   * - die
     - 118.152 x 116.100 um
     - 122.742 x 120.690 um
   * - router violations, DRC
     - 0, pass
     - 0, pass (21,251 markers in the rules that stock blocks break too)

The worst ``VDD`` drop now lies at ``meta_store`` (2.84 mV), the worst
``VSS`` drop at ``data_store[1]`` (2.69 mV). The figures of this run are the
slice's rows of ``runs/signoff.csv``.

Not done here: the hold margin of 1.1 ps at FF is thin, and flat timing of
the top with this slice is reported in the top's record.
