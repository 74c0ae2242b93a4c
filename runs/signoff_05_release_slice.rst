Sign-off 05: the release build of 1.1, stopped after the slice
===============================================================

One ``make signoff`` was started at 01:32:03 UTC on 2026-12-23 in a fresh
clone of commit ``a199ef5``, with ``build/`` a link to an empty folder under
/var/cache and the locked limits beside the clone. The slice was built,
signed off under ``--release`` and tested. The top's detailed routing was
stopped at 05:07, 425 s after it began, because at this machine's pace the
top's routing, its ECO stage and its sign-off run would have ended after the
working session. Release 1.1 therefore has no release build yet.

The machine
-----------

A machine of 15 cores (AMD EPYC, one thread per core, 1996 MHz by
``/proc/cpuinfo``, 8 MiB L3) and 47 GiB of memory. It is not the machine of
``signoff_04_release`` (2445 MHz, 32 MiB L3) nor, by its stage times, that of
``spares_01_development``. Beside the build ran RTL simulations of one thread,
``signoff run --only lock,design,bench,coverage,mutants`` of another commit
at two threads, the Murphi models at up to four threads and, from 04:19, a
flow of another commit through slice placement at ``nice`` 19. The load
average stayed between 4 and 13.

The slice
---------

Every stage of the slice repeated the development build: the detailed
router left the same violations after each iteration (15,964, 2,505, 2,002,
91, 10, 10, 0), the ECO stage found the same misses (setup -11.1 ps, hold
-6.0 ps at FF, 39 slew), and the final report reads as there::

   setup ss: worst slack 0.0 ps, tns 0.0 ps
   hold ff: worst slack -2.3 ps, tns -2.5 ps
   cells 34820, area cells 6353.7 um2, macros 1404.5 um2, utilization 56.3%

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - This build
     - ``spares_01_development``
     - Ratio
   * - ``3_3_place`` (8 threads)
     - 231.4 s
     - 105.2 s
     - 2.2
   * - ``4_2_cts_repair`` (8 threads)
     - 568.2 s
     - 333.8 s
     - 1.7
   * - ``5_1_grt`` (8 threads)
     - 1,008.1 s
     - 460.3 s
     - 2.2
   * - ``5_2_route`` (14 threads)
     - 8,243.7 s
     - 3,973.8 s
     - 2.1
   * - ``5_4_eco``
     - 145.2 s
     - 65.4 s
     - 2.2

``signoff run signoff/qps_slice.toml -j 8 --release`` took 1,672.7 s and
ended::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=29493 die_area_um2=14814 core_area_um2=13781
     cell_area_um2=6353.7 wire_length_um=2.6309e+05 power_mw=49.075
     period_ns=1 setup_slack_ns=2.1e-05 hold_slack_ns=0.003928
     timed_endpoints=38894 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the development build in ``runs/signoff.csv``.
The slice's ATPG beside it (``atpg-slice``, 2,233 s at 4 threads) gave test
coverage 98.56% and fault coverage 96.00% (97.43% without the spares' 3,852
faults) with 6,404 patterns, as in the development build. Four patterns
matched through the chains (151,245 scan-out bits and 1,188 output bits),
and the flipped-bit case failed at cycle 1,309, chain 4, as it must. The
three views were written side by side in 554 to 585 s.

The top
-------

The top's flow ran to global routing with the views of this slice::

   setup ss: worst slack 10.0 ps, tns 0.0 ps
   hold ff: worst slack 15.9 ps, tns 0.0 ps
   clock ss: mean arrival 512.2 ps over 1664 registers, port registers -21.8 to +31.4 ps

Its detailed routing at 12 threads was then stopped. In the development
build the top's routing took 1,466.8 s and its ECO stage 1,329.9 s, and the
top's sign-off run took 20.7 minutes in ``signoff_04_release``. Scaled by
2.1, the routing and the ECO stage alone come to about 1 h 40 min here, and
with the sign-off run the top would have ended near 07:20, after the
session's time for landing.

Not run
-------

The top's routing, ECO stage, GDS and sign-off run, and the steps that read
them: ``xprop``, ``scan-shift``, ``targets``, ``spares-check``,
``lead-cycle-slack``, ``atpg-top``, ``pictures``, ``flat-timing``, ``views``,
``views-check``, ``views-check-cases``, ``checks-cases``, ``model-check``,
``ir-maps`` and ``peak-report``. ``build/signoff/build_time.txt`` holds no
time for the whole build.
