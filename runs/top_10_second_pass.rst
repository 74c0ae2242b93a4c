Top run 10: the top on the signed-off slice, new grid and queue row
===================================================================

The whole top flow ran again from synthesis (``make top-gds``, 4 threads) on
the views of slice run 07, which signs off, with the grid changes chosen in
``ir_01_grid_study.rst``: M7 straps at 5.4 um, the bump array centred on the
die, and the five queue register files spread across T1 on its middle bump
row instead of along its top edge.

Floorplan
---------

The top's floorplan follows from the slice's abstract, so the refitted slice
(122.742 x 120.690 um) gave a larger die::

   die 415.830 x 277.220 um, notch 166.332 x 124.749 um from (249.498, 152.471)
   channels 11.901 um across, 11.947 um up

The queue register files stand at y = 196.8 to 230.4 um, centred on the bump
row at 213.6 um, from x = 146.6 to 243.5 um with 13.8 um between them. The
centred array gives 39 bumps, 19 of ``VDD`` and 20 of ``VSS``, against 34 on
run 09's die.

Hold repair
-----------

Hold repair after the clock tree stopped when it reached the resizer's
default buffer limit::

   [INFO RSZ-0046] Found 1781 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Run 09 had needed 3,273 buffers for 1,964 endpoints, just under the limit.
``cts_repair.tcl`` now allows 40% of the instances, and the stage inserted
3,423 hold buffers. Global routing ended with no overflow (M3 at 10.7%, M7
at 1.1%).
Detailed routing took 34 minutes and ended with 0 violations after five
iterations.

Flow report
-----------

``build/qps_top/6_final.rpt`` (extracted parasitics, the slices by their
run-07 views):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - setup, SS
     - +82.8 ps
     - +68.7 ps
   * - hold, FF
     - +2.5 ps
     - +6.4 ps
   * - port registers about the mean, SS
     - -41.3 to +23.4 ps
     - -22.4 to +26.6 ps
   * - slices' flip-flops about the mean, SS
     - -16.5 to +0.8 ps
     - -18.4 to -9.1 ps
   * - queue register files about the mean, SS
     - not reported
     - -27.8 to +29.1 ps
   * - cells, cell area
     - 11,858, 1,577.5 um2
     - 11,884, 1,580.9 um2

Sign-off
--------

``signoff run signoff/qps_top.toml --out build/signoff/qps_top -j 8
--record``, after the slice's passing run on the same GDS and RTL, with the
top fed at the 39 bumps of the centred array::

   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (second run)
     - Run 10
   * - setup slack, worst mode and corner
     - +83.2 ps
     - +75.7 ps
   * - hold slack
     - +4.3 ps
     - +6.4 ps
   * - port skew
     - 22.0 ps
     - 29.4 ps
   * - clock pin slew at TT
     - 17.5 ps
     - 19.0 ps
   * - IR drop ``VDD`` / ``VSS`` at peak (limit 1.8%)
     - 2.93% / 2.52%, slices drawing nothing
     - 1.34% / 1.61%, each slice drawing 49.0 mW
   * - power on the peak workload
     - 38.8 mW, the top alone
     - 234.6 mW, the slices included
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - levels
     - fail, no slice run on the GDS
     - pass, the slice's run says PASS
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst ``VDD`` drop lies at ``data_bank[1]`` (9.36 mV), the worst
``VSS`` drop at a clock buffer beside the metadata register file at the
notch's edge (11.3 mV). drc ran 258 rules on the die's windows in 28
minutes, with 303,896 markers in the rules that stock blocks break too. The
figures of this run are the top's rows of ``runs/signoff.csv``.

Own checks
----------

On the sign-off outputs of slice run 07 and this run (``make xprop
scan-shift targets flat-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``scripts/xprop_check``)
     - 11 of 11 pass, RTL and both final netlists
   * - scan shift (``scripts/scan_shift``)
     - 26 of 26 pass: 8 slice chains of 1,162 to 1,163 flip-flops, 16 top
       chains of 2,364 to 2,494, all 38,860 flip-flops
   * - targets (``scripts/targets.tcl``)
     - 17 of 17 pass: slice utilization 56.1%, SLVT 19.0% of all cells,
       channels at most 11.98 um, slice clock pins 9.4 ps apart at SS,
       port registers across both levels within 40.9 ps of their mean
   * - flat timing (``scripts/flat_timing.tcl``)
     - 11 of 12 pass. Functional mode: setup +7.1 ps at SS, hold -2.7 ps
       at FF at one endpoint, the scan input of
       ``u_egress/m_axis_tdata[191]``. Shift mode: hold +1.4 ps at FF.

The flat hold miss is listed in ``signoff/pending``. The top's own sign-off
times the slices by their Liberty views and meets hold at that endpoint; the
path across the two levels was not analysed further in this run.
