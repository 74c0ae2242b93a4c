Top 12: hold repair after the clock tree
========================================

The top level ``qps_top`` places the four ``qps_slice`` partitions as macros and
builds two clock trees from the ``clk`` port. The macro tree (``clk``) feeds the
slices' ``clk`` pins early by their insertion delay. The register tree
(``clk_regs``) starts with eight delay buffers (``delaybuf_0_clk`` to
``delaybuf_7_clk``) and feeds the top's 1,664 flip-flops and, through their own
buffers (``clkbuf_regfile_*``), the five queue register files. The clock tree
repair stage (``flow/top/cts_repair.tcl``) of run 10 inserted 3,423 hold
buffers for 1,781 endpoints and finished only with ``-max_buffer_percent 40``.

All figures below come from run 10's databases in ``build/qps_top``, timed with
the flow's libraries, the functional SDC, ``scan_en`` free and placement
estimates, as the repair stage reads them (``scripts/hold_classes.tcl``). The
classification was repeated with the fast slice view rewritten at the early
arrivals by the current ``flow/slice/views.tcl`` (the corrected view).

Cause
-----

The hold buffers are not a slice matter. Paths that start or end at a slice
take 50 of the 3,423 buffers (36 on functional paths and 14 on scan hops from
slice 3), and the chain between slices takes none. Its worst hold slack is
+84.0 ps at FF. The buffers go to three groups of the top's own
paths:

* Input ports (1,087 buffers). The ingress budget is ``-min 0`` from a
  reference register, and the reference path and the capture path get the full
  5% derate on the whole register tree with no reconvergence credit, which is
  30.3 ps at FF and about 49 ps at SS. The reference register was also chosen
  before the wires were estimated, so it sits 8.8 ps (FF) and 9.1 ps (SS) ahead
  of the mean.
* Register file inputs (998 buffers). The register file view has a flat 50 ps
  hold time, and the clock of ``data_bank[3]`` arrives 35 ps after the register
  mean at FF (``u_meta_ram`` 12 ps). The skew trim in ``flow/top/cts.tcl`` skips
  every block, so these clocks are never trimmed.
* Scan segments (1,223 buffers). The register tree's leaves span 29.4 ps at SS
  and 37.1 ps at FF, which the trim allows (twice ``trim_limit``). The
  short ``QN`` to ``SI`` hops that cross leaves fail, and 458 hops within one leaf
  fail only the 20 ps repair margin (worst +15.3 ps).

The slice model is not the cause. Its clock-to-output arcs and input hold
constraints carry the slice's insertion, CRPR is on, and no slice clock pin is
out of balance by more than the trim. The corrected view makes the slice 3 to
egress paths 8.5 ps worse and adds 15 endpoints below the margin. The
``slice 3 and egress`` failure (-10.1 ps) is the expected OCV. Because the two
trees part at the ``clk`` port, no reconvergence credit applies, and the
derate on the slice branch, the slice arc and the register branch totals
33.9 ps. Without the derate that path would pass with +23.8 ps.

Most of the buffers follow from the constraints and the 20 ps margin, and two
faults of the flow add to them: the reference register is chosen before the
wire estimate, and the register file clocks are never trimmed.

Hold classes before repair
--------------------------

``4_1_cts.odb``, repair margin 20 ps. A count is the number of endpoints, slack
in ps. Buffers are those of ``4_2_cts_repair.odb`` found on the worst path of
each class's endpoints after repair, each counted once.

.. list-table::
   :header-rows: 1

   * - Class
     - FF < 0
     - FF TNS
     - FF < 20
     - FF worst
     - FF worst, corrected view
     - FF < 0 / < 20, corrected view
     - SS < 0 / < 20
     - SS worst
     - Buffers
   * - Slice to slice
     - 0
     - 0
     - 0
     - +84.0
     - n/a
     - 0 / 0
     - 0 / 0
     - +178.1
     - 0
   * - T1 and slice 0
     - 0
     - 0
     - 3
     - +10.58
     - +11.12
     - 0 / 3
     - 0 / 0
     - n/a
     - 3
   * - Slice 3 and egress
     - 5
     - -23.2
     - 20
     - -10.12
     - -18.63
     - 9 / 35
     - 0 / 1
     - +16.69
     - 33
   * - Scan segments
     - 115
     - -1,218.4
     - 1,157
     - -24.98
     - -24.98
     - 117 / 1,157
     - 26 / 103
     - -11.34
     - 1,223
   * - Register file inputs
     - 199
     - -3,858.2
     - 260
     - -60.17
     - -60.17
     - 199 / 260
     - 46 / 71
     - -28.84
     - 998
   * - Top ports
     - 212
     - -6,127.6
     - 272
     - -53.36
     - -53.36
     - 212 / 272
     - 210 / 259
     - -46.36
     - 1,087
   * - Other
     - 11
     - -98.9
     - 68
     - -11.94
     - -11.94
     - 11 / 68
     - 0 / 6
     - +12.04
     - 47
   * - All
     - 542
     - -11,326.3
     - 1,780
     - -60.17
     - -60.17
     - 548 / 1,795
     - 282 / 440
     - -46.36
     - 3,391

