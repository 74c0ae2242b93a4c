Sign-off 08: release build of 1.1
=================================

Both levels of the RTL with the claims reworked were built from a fresh clone
of commit ``370d2c0`` with ``make signoff-record``, on 2026-12-23 from 22:11
UTC, on a machine of 15 cores (AMD EPYC, 32 MiB L3) and 47 GiB. Each level's
sign-off run wrote its figures into ``runs/signoff.csv``, because the top's
figures had moved by more than 2% since ``signoff_06_development``. Both
levels were then signed off again under ``--release`` in the same clone,
with the new ``runs/signoff.csv`` in place.

The first call was made with an empty home folder and stopped at its first
step, the build of the ATPG engine, because the machine's cargo is a rustup
proxy that keeps its toolchains in the home folder::

   error: rustup could not choose a version of cargo to run, because one wasn't specified explicitly, and no default is configured.

The slice's flow, which runs beside that step, had reached its GDS. The
build was called again in the same clone with the home folder set, reused
the slice's stages and ran through. ``build/signoff/build_time.txt`` holds
the wall time of the second call only.

The slice
---------

Every stage of the slice repeated ``signoff_07_release_claims``, which built
the same RTL from a fresh clone of ``92acfab``. The detailed router left
17,100, 2,708, 2,018, 76, 17, 17, 1 and 0 violations in 4,331 s at 14
threads, the ECO stage swapped the same 22 cells, and the final report gives
setup +2.2 ps at SS, hold +3.0 ps at FF and 34,967 cells of 6,376.8 um2.
The sign-off run took 680 s at 8 threads and ended in SIGNOFF PASS with 27
checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not
applicable). Its figures equal those of ``signoff_07_release_claims``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 12

   * - Stage
     - Threads
     - Time
     - Result
   * - ``4_2_cts_repair``
     - 8
     - 213.6 s
     - 2,496 hold buffers
   * - ``5_1_grt``
     - 8
     - 514.5 s
     - no overflow, 328,860 um of global wire
   * - ``5_2_route``
     - 14
     - 4,330.7 s
     - 0 violations after eight iterations
   * - ``5_4_eco``
     - 8
     - 58.7 s
     - 22 cells swapped for setup, no hold cell

The top
-------

The top's tree trim converged as in ``signoff_07_release_claims``::

   cts: round 4, mean 520.3 ps, latest +17.8 ps, 0 leaves and slices early

At global routing the top read setup +4.0 ps at SS, hold -3.9 ps at FF and
port registers -20.1 to +44.0 ps about a mean of 538.4 ps at SS. The
detailed router left 3,890, 555, 392, 8, 1, 1 and 0 violations in 1,543 s.

The ECO stage added 1 buffer for slew and 179 hold buffers and rerouted 365
nets. Its first run stopped in the second routing iteration after 1,253 s,
on the pin of ``signoff_07_release_claims``::

   [INFO DRT-0199]   Number of violations = 53.
   [ERROR DRT-1231] Pin u_egress/stage_meta\[14\]$_DFF_P_/SI does not have access point

The make rule wrote that flip-flop into ``build/qps_top/5_4_eco_reroute.txt``
and ran the stage again. The second run rerouted 370 nets and routed to 0
violations (425, 53, 43, 0) in 1,309 s at 4 threads, the same iterations as
the run by hand of ``signoff_07_release_claims``::

   eco: nets of u_egress/stage_meta\[14\]$_DFF_P_ rerouted after a pin access stop
   eco: 370 nets rerouted

The final report gives setup +18.5 ps at SS, hold +19.8 ps at FF, 12,137
cells of 1,604.7 um2 and a mean clock arrival of 494.0 ps at SS, with the
port registers -21.3 to +30.1 ps about it and the slices' flip-flops -27.3
to -12.1 ps.
The top's sign-off run took 1,351 s at 10 threads and ended in SIGNOFF PASS
with 28 checks passed (lock, frozen, antenna, rebuilt, faults and record not
applicable).

Release runs
------------

With the recorded ``runs/signoff.csv`` in the clone, each level was signed
off again under ``--release`` from the same build, into its own output
folder. The slice's run ended in SIGNOFF PASS with 28 checks passed, its
``record`` check with 18 of 18 figures within 2%. The top's run ended in
SIGNOFF PASS with 29 checks passed, ``record`` with 19 of 19. In both runs
only lock, frozen, antenna, rebuilt and faults were not applicable (the
clone has no lock beside it), and the slice's also had no hardened level
to check.

