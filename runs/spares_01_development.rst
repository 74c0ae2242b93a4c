Spares 01: both levels with spare cells, the development build
===============================================================

Both levels were built once with their spare cells, stage by stage, on a
machine of 15 cores, and signed off with ``--record``. The flow is that of
release 1.0.1 with the spare stage after global placement (the slice's
``3_2_spares``, the top's ``3_1_spares``) and the changes below. Work on the
checks ran beside the flow, so the stage times are not those of a quiet
machine.

Insertion
---------

The slice takes 48 clusters from an 8 x 7 grid of 56 points. Ten points lie
over the register files. Two of them give clusters beside the first register
file, 5.2 um from their points, and eight add none::

   spares: cluster c46 for point 3,1 (53.97, 27.10) at (48.84, 27.14), moved 5.17 um
   spares: point 4,1 at (68.8, 27.1) falls within 7.4 um of a cluster, none added
   spares: 48 clusters, grid pitch 14.80 x 16.62 um

At the top the first set of 17 points followed the regions of the first
floorplan (a T2 strip over slice 3). ``make spares-check`` on the top's
spare stage showed that global placement puts the egress beside slice 3's
right edge, not over it: 1,042 of 6,887 top logic cells lay more than 40 um
from a cluster, up to 111.6 um (``output967``). The points were set where
the logic is (three in the channel right of slice 3, one under the notch,
one at the channel crossing beside the reset synchronizer, and T1 widened
to start at slice 0's right edge), which gives 19 clusters.

The top's spare flip-flops first went on the clock net with the slice's
rule. The tree builder reached those in the channels by long buffered wires
(``wire1830``, ``max_length1831``), and the top's global-route report read::

   clock pin slew tt: worst 570.9 ps at spare_c12_sdff_0/CLK
   clock ss: mean arrival 706.8 ps over 1683 registers, port registers -61.3 to +221.6 ps

against a mean of 460.9 ps in release 1.0.1. After routing the top's ECO
stage found setup at -58.4 ps and rerouted 1,110 nets, so the run was
stopped. Hung on their nearest leaves after the tree, spares up to 191.6 um
from a leaf still gave a 551.6 ps clock edge and port registers at -40.8 ps.
The top now keeps its spare flip-flops off the net while the tree is built,
puts the 12 that lie within 30 um of a leaf buffer on that leaf, and ties
the clock of the other 7 low. Sign-off was first tried on a copy of the
slice with two spare clocks tied low, and its ``constrained``, ``clocks``,
``structure``, ``equiv`` and ``slack`` checks passed on it.

The slice
---------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Stage
     - Result
     - Time
   * - ``3_3_place``
     - cells 30,204 (9,347 scan flip-flops, 48 of them spares), 52.2%,
       setup -5.6 ps and hold -5.2 ps with ideal clocks
     - 105.2 s
   * - ``4_2_cts_repair``
     - 1,593 hold buffers
     - 333.8 s
   * - ``5_1_grt``
     - no overflow, setup +5.1 ps, hold +1.2 ps at FF, 34,820 cells of
       6,353.7 um2, 56.3%
     - 460.3 s
   * - ``5_2_route``
     - violations after each iteration 15,964, 2,505, 2,002, 91, 10, 10, 0
     - 3,973.8 s at 14 threads
   * - ``5_4_eco``
     - before: setup -11.1 ps, hold -6.0 ps at FF, 39 slew; four setup
       rounds swapped 40 cells to SLVT, four cells slowed for hold
     - 65.4 s

The flow's report of the final slice gives setup 0.0 ps and hold -2.3 ps
at FF, on the input ``up_data[52]`` into ``input_data[52]``. Sign-off, which
counts port budgets from the registers' mean clock arrival, finds the same
inputs holding, as in ``slice_07_refit``.

``signoff run signoff/qps_slice.toml --out build/signoff/qps_slice -j 8
--record`` ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable), and wrote the figures
to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0.1
     - With spares
     - Cause
   * - setup slack, func, SS
     - +4.367 ps
     - +0.021 ps
     - placement moved by the spares, then the SLVT swaps
   * - hold slack, func, FF
     - +1.083 ps
     - +3.928 ps
     - the worst path is now a register file input
   * - cell area
     - 6,282.0 um2
     - 6,353.7 um2
     - 624 spare cells of 72.1 um2
   * - power, peak workload
     - 48.964 mW
     - 49.075 mW
     - the spares' leakage and the spare flip-flops' clock pins, not measured apart
   * - wire length
     - 262,319 um
     - 263,087 um
     -
   * - timed endpoints
     - 38,894
     - 38,894
     - spare inputs are constants

The setup margin of +0.021 ps is the thinnest that the slice has had; it
passes, and the worst path (``aggregator/stream_out[7]`` into
``stall_buffer/head[32]``) is the one that the ECO stage's SLVT swaps
stopped on.

The spare check reads, for the slice::

   qps_slice  reach from row sites  <= 20.0 um  15.79 um at (31.8, 18.8)  ok
   23 passed, 0 failed

and every tie net carries at most 27 fF (extracted, SS) against the tie
cell's 46 fF limit.

The top
-------

With the final slice views, the top's flow ran from synthesis. Its ECO
stage, which in release 1.0.1 found nothing to repair, found one slew miss;
``repair_design`` added 4 buffers and the hold repair within its 20 ps
margin 185, and 376 nets were routed again::

   eco: before, 1 slew
   eco: 376 nets rerouted

The stage took 1,329.9 s, against 1,466.8 s for the detailed routing. The
final report gives setup +33.2 ps at SS, hold +18.7 ps at FF, 11,379 cells of
1,557.9 um2, and the registers' mean clock arrival at SS 469.7 ps (460.9 ps
in 1.0.1) with port registers -21.0 to +35.5 ps about it.