The chain figures are the worst path between slices, which lies outside the
margin. The 32 buffers that are not counted are on no classified endpoint's
worst path after repair. Holding ``scan_en`` at 0 gives the same table. Counted
at either corner, 1,780 endpoints lie below the margin, as against the 1,781 of
RSZ-0046 (counted after ``repair_design``), and 542 lie below zero.

Worst paths at FF
-----------------

From ``report_checks -path_delay min -format full_clock_expanded`` on
``4_1_cts.odb`` with the run 10 views. Launch is the launch clock pin's early
arrival (the lines ending at ``.../CLK`` or ``u_sliceN/clk`` in the data
arrival half). Capture is the capture pin's late arrival (the same line in the
required half). CRPR is the ``clock reconvergence pessimism`` line, and the
common point is the last buffer that both halves list. OCV is not a report
line. It is the derate's share of the non-common clock delays, taken as 0.05/0.95
of the early part plus 0.05/1.05 of the late part (and of the slice arc on slice
launched paths). Skew is capture minus launch less CRPR and OCV. Uncertainty
and hold are the ``clock uncertainty`` and ``library hold time`` lines, and data
is the data arrival less the launch clock. All values are in ps.

.. list-table::
   :header-rows: 1

   * - Class, endpoint
     - Launch
     - Capture
     - Common point
     - CRPR
     - OCV
     - Skew
     - Unc.
     - Hold
     - Data
     - Slack
   * - Slice to slice, ``u_slice3/scan_in[6]``
     - 142.43
     - 162.29
     - ``wire1829``
     - 11.80
     - 16.18
     - -8.12
     - 8.00
     - 88.05
     - 188.10
     - +83.99
   * - T1 and slice 0, ``u_slice0/up_data[59]``
     - 272.11
     - 183.35
     - ``clk`` port
     - 0.00
     - 23.05
     - -111.81
     - 8.00
     - 110.15
     - 39.97
     - +10.58
   * - Slice 3 and egress, ``u_egress/stage_meta[9]$_DFF_P_/D``
     - 143.62
     - 336.20
     - ``clk`` port
     - 0.00
     - 33.86
     - 158.72
     - 8.00
     - 5.21
     - 195.68
     - -10.12
   * - Scan segments, ``u_egress/m_axis_tuser[12]$_SDFF_PN0_/SI``
     - 273.05
     - 337.83
     - ``clkbuf_2_2_1_clk_regs``
     - 24.82
     - 10.69
     - 29.27
     - 8.00
     - 5.72
     - 28.70
     - -24.98
   * - Register file inputs, ``data_bank[3].u_ram/regfile/wdata_in[44]``
     - 274.10
     - 353.25
     - ``clkbuf_2_3_1_clk_regs``
     - 24.79
     - 11.49
     - 42.87
     - 8.00
     - 50.00
     - 52.19
     - -60.17
   * - Top ports, ``u_ingress/port_data[149]$_DFF_P_/D``
     - 268.18
     - 339.27
     - ``clkbuf_0_clk_regs``, not credited
     - 0.00
     - 30.27
     - 40.82
     - 8.00
     - 5.69
     - 31.41
     - -53.36
   * - Other, ``u_egress/m_axis_tuser[20]$_SDFF_PN0_/D``
     - 273.46
     - 337.80
     - ``clkbuf_2_2_1_clk_regs``
     - 24.82
     - 10.71
     - 28.81
     - 8.00
     - 5.65
     - 41.23
     - -11.94

