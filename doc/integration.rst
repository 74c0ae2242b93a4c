Jongsong-QPS integration
========================

Each of the chip's eight query pipelines is one ``qps_top`` block, an L-shaped
hard block in ASAP7 that holds four ``qps_slice`` instances and 25 register
files. It has one clock, one reset, two AXI4-Stream ports with their stall
vectors, and 16 scan chains. Supply comes from the bump array of the chip onto
the M9 mesh of the block. The eight blocks are identical, and everything below
is given for one block in orientation R0, in um from the lower-left corner of
its die. The figures come from the release build of 1.1
(``runs/signoff_08_release.rst``), which ``make signoff-record`` built from a
fresh clone, and from its sign-off runs, which end in SIGNOFF PASS at both
levels under ``--release``.


Outline and orientation
-----------------------

The die is a 1.5:1 rectangle less a notch at its top right, which holds the
PCIe controller (``flow/top/floorplan.tcl``). The block is built and signed
off in R0 only, and another orientation carries the pins, straps and bump
sites below with it.

.. list-table:: Outline of qps_top (release build of 1.1)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die, bounding box
     - 416.640 x 277.760
   * - notch
     - 166.656 x 124.992, from (249.984, 152.768) to (416.640, 277.760)
   * - outline, counter-clockwise
     - (0, 0), (416.640, 0), (416.640, 152.768), (249.984, 152.768), (249.984,
       277.760), (0, 277.760)
   * - core
     - about 1 um inside the die and the notch, bounding box (1.026, 1.080) to
       (415.638, 276.750)

No cell, wire or strap of the block lies in the notch. The database of the
block keeps a placement blockage and an obstruction on each layer over it, and
the supply straps under it end 1 um short of its edge. Over the L, the signals
of the block use the layers up to M7 and its supply mesh uses M8 and M9 to
within 1 um of the die edge. Chip wiring therefore does not cross the block.
Chip signals reach the block in the notch, and supply reaches it from above
through the bumps.


Pins
----

Signal pins sit on the two inner edges of the notch and are spread along each
edge from 2 um beyond the inside corner. The ingress side faces the DMA
engine, which abuts the vertical edge, and the egress side faces the result
writer across the notch (``flow/top/pins.tcl``).

.. list-table:: Signal pins (release build of 1.1)
   :header-rows: 1
   :widths: 26 22 52

   * - Edge
     - Pins
     - Placement
   * - vertical, x = 249.984
     - M4, 0.3 x 0.024, 0.336 pitch
     - Counted upward from the inside corner.
   * - horizontal, y = 152.768
     - M5, 0.024 x 0.3, 0.48 pitch
     - Counted rightward from the inside corner.

.. list-table:: Pin order (centres)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Edge
     - First centre
     - Last centre
   * - ``clk``
     - vertical
     - y = 154.956
     -
   * - ``rst_n``
     - vertical
     - y = 155.292
     -
   * - ``scan_en``
     - vertical
     - y = 155.628
     -
   * - ``scan_in[0]`` to ``[15]``
     - vertical
     - y = 155.964
     - y = 161.004
   * - ``dma_stall[0]`` to ``[7]``
     - vertical
     - y = 161.340
     - y = 163.692
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - vertical
     - y = 164.028
     - y = 164.364
   * - ``s_axis_tuser[0]`` to ``[31]``
     - vertical
     - y = 164.700
     - y = 175.116
   * - ``s_axis_tdata[0]`` to ``[255]``
     - vertical
     - y = 175.452
     - y = 261.132
   * - ``scan_out[0]`` to ``[7]``
     - horizontal
     - x = 252.252
     - x = 255.612
   * - ``m_axis_tdata[0]`` to ``[255]``
     - horizontal
     - x = 256.092
     - x = 378.492
   * - ``m_axis_tuser[0]`` to ``[31]``
     - horizontal
     - x = 378.972
     - x = 393.852
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - horizontal
     - x = 394.332
     - x = 394.812
   * - ``wr_stall[0]`` to ``[7]``
     - horizontal
     - x = 395.292
     - x = 398.652
   * - ``scan_out[8]`` to ``[15]``
     - horizontal
     - x = 399.132
     - x = 402.492

In the database of the block the supply pins are the M9 straps of the mesh,
1.8 um wide at a 6.0 um pitch, 69 for each net. ``VDD`` straps are centred at
x = 5.026 + 6 *k* and ``VSS`` straps at x = 2.026 + 6 *k*. Left of the notch
they run from y = 1.071 to 276.759, and under the notch they end at
y = 151.768. The abstract gives each net only the pieces of its straps under
its bump landings.