``signoff run signoff/qps_top.toml --out build/signoff/qps_top -j 10
--record`` ended in SIGNOFF PASS with 29 checks passed (frozen, antenna,
rebuilt, faults and record not applicable):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0.1
     - With spares
     - Cause
   * - setup slack, func, SS
     - +39.484 ps
     - +33.223 ps
     - new tree and placement around the clusters
   * - hold slack, func, FF
     - +4.301 ps
     - +17.955 ps
     - the ECO stage's hold repair to its 20 ps margin
   * - cell area
     - 1,524.4 um2
     - 1,557.9 um2
     - 247 spare cells of 28.5 um2, and 189 buffers of the ECO stage
   * - power, peak workload
     - 234.37 mW
     - 234.94 mW
     - the slices' 0.11 mW each, the spares and the added buffers
   * - wire length
     - 199,744 um
     - 201,431 um
     -

The own checks
--------------

Each ran on this build (``build/signoff/logs/``) and passed, and every bad
case under ``tests/cases/`` failed its check:

* ``xprop`` 11 of 11, ``scan-shift`` 30 of 30 (the chains hold all 38,860
  functional flip-flops, the 48 + 19 spare flip-flops counted apart and on no
  chain), ``targets`` 17 of 17 (slice utilization 56.6%, SLVT 18.6% of
  150,659 cells), ``spares-check`` (both levels, slice reach 15.79 um, top
  40.99 um), ``lead-cycle-slack`` 4 of 4, ``flat-timing`` 18 of 18 (setup
  0.0 ps, hold +3.9 ps across both levels), ``views-check``, ``model-check``
  (1,223 port slacks within 2.0 ps at SS and FF).
* ATPG, slice: test coverage 98.56% (98.57% in 1.0.1), fault coverage
  96.00% with the spares' 3,852 faults and 97.43% without them, 6,404
  patterns; four patterns matched through the chains and the flipped-bit case
  failed. Top with its slices as black boxes: test coverage 95.87% (96.03%),
  fault coverage 81.51% with its 1,520 spare faults and 83.41% without them
  (83.36%), 561 patterns.
* ``checks-cases`` first failed in its own bad-case script: the SLVT case
  swapped every cell and stopped on a held spare (ODB-0368). It now leaves
  held cells alone (98.2% SLVT) and the block passed.

The flat hold margin fell from +5.6 to +3.9 ps and the flat setup margin from
+7.1 ps to 0.0 ps, which is the slice's own +0.021 ps. Release 1.1 still
needs its release build from a fresh clone with both levels under
``--release``.