On slice paths the slice's insertion (117.1 to 166.3 ps at FF in the view's
``min_clock_tree_path`` and ``max_clock_tree_path``) lies inside the arc or the
hold constraint. For slice 3 to egress the data column is the arc
``u_slice3/dn_meta[9]`` (195.56) and the 0.12 ps wire. With the corrected view
the arc is 187.93 and the pin 142.73, so the slack becomes -18.63. The lines
of the slice 3 path are::

     1.64  143.62 ^ u_slice3/clk (qps_slice)
   195.56  339.18 v u_slice3/dn_meta[9] (qps_slice)
    83.01  336.08 ^ clkbuf_leaf_190_clk_regs/Y (BUFx8_ASAP7_75t_L)
     8.00  344.20   clock uncertainty
     0.00  344.20   clock reconvergence pessimism
     5.21  349.41   library hold time
           -10.12   slack (VIOLATED)

The port path launches from the reference register's early clock::

    14.95  267.88 ^ clkbuf_leaf_46_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.31  268.18 ^ u_dispatcher/up_data[165]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.00  268.18 v input external delay
    85.91  338.88 ^ clkbuf_leaf_112_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.00  347.26   clock reconvergence pessimism
           -53.36   slack (VIOLATED)

Clock balance
-------------

The mean arrival in the table is that of the top's 1,664 flip-flops, each taken
midway between its early and late arrival. A slice's flip-flops are placed at
its pin plus the mean of the view's two clock tree paths. Values are in ps.

.. list-table::
   :header-rows: 1

   * - Database, corner
     - Register mean
     - Slices 0 to 3 from mean
     - Egress mean after slice 3
     - Leaf spread
     - Register files from mean
   * - ``4_1_cts``, SS
     - 489.9
     - +11.6, +9.5, -5.4, -11.9
     - +15.2
     - 29.4
     - -27.2 to +36.6
   * - ``4_1_cts``, FF
     - 295.8
     - +18.8, +17.1, -2.4, -1.2
     - +9.7
     - 37.1
     - -21.7 to +35.1
   * - ``6_final`` (SPEF), SS
     - 459.4
     - -15.8, -18.4, -9.1, -18.2
     - +35.0
     - 51.7
     - -27.9 to +29.0
   * - ``6_final`` (SPEF), FF
     - 281.3
     - -7.1, -9.3, -6.9, -8.0
     - +25.5
     - 45.9
     - -22.7 to +29.9

The delay buffers track the slices over corners. From ``clk`` to
``delaybuf_7_clk`` takes 155.1 ps at SS and 91.4 ps at FF (early), a ratio of
1.70, against 230.3 ps and 141.7 ps (1.63) for the slice's insertion. The
slices are therefore not balanced at SS only, and at both stages the egress
lags slice 3 by more at SS than at FF. A gap of 60 to 75 ps read from a path
report on the final database sets the egress's late, derated capture arrival
(323.66) against slice 3's early pin arrival plus its insertion, so it contains
the OCV of both branches. The gap without the derate is 25.5 ps at FF. What
does move between corners is the right arm's leaves, which hang on long
wires from the level-4 buffers. ``clknet_4_11__leaf_clk_regs`` carries 25.1 fF
of wire over about 100 um, with 125 ps of slew at ``clkbuf_leaf_164_clk_regs/A``
at both corners, and leaves such as ``clkbuf_leaf_112_clk_regs`` go from
+12.4 ps after the mean at SS to +21.7 ps at FF.

Repair stage before and after
-----------------------------

From ``logs/4_2_cts_repair.log`` of run 10, with the cell figures measured on
``4_1_cts.odb`` and ``4_2_cts_repair.odb``. The ``4_2_cts_repair*.rpt`` files
in ``build/qps_top`` date from an earlier run than run 10's database and were
not used. The stage reports no power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold endpoints below the 20 ps margin (RSZ-0046)
     - 1,781
     - 0
   * - Worst hold slack, resizer table
     - -60.172 ps
     - +20.014 ps
   * - Hold TNS, resizer table
     - -11,322.459 ps
     - 0.000 ps
   * - Hold buffers (RSZ-0032)
     - 0
     - 3,423
   * - Worst setup slack, resizer table
     - -37.361 ps
     - +5.921 ps
   * - Standard cells
     - 8,233
     - 11,807
   * - Standard cell area
     - 1,292.3 um2
     - 1,567.2 um2
   * - Design area, resizer table
     - 0
     - +0.4%
   * - Rows filled
     - 4.72%
     - 5.72%

