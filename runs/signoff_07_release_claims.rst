Sign-off 07: release build of 1.1 with the claims reworked
==========================================================

``make signoff`` was started on 2026-12-23 at 16:42 UTC from a fresh clone
of commit ``92acfab``, whose RTL gives a claimed slot at the dispatcher and in
every stall store without moving the round-robin pointer
(``doc/interface.rst``, Stall store and Dispatcher). The machine had 15 cores
(AMD EPYC, 32 MiB L3) and 47 GiB. The slice was laid out and signed off under
``--release`` in that build. The top failed at its tree, was rebuilt in the
same clone after a fix, and then stopped twice in its ECO stage, so it has
no sign-off run.

The slice
---------

The slice's flow read setup +5.1 ps at SS after global routing's repair, with
no overflow. The detailed router left 17,100, 2,708, 2,018, 76, 17, 17, 1
and 0 violations in 4,339 s at 14 threads, and the ECO stage swapped 22
cells to a faster flavor::

   eco: before, ss setup -11.2 ps, 37 slew, capacitance or fanout
   eco: setup round 1, 58 paths within the margin, 22 cells swapped
   eco: setup round 2, 0 paths within the margin, 0 cells swapped
   eco: after, nothing left

The final report gives setup +2.2 ps at SS, hold +3.0 ps at FF and 34,967
cells of 6,376.8 um2. The die is unchanged at 123.012 x 120.960 um, so the
committed supply points still fit it. The sign-off run took 684 s at 8
threads and ended in SIGNOFF PASS under ``--release`` with 28 checks passed
(lock, frozen, antenna, rebuilt, levels and faults not applicable; the
clone has no lock beside it, and ``signoff lock`` passed in the working
tree). Its ``record`` check found every figure within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``signoff_06_development``
     - This build
   * - setup slack, func, SS
     - +1.618 ps
     - +2.230 ps
   * - hold slack, func, FF
     - +1.183 ps
     - +0.009 ps
   * - synthesized cells
     - 29,996
     - 30,048
   * - cell area
     - 6,400.2 um2
     - 6,376.8 um2
   * - power, peak workload
     - 51.52 mW
     - 51.45 mW
   * - bench cycles
     - 4,879
     - 4,911

The sign-off hold margin at FF is +0.009 ps, against +3.0 ps in the flow's
own report of the same database. The mutants check caught 29 of 30 mutants
over all modules, one more proved equivalent (bit 7 of ``~claim`` in the
store's pick), and 20 of 20 in control logic.

The top, first run
------------------

The top's tree builder hung one flip-flop, ``u_dispatcher/data_stage[251]``,
directly on the trunk net ``clknet_4_15__leaf_clk_regs``, which reached it
89 um from its buffer and also fed the leaves that came out latest. The skew
trim took that flip-flop's net for a leaf and put its trim buffer ahead of
the trunk buffer, so every round delayed the latest leaves as well::

   cts: round 0, mean 470.1 ps, latest +75.8 ps, 163 leaves and slices early
   cts: round 1, mean 491.6 ps, latest +79.5 ps, 169 leaves and slices early
   cts: round 7, mean 636.3 ps, latest +79.6 ps, 169 leaves and slices early

The routed top read a clock pin slew of 223.3 ps at that flip-flop and port
registers -35.6 to +79.1 ps about the mean at SS. ``make targets`` failed
the port register clock at SS (714.0 ps against a mean of 650.1 ps) and flat
at SS and FF (81.3 and 63.4 ps off), and the top's sign-off run failed its
``clocks`` check (5 of 10 items). The build was stopped.

A flip-flop on a trunk net is now trimmed at its own clock pin
(``b122fe3``). On the same placed database the trim converged::

   cts: round 0, mean 470.1 ps, latest +75.8 ps, 163 leaves and slices early
   cts: round 3, mean 520.3 ps, latest +17.8 ps, 1 leaves and slices early
   cts: round 4, mean 520.3 ps, latest +17.8 ps, 0 leaves and slices early

The top, second run
-------------------

``make signoff`` was run again in the clone. It reused every slice stage,
signed the slice off again with the same result, and rebuilt the top from
its tree. At global routing the top read setup +4.0 ps at SS, hold -3.9 ps
at FF, a clock pin slew of 22.6 ps and port registers -20.1 to +44.0 ps
about a mean of 538.4 ps at SS. The detailed router left 0 violations in
1,779 s. The ECO stage then found two slew misses, rerouted 365 nets and
stopped after 1,440 s::

   [ERROR DRT-1231] Pin u_egress/stage_meta\[14\]$_DFF_P_/SI does not have access point

This is the failure of ``signoff_06_development`` on ``stage_meta[13]``,
which the side padding of new cells was taken to mend. For a third run the
ECO stage also rerouted the nets of every unchanged cell that touches a
changed one from above or below (``100cdf6``, 203 cells and 839 nets). It
stopped on the same pin in its second routing iteration::

   [INFO DRT-0199]   Number of violations = 125.
   [ERROR DRT-1231] Pin u_egress/stage_meta\[14\]$_DFF_P_/SI does not have access point

Rerouting the pin's neighbours therefore does not mend it, and the change
was taken out again (``29a47f0``). The stage was then run once more up to
its detailed routing, with the legalized database written out. Within 3 um
of the flip-flop no cell is new, moved or resized, and every net of the
flip-flop keeps its wires. Its SI pin is driven by ``hold4426``, a hold
buffer of the flow's earlier repair. The stop therefore does not come from a
new neighbour.

The stage now reroutes the nets of any flip-flop listed in
``build/qps_top/5_4_eco_reroute.txt``, and the make rule runs it up to three
times, adding the flip-flop of each DRT-1231 stop to that list. With
``stage_meta[14]`` listed, one run of the stage by hand in the clone (14
threads, the rule's own retry not exercised) rerouted 370 nets and left
425, 53, 43 and 0 violations in 1,525 s::

   eco: before, 2 slew
   eco: nets of u_egress/stage_meta\[14\]$_DFF_P_ rerouted after a pin access stop
   eco: 370 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

What was not done
-----------------

No build of this RTL has run as one ``make signoff``, and the top has not
been signed off on it. The top's figures, the flat timing, the ``scan_en``
hold-side separation of the flat top and the own checks that read the top
are not given here. ``build/signoff/times.txt`` holds the steps of both
``make signoff`` runs. The next step is the top's final stages, views and
sign-off run from that ECO database, and then one ``make signoff`` of the
whole from a fresh clone.
