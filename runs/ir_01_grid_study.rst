IR study 01: what the grid changes buy at both levels
=====================================================

Both levels missed their IR shares in their whole sign-off runs
(``runs/slice_06_signoff.rst``, ``runs/top_09_signoff.rst``). Before the
layouts were redone, each candidate change was tried on copies of the routed
databases of those runs. Each trial ran OpenROAD's ``analyze_power_grid`` on
a copy with the grid rebuilt (``pdngen -ripup``, then the changed grid), with
the instance powers and layer resistances of sign-off's own IR runs and the
feed points of the change. These are what-if figures for choosing the
changes, not sign-off results. The layouts that followed are judged in
``slice_07`` and ``top_10``.

Slice
-----

The slice is fed where the top's M7 straps cross its M6 pins, at the phase
of the pitch that leaves a pin point farthest from a crossing
(``scripts/slice_power_sources.tcl``). Drop at peak, limit 0.6%:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - ``VDD``
     - ``VSS``
     - Worst place
   * - 21.6 um (run 06)
     - 2.21%
     - 3.30%
     - ``meta_store``, at the slice's right edge, 17 um from a crossing
   * - 10.8 um
     - 1.76%
     - 3.30%
     - as above
   * - 5.4 um
     - 0.50%
     - 0.62%
     - cells in the row above the register files, between two macros
   * - 4.32 um
     - 0.53%
     - 0.58%
     - as above
   * - 3.6 um
     - 0.58%
     - 0.59%
     - as above

At 21.6 um the ``VSS`` figure equals sign-off's (3.30%). The ``VDD`` figure
is higher than sign-off's 1.19% because sign-off widened one column of feed
points to the whole M6 segment under it. Below 5.4 um the pitch buys nothing:
the rest of the drop lies in the channels between the register files, where
no core M5 strap of either net fell at the old 5.4 um M5 pitch. The changes
taken were the top's M7 at 5.4 um, the slices' M6 pitch, and the slice's core
M5 at 2.7 um, which puts a strap pair in every channel.

Top
---

The slices drew their run-06 power, 48.8 mW each, and the register files
their Liberty power, 5.5 mW each. Drop at peak, limit 1.8%:

.. list-table::
   :header-rows: 1

   * - Change, each on top of the one before
     - ``VDD``
     - ``VSS``
   * - run 09's grid (M7 at 21.6 um), queue macros on T1's top edge
     - 3.11%
     - 2.61%
   * - M7 at 5.4 um
     - 2.85%
     - 2.44%
   * - queue macros 50 um lower, between two bump rows
     - 2.39%
     - 1.95%
   * - slice supply pins written in 5.4 um pieces in the slice's LEF
     - 1.88%
     - 1.83%
   * - bump array centred on the die, queue macros centred on a bump row and
       spread across T1
     - 1.42%
     - 1.34%

The IR analysis loads a hardened block's current at the centre of each of
its supply pin shapes. Each slice pin is an M6 strap across the whole slice,
so all 70 mA of a slice entered at its centre line. In the trial with M7 at
5.4 um, the M6 to M7 vias of the slice's centre column carried 36 mA and
those of any other column under 1 mA, and the slices' centres read 16 to
19 mV. Written as abutting 5.4 um pieces, the same pins take the current in
along their length, as the M7 crossings do, and the slices then read about
4 mV. The metal of the pins does not change, only its description in the
abstract (``flow/slice/views.tcl``).

With the queue macros at the die's top edge, 40 um beyond the last bump row,
their 27.7 mW drew current from bumps on one side only. Centring the bump
array on the die adds a sixth bump row on the taller die of run 07, 13.5 um
from its top edge, and the macros stand on the bump row nearest T1's middle
(``flow/top/bumps.tcl``, ``flow/top/macros.tcl``).

Not tried: straps above 2 um on M8 and M9 (the decks' limit), other
bump assignments than the alternating one.