``repair_design`` added 151 of the 3,574 new cells (RSZ-0038). Timed again on
``4_2_cts_repair.odb``, hold is +19.02 ps at FF and +34.88 ps at SS, and setup
is +7.34 ps at SS.

Fixes
-----

Three faults of the flow were fixed, each at its cause, and judged at the
clock tree and repair stages on a copy of run 10's ``3_4_stitched.odb`` with
the slice's fast view at the early arrivals (``top_11_flat_hold.rst``):

* ``cts_repair.tcl``, ``global_route.tcl``, ``eco.tcl`` and ``report.tcl``
  estimate or read the wires before the SDC, so that the port budgets count
  from the same mean clock arrival that sign-off finds.
* ``cts.tcl`` orders each top scan segment leaf by leaf after the tree, from
  the latest leaf at the slow corner to the earliest, so that a hop across
  leaves goes to an earlier clock. A first version in the order of the old
  segment, as in the slice, left 1,622 endpoints.
* ``cts.tcl`` measures each register file's clock against the registers'
  mean after the trim, and feeds a buffer that is more than ``trim_limit`` late
  one level nearer the root. ``clkbuf_regfile_1`` (``data_bank[3]``) moved from
  +38.1 ps to -14.6 ps at SS. The other four were already between -26.5 and
  +11.5 ps and stayed.

.. list-table::
   :header-rows: 1

   * - Flow
     - Endpoints (RSZ-0046)
     - Hold buffers (RSZ-0032)
     - Area added
   * - run 10's scripts, new fast view
     - 1,796
     - 3,455
     - +0.4%
   * - wires before the SDC, scan order by place
     - 1,622
     - 2,868
     - +0.3%
   * - wires before the SDC, scan order by leaf arrival
     - 1,557
     - 2,749
     - +0.3%
   * - and the register file clock fed nearer the root
     - 1,536
     - 2,548
     - +0.3%

The classes on the last version's ``4_1_cts.odb`` (FF, margin 20 ps)::

   class                   below 0     tns ps  below margin  worst ps  worst endpoint
   slice to slice                0        0.0             0         -
   T1 and slice 0                0        0.0             3     11.12  u_slice0/up_data[59]
   slice 3 and egress            9      -87.0            35    -18.63  u_egress/stage_meta[9]$_DFF_P_/D
   scan segments                11      -74.4           955    -17.76  u_egress/m_axis_tdata[14]$_DFF_P_/SI
   register file inputs        147     -916.7           212    -19.89  u_ingress_queue/u_meta_ram/regfile/wdata_in[10]
   top ports                   205    -5178.8           265    -57.81  u_ingress/port_data[149]$_DFF_P_/D
   other                        13     -106.5            63     -12.0   u_egress/m_axis_tuser[19]$_SDFF_PN0_/D
   all                         385    -6363.5          1533

The scan segments fell from 117 endpoints below zero to 11, and the register
file inputs from -3,858 ps of TNS to -917 ps. What remains is expected: the
input ports' 0 ps hold budget charged with the derate of the whole register
tree, the register file's 50 ps hold time, the OCV on the slices' insertion
at slice 3 to the egress, and the 20 ps repair margin, which most of the
scan hops within one leaf (worst +15 ps) still fall inside. The margin and
the buffer limit of 40% were left as they are, since about 2,500 buffers are
still over the resizer's default of 20%. ``scripts/scan_shift`` on the
repaired database of the last version passed all 26 chains (16 top chains of
2,364 to 2,494 flip-flops, all 38,860 flip-flops), so the new order keeps
every chain whole.

Not checked here
----------------

Power was not measured at this stage. The buffer attribution follows only
each endpoint's worst path after repair. The figures of the whole flow with
these changes are those of the clean build in ``runs/signoff_01_clean.rst``.

Commands
--------

From the project's root::

  HOLD_DB=<database> HOLD_VIEWS=<slice views> HOLD_OUT=<folder> \
    openroad -no_init -threads 3 -exit scripts/hold_classes.tcl
  HOLD_DB=build/qps_top/no_such.odb openroad -no_init -threads 3 -exit scripts/hold_classes.tcl
     # exits 1: cannot read the database
