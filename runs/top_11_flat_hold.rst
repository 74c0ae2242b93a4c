Top 11: the flat hold miss and the slice's fast view
=====================================================

``scripts/flat_timing.tcl`` on the sign-off outputs of slice run 07 and top
run 10 failed hold at FF in the functional mode at one endpoint, which the
top's own sign-off met::

   FAIL func ff hold: WNS -2.7 ps, TNS -2.7 ps
   u_egress/m_axis_tdata[191]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  337.48  334.81   -2.67 (VIOLATED)

Is the scan input timed in the functional mode?
-----------------------------------------------

Yes, in both runs. ``scan_en`` is held at 0 by case analysis, and it reaches
the flip-flop's ``SE`` pin through the hierarchy, but the kit's ``SDFHx1``
has three hold checks from ``SI`` to ``CLK``: two under ``when : "(D * SE)"``
and ``"(!D * SE)"``, which the case analysis turns off, and one without a
condition, which stays. In the shift mode the conditional checks apply and
replace the plain one, so this endpoint does not appear among the worst ten
there. The top's own run timed the same check at the same endpoint
(``timing/func/FF/hold.rpt``) and found +6.4 ps, so the difference lies in
the path, not in what is timed.

Why the top's run was 9 ps more optimistic
------------------------------------------

The launch is the last flip-flop of slice 3's chain 6,
``filter/stream[7].field[2].low[25]``, behind its clock gate. Flat timing
and the top's run with the slice's Liberty give, at FF::

   flat   118.24 ^ clkskew_2472077/Y   298.64 v u_slice3/output605/Y   334.81 data arrival
   model  121.0  ^ clkskew_2472077/Y   307.88 v u_slice3/scan_out[6]   343.91 data arrival

The view's clock-to-output was 194.9 ps (fall, 1.44 fF). In a session on
the routed slice alone, without derates, the port's arrivals at the model's
4 fF load are::

   scan_out[6] min rise 188.86   min fall 188.63   max rise 198.97   max fall 198.68

``write_timing_model`` writes one table per arc, and it takes the late
arrival. The early path is 10 ps shorter even without any derate, because
the kit gives each pin a range of capacitance (``clkbuf_0_clk/A`` 2.07 to
2.71 fF) and the early analysis takes its low end. The same holds for the
clock pin's capacitance, written as 11.76 fF where the early analysis sees
10.48 fF, which slows the top's driver of the slice clock by another 2.8 ps
in the top's run. A view that the top signs hold with was therefore 4%
optimistic on every output, a fault of the hand-off rather than of this
endpoint.

Fix
---

``flow/common/timing_model.tcl`` writes the fast view of a block from the
early analysis: after ``write_timing_model`` it moves each output's
``cell_rise`` and ``cell_fall`` tables by the early minus late arrival at the
port, measured in the same session at the model's load, and gives each input
the low end of its net's capacitance. The slow and typical views keep the
late figures that setup needs. The model's SDC drops the derates, which the
top applies to the view's arcs. Written from the routed database of slice
run 07::

   timing model: 305 clock-to-output arcs at the early arrival (largest move -12.84 ps), 315 input capacitances at their least

With that view in place of the old one, the top's own timing of run 10's
final database (no other change) now sees the miss, and 1.3 ps more of it
than flat timing::

   old view  u_egress/m_axis_tdata[191]$_DFF_P_/SI  337.48  343.91   6.43 (MET)
   new view  u_egress/m_axis_tdata[191]$_DFF_P_/SI  337.48  333.44  -4.04 (VIOLATED)

Four more endpoints at the egress fell just below zero (-0.59 to -0.10 ps).
The top's hold repair works on the new view, so these paths are repaired
in the next build of the top.

Input checks
------------

The same study of the top's own view showed a second hand-off fault.
``write_timing_model`` measures without the SDC's derates, and the level
above derates a view's cell arcs but not its setup and hold checks, so every
input check of a block view was nominal. ``write_block_model`` now measures
each input's setup and hold margin in the same session with and without the
derates and moves the check by the difference::

   timing model: 1232 input checks at the derated margin (largest move setup 21.07 ps, hold 21.34 ps)   (slice, SS)
   timing model: 1232 input checks at the derated margin (largest move setup 11.89 ps, hold 12.17 ps)   (slice, FF)

Every move makes the check more pessimistic (FF hold by 9.0 to 12.2 ps). On
run 10's final top the worst FF hold into a slice input goes from +47.2 ps
to +37.5 ps (``u_slice0/up_data[56]``), and no endpoint fails.

Not covered here: the slow view still carries late clock-to-output, so hold
at SS in the top's own run is optimistic by the same few percent. Flat
timing covers it (+20.0 ps at SS on run 10).