``make signoff`` was then run in the same clone at commit ``14fe051``,
which adds the recorded figures and the documents. Every flow stage was up
to date, so it ran only the steps of ``scripts/signoff_build``: both levels'
sign-off runs under ``--release`` (SIGNOFF PASS, 28 and 29 checks passed,
530 s and 1,220 s) and every own check, each of which passed, in 2,334 s.
Its peak-workload table, IR maps and pictures equal those committed with
this record, apart from the commit named in the table's first line.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Figure (``runs/signoff.csv``)
     - Slice, ``signoff_06_development``
     - Slice, this build
     - Top, ``signoff_06_development``
     - Top, this build
   * - setup slack, func, SS
     - +1.618 ps
     - +2.230 ps
     - +29.4 ps
     - +18.5 ps
   * - hold slack, func, FF
     - +1.183 ps
     - +0.009 ps
     - +19.5 ps
     - +19.8 ps
   * - synthesized cells
     - 29,996
     - 30,048
     - 5,876
     - 5,928
   * - cell area
     - 6,400.2 um2
     - 6,376.8 um2
     - 1,539.9 um2
     - 1,604.7 um2
   * - die area
     - 14,879.5 um2
     - 14,879.5 um2
     - 115,727 um2
     - 115,727 um2
   * - power, peak workload
     - 51.52 mW
     - 51.45 mW
     - 245.0 mW
     - 245.3 mW
   * - bench cycles
     - 4,879
     - 4,911
     - 4,879
     - 4,911
   * - timed endpoints
     - 38,926
     - 38,926
     - 10,444
     - 10,316

The top's cell area grew by 4.2%, more than the 2% that the ``record`` check
allows, which is why the build recorded its figures. The growth was not
broken down by cause.

Own checks
----------

Every step of ``scripts/signoff_build`` passed: ``xprop`` 11 of 11,
``targets`` 17 of 17, ``spares-check`` 46 of 46, ``lead-cycle-slack`` 4 of
4, ``stall-periodic-bench``, ``released-streams-bench``, ``scan-shift`` 30
of 30, ``flat-timing`` 18 of 18 (func setup +2.2 ps at SS, hold +4.4 ps at
FF), ``views``, ``views-check`` and its bad cases, ``checks-cases``,
``model-check`` (clock tree paths of the views within 5.3 ps of the flat
run), ``scan-enable-delay`` 62 of 62 with its tied-low case failing,
``atpg-slice`` (test coverage 98.24%, 6,577 patterns, four matched through
the chains and the flipped bit caught), ``atpg-top`` (test coverage 94.91%,
570 patterns), ``pictures``, ``ir-maps`` and ``peak-report``.

``make scan-enable-delay`` gives the least hold-side separation of
``scan_en`` on one basis, latest ``clk`` at a register less earliest
``scan_en`` at an SE pin, both from the port driver's input with 5% OCV::

   ok   top ss hold-side separation: clk latest 558.9 ps (u_ingress/port_data[246]$_DFF_P_/CLK) less scan_en earliest 109.8 ps (u_ingress/port_data[193]$_DFF_P_/SE), 449.1 ps
   ok   top ff hold-side separation: clk latest 359.4 ps (u_ingress/port_data[246]$_DFF_P_/CLK) less scan_en earliest 70.3 ps (u_ingress/port_data[193]$_DFF_P_/SE), 289.1 ps

The SS figure, 449.1 ps, binds at the block (``doc/integration.rst``,
Scan). The slice alone needs 270.2 ps at SS and 164.0 ps at FF.

What was not done
-----------------

The layout comes from one ``make signoff-record`` called twice in one
clone, as described above, and ``make signoff`` ran only on its finished
stages, so no single call has built this RTL from a clean checkout. The
slice's sign-off hold at FF is +0.009 ps, on ``up_data[88]`` into
``input_data[88]``, and flat timing puts the least hold at +4.4 ps on the
inputs of a stall store register file. ``make atpg-top-sim`` was not run,
so none of the top's patterns has been simulated through its chains.
