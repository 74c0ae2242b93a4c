Sign-off 01: the clean build of both levels
===========================================

Both levels were built from a fresh clone with an empty ``build/`` and signed
off in one build folder. ``make slice-gds slice-views``, the first step of
``make signoff``, ran at commit ``472e168`` (110 minutes, 8 threads), and
``make signoff`` ran at commit ``e3fafcd``. Between the two commits no input
of the slice's stages changed except ``flow/slice/views.tcl`` and
``flow/common/timing_model.tcl``, so by their content stamps only the
slice's views were written again, and every stage of the top ran from
synthesis. The top took 45 minutes at 4 threads, 35 of them in detailed
routing, while the slice's sign-off ran beside it.

Sign-off
--------

::

   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs were made with ``--record``. The slice is the same as run 07,
figure for figure, since its flow and RTL are unchanged and its stages ran at
the same thread count. The top differs from run 10 by the changes of
``top_11_flat_hold.rst`` (the slice's views) and ``top_12_hold_repair.rst``
(the top's clock tree and repair).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 07 and run 10
     - Clean build
     - Change
   * - slice setup, worst at SS
     - +4.4 ps
     - +4.4 ps
     - none
   * - slice hold, worst at FF
     - +1.1 ps
     - +1.1 ps
     - none
   * - slice IR drop, VDD and VSS
     - 0.41%, 0.38%
     - 0.41%, 0.38%
     - none
   * - slice power, die area
     - 48.96 mW, 14,813.7 um2
     - 48.96 mW, 14,813.7 um2
     - none
   * - top hold buffers after the clock tree (endpoints)
     - 3,423 (1,781)
     - 2,555 (1,545)
     - -868
   * - top cells placed, cell area
     - 11,884, 1,580.9 um2
     - 11,067, 1,524.4 um2
     - -817, -3.6%
   * - top setup, worst at SS
     - +75.7 ps
     - +39.5 ps
     - -36.2 ps
   * - top hold, worst at FF
     - +6.4 ps
     - +4.3 ps
     - -2.1 ps
   * - top port registers against their mean, worst
     - 29.4 ps
     - 26.8 ps
     - -2.6 ps
   * - top IR drop, VDD and VSS
     - 1.34%, 1.61%
     - 1.33%, 1.58%
     - -0.01, -0.03 points
   * - top power on the peak workload
     - 234.57 mW
     - 234.37 mW
     - -0.20 mW
   * - top wire length
     - 198,462 um
     - 199,744 um
     - +0.6%
   * - flat timing, worst hold at FF
     - -2.7 ps
     - +5.6 ps
     - +8.3 ps

The top's setup margin is now limited by the queue register files' read
address, ``u_ingress_queue/occupancy[11]`` to ``data_bank[0]``'s
``raddr_in[0]`` (+39.5 ps). The register files' clocks now arrive 15 to
27 ps ahead of the registers' mean at SS (``clkbuf_regfile_*`` in
``logs/4_1_cts.log``), which takes that much from the paths into them and
gives it to their hold.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result on the clean build
   * - flat timing (``scripts/flat_timing.tcl``)
     - 12 of 12. Functional: SS setup +7.1 ps, SS hold +19.6 ps, FF setup
       +199.5 ps, FF hold +5.6 ps. Shift: SS setup +895.7 ps, SS hold
       +27.5 ps, FF setup +940.8 ps, FF hold +5.6 ps.
   * - four-state reset (``scripts/xprop_check``)
     - 11 of 11, RTL and both final netlists
   * - scan shift (``scripts/scan_shift``)
     - 26 of 26, 8 slice chains of 1,162 to 1,163 and 16 top chains of
       2,364 to 2,494 flip-flops, all 38,860 flip-flops
   * - targets (``scripts/targets.tcl``)
     - 17 of 17, SLVT 19.6% in the slice, 12.8% in the top, 19.1% of all
       147,927 cells, channels at most 11.98 um, port registers of both
       levels within 41.3 ps of their mean at SS
   * - bad cases (``make checks-cases``)
     - 4 of 4 fail their checks as they must
   * - lead cycle (``scripts/lead_cycle.tcl``)
     - 4 of 4, worst setup at SS into the free test +597.9 ps, the stream
       decode +731.2 ps and the stall lookup +397.3 ps
   * - hand-off views (``make views views-check views-check-cases``)
     - every view of both levels read without an error or warning in
       KLayout, OpenROAD and OpenSTA; the damaged case fails with 6 problems
   * - top timing model (``make model-check``)
     - 1,223 port slacks within 2.0 ps of the run beyond their drivers at SS
       and at FF. Output hold at SS (up to +28.7 ps) and output setup at FF
       have no limit, since a Liberty arc has one table, and ``rst_n``
       (+6.4 ps at SS) is left as written.

The make of ``make signoff`` ended with status 0 after 120 minutes. The
peak-workload tables (``doc/peak_figures.rst``), the IR maps of
``doc/grid.rst`` and the pictures under ``runs/pictures`` were written by it.

Release runs
------------

``signoff run signoff/<level>.toml --release`` ran on the same build once
``signoff/pending`` was emptied (commit ``1e22bc5``, which changes nothing
else)::

   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run here: stuck-at fault coverage (no ATPG tool), and a second build at
another thread count.
