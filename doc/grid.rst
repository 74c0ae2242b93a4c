Jongsong-QPS power grid
=======================

Supply reaches the block from the chip's bump array through a mesh on M8 and
M9 that covers the whole L. M7 straps carry it down to the slices, whose own
grid ends in M6 supply pins, and to the top's own M5 and M6 straps and M1 and
M2 rails. There is one supply, ``VDD``, and one ground, ``VSS``. No bump lies
over the notch, which holds the PCIe controller.


Bump array
----------

Bumps stand at a 50 um pitch in both directions, and the array is centred on
the die. A bump is placed wherever its 16 um landing lies on the M8 and M9
mesh, which ends 1 um inside the die, and off the notch
(``flow/top/bumps.tcl``). On the 416.6 x 277.8 um die this gives eight
columns from x = 33.3 um and six rows from y = 13.9 um, 48 places of which
nine lie over the notch. ``VDD`` and ``VSS`` alternate in both directions,
so every bump's four neighbours are on the other net. ``VDD`` has 19 bumps
and ``VSS`` 20.

.. list-table:: Bump assignment (x and y of the bump centre in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 33.3
     - 83.3
     - 133.3
     - 183.3
     - 233.3
     - 283.3
     - 333.3
     - 383.3
   * - 263.9
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
   * - 213.9
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
   * - 163.9
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
   * - 113.9
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.9
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.9
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

A bump feeds the M9 straps of its own net whose centre lines cross its
landing, two or three of them. ``scripts/top_power_sources.tcl`` writes these
feed points, three along each strap under the landing, into the ``[power]``
sources of ``signoff/qps_top.toml`` from the routed database.

The five queue register files draw 27.7 mW between them, the densest load
of the top. Their row is centred on the bump row nearest the middle of T1
(y = 213.9 um) and spread across T1's width, which puts bumps of both nets
beside the row instead of one row of bumps below it, as on T1's top edge
before.


Straps
------

Widths, spacings and pitches are in um. A pitch holds one ``VDD`` and one
``VSS`` strap, the ``VSS`` strap one width and one spacing above or to the
right of the ``VDD`` strap.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 10 10 40

   * - Level
     - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Role
   * - slice
     - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - Rails on every row.
   * - slice
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - Straps over the core, and over the store macros' M4 pins.
   * - slice
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - The slice's supply pins.
   * - top
     - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - Rails on every row of the top's own cells.
   * - top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - Straps for the top's cells, and over the queue macros' M4 pins.
   * - top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 4.32
     - Straps for the top's cells, between the slices.
   * - top
     - M7
     - vertical
     - 0.544
     - 0.544
     - 5.4
     - Across the whole die, and at 4.32 um over the queue macros. Over a
       slice every strap crosses all of the slice's M6 pins of its net.
   * - top
     - M8
     - horizontal
     - 1.8
     - 1.2
     - 6.0
     - Mesh.
   * - top
     - M9
     - vertical
     - 1.8
     - 1.2
     - 6.0
     - Mesh, and the block's supply pins.

The M8 and M9 straps stay under the decks' 2 um maximum width and keep the
1 um spacing that wide metal needs. Vias between M6 and M7 use a cut pitch of
0.34 by 0.08 um and those between M8 and M9 one of 0.114 um, because pdngen's
default arrays break the decks' cut spacing there. Each M8 and M9 crossing
holds at most 4 x 4 cuts.

The M7 pitch also fixes the slice's own feed. In the chip a slice's current
enters its M6 pins only where a top M7 strap crosses them, so the slice's IR
run is fed at those crossings. The top may place a slice on any phase of the
5.4 um pitch, so the points are taken at the phase that leaves a pin point
farthest from a crossing (``scripts/slice_power_sources.tcl``).

The slice's abstract gives each M6 supply strap as abutting pieces one M7
pitch long (``flow/slice/views.tcl``). The metal is the same. The top's IR
analysis loads a block's current at the centre of each of its supply pin
shapes, and with one shape a strap it loaded all 70 mA of a slice at the
slice's centre line (``runs/ir_01_grid_study.rst``).


IR-drop budget
--------------

The specification allows a static drop of 3% of the supply on each rail at
1.25 times the peak workload. The drops of the two levels add, so the limit
is shared. Static drop is linear in current, so each share is judged on the
peak workload itself at 1/1.25 of its size.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at peak
   * - slice
     - 0.75%
     - 0.6%
   * - top
     - 2.25%
     - 1.8%

The peak workload is the ``workload`` run of the testbench between its
``peak_start_ns`` and ``peak_end_ns`` figures: all eight streams sort random
keys, a chunk every cycle, while stall stores fill and drain. The
specification takes 3 mW for each register file macro at 1 GHz. Sign-off
draws the 5.5 mW of the macro's Liberty view, which is the larger.

M6 between M7 crossings
~~~~~~~~~~~~~~~~~~~~~~~

Inside a slice the current of each M6 pin flows along the pin to the nearest
M7 crossing of its net. As an estimate, the pin is taken as a uniformly loaded
line between crossings 5.4 um apart, with the slice's current shared equally
by its 22 pins of each net:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - slice power at peak (the slice's sign-off run)
     - 51.5 mW, 73.6 mA at 0.7 V
   * - current per M6 pin, over 118.7 um
     - 3.35 mA, 28.2 uA/um
   * - M6 pin resistance (0.38 ohm a square, 0.288 um wide)
     - 1.32 ohm/um
   * - drop midway between crossings, j R L\ :sup:`2` / 8
     - 0.14 mV, 0.019% at peak
   * - drop at a pin end 5.4 um beyond the last crossing, j R L\ :sup:`2` / 2
     - 0.54 mV, 0.077% at peak

The M6 pins between crossings take about an eighth of the slice's 0.6% limit
at the worst phase. The slice's own IR run is fed at the crossings of that
phase, so it contains this drop.


Peak workload
-------------

The peak workload is the testbench's ``workload`` test at 1 GHz. Every one of
the eight streams has its chunks filtered, sorted on random keys with the
edge values 0, 0xFFFFFFFF, 0x80000000 and 0x7FFFFFFF mixed in, and
aggregated, each in a different slice, and the DMA engine sends a chunk every
cycle. After a steady window of 2,000 cycles without ``wr_stall``, in which
the throughput is counted, each stream's ``wr_stall`` is asserted for 48 of
every 192 cycles, the streams 24 cycles apart, for 2,000 cycles. In that
window every slice's stall stores fill behind some streams while they drain
for others, so it is taken as the peak, and its bounds are the bench's
``peak_start_ns`` and ``peak_end_ns`` figures. Sign-off annotates the
switching activity of that window from the RTL run onto the final netlist
and computes power at the typical corner. Each slice in the top's run draws
the power of its own run, and each register file the power of its Liberty
view, 5.5 mW, above the 3 mW that the specification gives.

.. include:: peak_figures.rst

The drops of the two levels are summed per rail against the specification's
3% at 1.25 times the peak workload. The drops were computed with the register
files at their Liberty power only.


Results
-------

Sign-off's IR check feeds each net at its ``power.sources`` and draws each
instance's power from the peak window of the workload run at the typical
corner, 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Level
     - Net
     - Drop at peak
     - At 1.25 x peak
     - Worst place
   * - slice
     - ``VDD``
     - 2.80 mV, 0.40%
     - 0.50%
     - ``meta_store`` register file
   * - slice
     - ``VSS``
     - 2.63 mV, 0.38%
     - 0.47%
     - ``meta_store`` register file
   * - top
     - ``VDD``
     - 9.31 mV, 1.33%
     - 1.66%
     - ``data_bank[1]`` queue register file (173.2, 214.1)
   * - top
     - ``VSS``
     - 10.20 mV, 1.46%
     - 1.82%
     - metadata queue register file, next to the notch (239.8, 213.7)

Both levels meet their shares. In the top's run each slice draws the
51.45 mW of its own sign-off run on the same GDS, and each queue register
file draws 5.5 mW. The figures come from the whole sign-off runs of the
release build of 1.1 (``runs/signoff_08_release.rst``), fed at the points
that ``scripts/slice_power_sources.tcl`` and
``scripts/top_power_sources.tcl`` printed from the final databases of
``runs/signoff_06_development.rst``, whose dies are those of this build.

.. figure:: grid_ir_slice_vdd.png

   Static drop on the slice's ``VDD`` at 1.25 times the peak workload, fed at
   the M7 crossings of the worst phase. The scale ends at the slice's share
   of 0.75%.

.. figure:: grid_ir_slice_vss.png

   Static drop on the slice's ``VSS``, as above.

.. figure:: grid_ir_vdd.png

   Static drop on the top's ``VDD`` at 1.25 times the peak workload, with
   each slice drawing its own run's power. The scale ends at the top's share
   of 2.25%.

.. figure:: grid_ir_vss.png

   Static drop on the top's ``VSS``, as above.

The maps are drawn by ``scripts/ir_map.py`` (``make ir-maps``) from
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level,
worst node per square micron, scaled by 1.25.