Supply and bumps
----------------

The block expects a bump wherever a 16 um landing on the 50 um bump array lies
on its M9 mesh and off the notch (``flow/top/bumps.tcl``). The array is
centred on the die, with bump centres at x = 33.32 + 50 *i* (*i* from 0 to 7)
and y = 13.88 + 50 *j* (*j* from 0 to 5). Of those 48 sites, nine lie over the
notch, which leaves 39 bumps, 19 on ``VDD`` and 20 on ``VSS``. The bump at
(33.32, 13.88) is ``VDD``, and the nets alternate in both directions.
*Jongsong-QPS power grid*, section Bump array, gives the net of each bump.

Each of the eight placements must put these sites on the bump array of the
chip. The array has an even number of columns and of rows. A placement
mirrored about one axis therefore finds ``VSS`` at the lower-left site where
R0 has ``VDD``, while R180 keeps the pattern.

.. list-table:: Power and static drop on the peak workload (release build of 1.1)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - power at TT, 0.7 V, slices included
     - 245.3 mW (an estimate, see Estimates)
   * - static drop on ``VDD``
     - 9.31 mV, 1.33% (limit 1.8%)
   * - static drop on ``VSS``
     - 10.2 mV, 1.46% (limit 1.8%)

Sign-off feeds each net at fixed points on the M9 straps under its bump
landings. These drops therefore leave out everything above the landing, such
as the bumps and the package. The limit is the share of the top in the 3% that the
specification allows at 1.25 times the peak workload (*Jongsong-QPS power
grid*, section IR-drop budget).


Clock
-----

``clk`` is the only clock pin. In functional mode it carries the 1.0 GHz core
clock, and in shift mode the tester's shift clock, which the clock controller
of the chip selects ahead of the pin. The clock tree of the block reaches
1,632 top flip-flops, the five queue register files and the four slices. It
clocks each slice pin ahead of the top flip-flops by the insertion delay of
the slice.

.. list-table:: Clock insertion and spread (release build of 1.1)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival at the top flip-flops
     - 494.0 ps
     - 372.2 ps
     - 302.7 ps
   * - top port registers about that mean
     - -21.3 to +30.1 ps
     - -18.0 to +32.7 ps
     - -17.8 to +34.6 ps
   * - slices' flip-flops about that mean
     - -27.3 to -12.1 ps
     - -21.1 to -10.6 ps
     - -17.8 to -8.5 ps
   * - slice insertion, ``clk`` pin to flip-flops
     - 237.3 ps
     - 178.7 ps
     - 145.7 ps

The mean arrivals are the figures of sign-off, and the spreads come from the
report of the flow on the routed top (``build/qps_top/6_final.rpt``). Taken
over the port registers of both levels, which includes the ``dn_stall``
register of slice 3 that ``wr_stall`` enters, the arrivals span 477.1 to 524.1
ps at SS and 286.8 to 337.2 ps at FF (``scripts/targets.tcl``). The clock pin
slew is 21.5 ps at TT.

The Liberty views of the top give ``clk`` a min_clock_tree_path and a
max_clock_tree_path at each corner, for the rising and the falling edge. The
min is the earliest arrival of the edge at any register clock pin of the
block, and the max the latest, over the top flip-flops, the queue register
files and the flip-flops inside the slices, which are reached through the
clock tree paths of the slice view. Both count from the ``clk`` pin with no
driver and no slew, without on-chip variation, as every arc of the view does.
``make model-check`` compares them with the latencies of the flat timing run
at SS and FF, which times the flip-flops of the slices in place, and fails on
a difference of more than 10 ps. That tolerance is a fifth of the 50 ps that
sign-off allows between a port register and the mean, and it covers the
insertion of the slice view, which is measured with an ideal edge at the
slice pin. The views of release 1.0 gave only the part
of the latency up to a slice pin (175.4 and 189.9 ps at SS, rising), which
``runs/top_13_clock_latency.rst`` explains. In the views of this build the
rising paths are 388.1 and 496.9 ps at SS and 240.6 and 328.5 ps at FF, at
most 5.3 ps short of the flat run.

The port budgets below count from the mean arrival at the registers of the
block. The clock tree of the chip must therefore balance ``clk`` as a sink
with the insertion above, so that the registers of the DMA engine and the
result writer are clocked at that mean. Skew and jitter between them must fit
in the uncertainty that the constraints of the block carry, 30 ps for setup
and 8 ps for hold.


Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes a two-stage
synchronizer in the top, and the constraints bound its delay from the pin to
the first stage to 1 ns, with no hold check. The chip must hold ``rst_n`` low
for at least 8 cycles with the clock running, and nothing is reset while the
clock is stopped. The first chunk accepted after reset is the one whose
metadata ``s_axis`` presents at the third rising edge of ``clk`` after
``rst_n`` rises, with its data at the fourth. ``dma_stall`` is all ones from
the third edge after ``rst_n`` falls to the third edge after it rises.
*Jongsong-QPS interface*, section Reset, gives the whole sequence at the
ports.


Port budgets and loads
----------------------

The budgets are the time taken outside the block, as input or output delays
from the mean clock arrival (``constraints/qps_top_func.sdc``,
``constraints/qps_top_shift.sdc``, ``signoff/qps_top.limits.toml``). The
inputs, ``clk`` included, are timed as driven by a ``BUFx4_ASAP7_75t_R``, and
the nets are held to a 320 ps transition.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 22 22 12 20

   * - Ports
     - Functional mode (max, min)
     - Shift mode (max, min)
     - Load
     - Outside the block
   * - ``s_axis_*``
     - input 400 ps, 0 ps
     - as functional
     -
     - DMA engine, abutting
   * - ``dma_stall[7:0]``
     - output 450 ps, 0 ps
     - as functional
     - 4 fF
     - DMA engine
   * - ``m_axis_*``
     - output 500 ps, 0 ps
     - as functional
     - 10 fF
     - result writer, across the notch
   * - ``wr_stall[7:0]``
     - input 450 ps, 0 ps
     - as functional
     -
     - result writer
   * - ``scan_in[15:0]``
     - input 400 ps, 0 ps
     - input 4.0 ns, 0 ns
     -
     - chip test access
   * - ``scan_out[15:0]``
     - output 500 ps, 0 ps
     - output 5.0 ns, 0 ns
     - 4 fF
     - chip test access
   * - ``rst_n``
     - 1 ns from pin to the synchronizer, no hold
     - as functional
     -
     - chip reset
   * - ``scan_en``
     - constant 0
     - constant 1
     -
     - chip test access

``wr_stall`` enters the ``dn_stall`` input register of slice 3 with no
register in the top. The stall rule of each port is given in *Jongsong-QPS
interface*, section Flow control.


Scan
----

The 16 chains run from ``scan_in[j]`` to ``scan_out[j]`` and hold 2,366 to
2,492 flip-flops each. ``scan_in`` enters on the ingress edge beside ``clk``.
``scan_out[0]`` to ``[7]`` leave at the inside corner of the egress edge, and
``scan_out[8]`` to ``[15]`` at its far end. With ``scan_en`` high the chains
shift on ``clk`` at up to 100 MHz. *Jongsong-QPS test* gives the chains,
their segments and their results.

``scan_en`` is held constant in each timing mode, so the constraints do not
time it. It reaches the SE pins of the scan flip-flops and the clock gates
through a tree of 700 buffers and inverters in the block and its slices.
``make scan-enable-delay`` measures its arrivals on the sign-off netlists and
parasitics with the 5% on-chip variation of the functional constraints. They
count from the input of the ``BUFx4_ASAP7_75t_R`` that drives the port, and
the spare flip-flops, whose SE is tied low, are left out. The block is timed
flat with its four slices, and the slice alone is given beside it.

.. list-table:: Arrival of ``scan_en`` at the SE pins (release build of 1.1)
   :header-rows: 1
   :widths: 12 10 24 27 27

   * - Level
     - Corner
     - SE pins
     - Rise, earliest to latest
     - Fall, earliest to latest
   * - qps_top
     - SS
     - 38,860 flip-flops
     - 109.8 to 2,601.4 ps
     - 115.3 to 2,672.6 ps
   * - qps_top
     - SS
     - 704 clock gates
     - 275.7 to 2,129.7 ps
     - 285.5 to 2,183.1 ps
   * - qps_top
     - FF
     - 38,860 flip-flops
     - 70.3 to 1,755.8 ps
     - 71.2 to 1,875.4 ps
   * - qps_top
     - FF
     - 704 clock gates
     - 168.2 to 1,424.7 ps
     - 172.5 to 1,519.2 ps
   * - qps_slice
     - SS
     - 9,307 flip-flops
     - 44.6 to 1,608.7 ps
     - 48.9 to 1,642.8 ps
   * - qps_slice
     - SS
     - 176 clock gates
     - 186.0 to 1,137.0 ps
     - 191.7 to 1,153.3 ps
   * - qps_slice
     - FF
     - 9,307 flip-flops
     - 22.8 to 1,076.3 ps
     - 23.2 to 1,146.6 ps
   * - qps_slice
     - FF
     - 176 clock gates
     - 118.9 to 745.2 ps
     - 121.7 to 790.4 ps

The tester or the test controller of the chip must leave at least 2,672.6 ps,
the latest arrival at SS, between an edge of ``scan_en`` and the next shift
or capture edge of ``clk``. This includes the fall of ``scan_en`` ahead of
each capture edge (*Jongsong-QPS test*, section Protocol).

On the other side, a change of ``scan_en`` must reach no SE pin before the
edge of ``clk`` that it follows has reached every register. ``make
scan-enable-delay`` times the rising edge of ``clk`` to the clock pin of
every flip-flop and clock gate with an SE pin in the same session as the
``scan_en`` arrivals, on the same basis: from the input of the port driver,
with the 5% on-chip variation of the functional constraints, late for the
clock and early for ``scan_en``. The least separation is the latest clock
arrival less the earliest SE arrival (``hold_side.tsv``), and the chip must
keep the larger of the two corners, plus the hold time of the flip-flop.
The chip's wiring up to the ``scan_en`` pin adds to it.

.. list-table:: Least separation on the hold side (release build of 1.1)
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - Level
     - Corner
     - Latest ``clk`` at a register
     - Earliest ``scan_en`` at an SE pin
     - Separation
   * - qps_top
     - SS
     - 558.9 ps
     - 109.8 ps
     - 449.1 ps
   * - qps_top
     - FF
     - 359.4 ps
     - 70.3 ps
     - 289.1 ps
   * - qps_slice
     - SS
     - 314.8 ps
     - 44.6 ps
     - 270.2 ps
   * - qps_slice
     - FF
     - 186.8 ps
     - 22.8 ps
     - 164.0 ps

For the block, timed flat with its slices, the SS figure binds. A change of
``scan_en`` must therefore come at least 449.1 ps after the edge of ``clk``
at the pin, plus the hold time of the flip-flop, so that no register sees it
before that edge. The latest clock and the earliest SE pin are both in the
ingress (``u_ingress/port_data[246]`` and ``[193]``). The slice rows count
from the slice's own ``clk`` and ``scan_en`` pins and do not apply at the
block.


Hand-off views
--------------

``make views`` writes the timing models and the abstract of each level and
collects them with its final products in ``build/<level>/handoff/``. Chip
integration needs those of ``qps_top``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``qps_top.gds``
     - The routed block with the slices' layouts merged in. The 25 register
       file cells are empty, because the kit has no layout for
       ``fakeregfile_128x64``.
   * - ``qps_top.lef``
     - The abstract of the L with the notch left free, the signal pins, and
       the supply pins on the M9 straps under the bump landings, one port a
       bump. The L is drawn on ``OVERLAP``, which the kit's technology LEF
       leaves commented out, so a reader must define that layer.
   * - ``qps_top_ss.lib``, ``qps_top_tt.lib``, ``qps_top_ff.lib``
     - Timing models, with the clock insertion on the ``clk`` pin. Each arc
       is moved to the timing of the sign-off run. A Liberty arc has one
       table, so the SS model holds the late clock-to-output and the FF model
       the early one: setup must be taken from the SS model and hold from
       the FF model.
   * - ``qps_top.v``
     - Netlist of the routed top, with the four slices as ``qps_slice``
       instances. The slice's netlist is in its own folder.
   * - ``qps_top_ss.spef``, ``qps_top_tt.spef``, ``qps_top_ff.spef``
     - Parasitics of the sign-off run for each corner. ASAP7 has one set of
       extraction rules, and the three carry the same parasitics.
   * - ``qps_top_func.sdc``, ``qps_top_shift.sdc``
     - The block's constraints of each mode. They source the sign-off
       command's ``/opt/signoff/sdc.tcl`` to count the port budgets from the
       mean clock arrival.


Estimates
---------

The register file ``fakeregfile_128x64`` has a typical Liberty view only (TT,
0.7 V). It is read as is at SS and FF and derated by 10% early and late in
place of the 5% on the other cells. The timing of a path that starts or ends
at a register file, in these views and in the figures above, is therefore an
estimate.

Its power is counted at its Liberty figure of 5.5 mW for each macro on the
peak workload, against the 3 mW that the specification takes. The 25 register
files account for about 138 mW of the 245.3 mW of the block, and the power and
both static drops are estimates.

Sign-off of the top times the slices by their Liberty views. Flat timing of
both levels together, from their netlists and parasitics, meets every check
in both modes at SS and FF. Its least margin is +4.4 ps of hold at FF
(*Jongsong-QPS test*, section Shift-mode timing).
