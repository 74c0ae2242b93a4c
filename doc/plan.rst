Jongsong-QPS plan
=================

Jongsong-QPS is one multi-stream query pipeline of a data-center analytics
offload chip, which has eight of them. It takes 256-bit chunks of eight
interleaved streams from the DMA engine, filters, sorts and aggregates them in a
chain of four identical slices, and hands them to the result writer at one
chunk per cycle, which is 256 Gb/s at 1.0 GHz. It is built in ASAP7 as two
levels: the hardened slice ``qps_slice``, placed four times, and the top
``qps_top``. The design holds about 113,000 placed cells and 25 two-port
128 x 64 SRAM macros. The RTL is SystemVerilog. The flow is
OpenROAD-flow-scripts through synthesis, followed by the project's own Tcl
stages for floorplan, power grid, placement, scan stitching, clock tree,
routing, ECO, GDS and views.

What is seen at the ports and registers of both levels is specified in
``doc/interface.rst``. This document gives the structure, the budgets and the
physical plan behind it.


Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Level
     - Module
     - Function
   * - top
     - ``qps_reset_sync``
     - Two-stage reset synchronizer. Its second stage resets the top and
       drives the ``rst_n`` port of every slice.
   * - top
     - ``qps_ingress``
     - ``s_axis`` port registers, chunk classes, framing state and TLAST
       check per stream, flush on error, per-stream count and ``dma_stall``.
   * - top
     - ``qps_ingress_queue``
     - Eight 16-entry stream queues in one 128 x 320 store of five
       ``qps_tpram``, addressed by {stream, slot}.
   * - top
     - ``qps_dispatcher``
     - Round-robin choice of one chunk per cycle, with a claim for streams
       passed over while slice 0 held them.
   * - top
     - ``qps_egress``
     - Realigns metadata and data of slice 3 onto the ``m_axis`` registers
       and drops free chunks.
   * - slice
     - ``qps_setup_decoder``
     - Module ID match and per-stream register writes at each unit's stage.
   * - slice
     - ``qps_range_filter``
     - Eight fields against per-stream bounds under a field mask.
   * - slice
     - ``qps_sort_network``
     - Sorts the eight 32-bit fields of a chunk.
   * - slice
     - ``qps_aggregator``
     - Per-stream count, 64-bit sum, minimum and maximum, written as a footer
       into a closing chunk.
   * - slice
     - ``qps_stall_buffer``
     - Output stage with capture, refill and swap, and a 16-chunk store per
       stream in one 128 x 320 store of five ``qps_tpram``.
   * - both
     - ``qps_tpram``
     - Wrapper of the two-port macro ``fakeregfile_128x64`` with full write
       mask.
   * - both
     - ``qps_clock_gate``
     - Wrapper of ``ICGx1_ASAP7_75t_R`` with ``SE`` tied to ``scan_en``.

The macro is 8.36 x 33.6 um with every pin on its left edge in M4. The model
shipped with the kit has the wrong ports, so the RTL simulates the macro with
its own behavioural model in ``rtl/macro/``. A read samples address and enable
at the clock edge and its data is valid 218 ps later. A read and a write of one
address at the same edge give no defined read data. The macro has a typical
Liberty view only (TT, 0.7 V), so every timing and power figure that involves it
is an estimate.

In a store of five macros, macros 0 to 3 hold ``data[255:0]`` and macro 4
holds the 32 metadata bits. Clock gates serve the per-stream setup registers
and the per-stream aggregator state.

``SORT_KEYS`` is 8. The network is a Batcher odd-even merge of 19
compare-exchange elements in 6 levels, two levels per cycle. Trial synthesis
may set a value from 4 to 8, but below 8 a sorting chunk needs the network for
two cycles and the fixed-latency pipeline has no slot for the second. A value
below 8 is taken only after its pacing (a free slot reserved behind each
sorting chunk from the dispatcher onward) is designed and reviewed, and the
throughput target then holds only for streams that do not sort.


Slice pipeline
--------------

Stages are counted from the ``up_meta`` input register. At every stage the
metadata is one cycle ahead of its data, so each stage decodes the stream and
looks up its per-stream settings in the metadata cycle, before the data
arrives. The depth from the input register to the output stage is P = 8.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Stage
     - Name
     - Work in the metadata cycle
   * - 0
     - input
     - Stream decode, setup match against ``module_id``, free test.
   * - 1
     - setup
     - Register index decode for a setup chunk.
   * - 2
     - filter compare
     - Sixteen bound compares. Filter registers written.
   * - 3
     - filter reduce
     - Mask and reduce. A failing chunk becomes empty.
   * - 4
     - sort 1
     - Compare-exchange levels 1 and 2. ``sort_en`` written.
   * - 5
     - sort 2
     - Levels 3 and 4.
   * - 6
     - sort 3
     - Levels 5 and 6.
   * - 7
     - aggregate
     - Per-stream state update and footer. ``agg_en`` and ``agg_field``
       written. A taken setup chunk becomes free.
   * - 8
     - output
     - Hold test per stream, capture, refill or swap, store read issued.

Each unit reads its enable in its own stage. A lookup of every enable in stage
0 would give the chunk right behind a setup chunk the old value, because the
setup chunk writes the register one or more stages later.

The output stage must present a refilled chunk's metadata in the metadata
cycle, before the store can answer. Head registers (8 x 32 bits) therefore hold
the oldest metadata of each stream. The data read is issued in the metadata
cycle, with the address registered by the macro at the edge that ends it, and
the data arrives 218 ps into the data cycle, into the ``dn_data`` register.
After a refill the head register is loaded from a read of the next entry's
metadata in macro 4 at the same edge, or from the arriving metadata when the
store of the stream was empty. A read of an entry written at the same edge or
the edge before is served from the capture registers.


Lead cycle
~~~~~~~~~~

On the chain a chunk's metadata is one cycle ahead of its data, and every
stage of a slice keeps that offset. A stage decodes the metadata in the cycle
before the data reaches it and loads the result at the edge that brings the
data in, so the per-stream work on the data can start in the next cycle. Three
results must be in place by that edge: the free test, the stream decode and
the stall lookup.

Cycles are counted from the metadata cycle *m* of a chunk at ``up_meta`` of the
slice, whose data is at ``up_data`` in cycle *m* + 1. A chunk that is not held
keeps this timing through every stage.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - Result
     - Register
     - Loaded at edge
     - Value
   * - Free test
     - ``decoder.lead_valid`` in ``qps_setup_decoder``
     - *m* + 1
     - High when ``up_valid`` was high in cycle *m* and the chunk is not free.
       The same edge loads ``input_data``.
   * - Stream decode
     - ``aggregator.stream`` (8 bits, one-hot) in ``qps_aggregator``
     - *m* + 8
     - Bit *s* high for the stream *s* of ``up_meta[2:0]`` in cycle *m*. The
       same edge loads the sort network's output, which is the aggregator's
       data input.
   * - Stall lookup
     - ``stall_buffer.capture_valid`` in ``qps_stall_buffer``
     - *m* + 9
     - High when the chunk still reaches the output stage as valid (it is not
       free, not dropped by the filter and not a setup chunk taken by the
       slice) and its stream is held or some stream is ready. A stream is
       held when ``dn_stall`` was high in one of cycles *m* + 6 to *m* + 8 or
       its store is not empty in cycle *m* + 9, and ready when its store is
       not empty and it is not held for ``dn_stall``. The same edge loads the
       aggregator's data output, which is the output stage's data input.

A register loaded one edge later than this table gives the wrong value to the
chunk whose data has just arrived, so each row is checked in simulation and in
timing.

The checker ``tb/qps_lead_cycle_checks.sv``, bound into every slice, checks
every row on every transfer of every testbench run with the assertions
``lead_free_test``, ``lead_stream_decode`` and ``lead_stall_lookup``. They
name registers inside the slice, which netlists do not keep, so the checker is
built with the testbench for RTL runs only (``make lead-cycle-bench``). Each
has a bad case that delays its register by one cycle in a copy of the RTL and
must stop the run on that assertion (``make lead-cycle-case``). The setup
slack into each register at the slow corner, on the signed-off slice with its
parasitics, is reported by ``make lead-cycle-slack`` and must not be negative.

The same checker holds the stall store's round robin to its bound
(*Jongsong-QPS interface*, Stall store) with ``lead_store_wait``: a ready
stream must leave within 15 cycles in a row in which it is ready. A second
checker, bound to the dispatcher, holds an eligible stream to the same bound
with ``lead_dispatch_wait``. The bad cases keep the pointer of the store or of
the dispatcher on the stream that it has just chosen, and run
``+test=stall_fairness``.


Stall budget
------------

A slice store must take every chunk of a stream that can still arrive after the
slice raises ``up_stall`` for it. Following Equation (5.1) of *Pipeline for
Dynamic Stream Processing*, section 5.1.1, that number is

   R = Lstop + Lhop + P <= 16

with Lstop = 4 (the specification's limit from a stall rising to its sender
stopping), Lhop = 2 (the sender's output register and the slice's stage 0) and
P = 8 (stages 1 to 8). When ``up_stall[s]`` is loaded high at the edge that
ends cycle *h*, the chunks in stages 0 to 8 and in the sender's output register
are already past the stall, and the sender may send four more, so R = 4 + 2 +
8 = 14 chunks of *s* can still reach the output stage from cycle *h* on.

``up_stall[s]`` is loaded high while ``dn_stall_r[s]`` is high or the store
holds two or more chunks of *s*. The store gains at most one chunk at each
edge, so it holds at most one chunk of *s* when ``dn_stall_r[s]`` raises the
stall and exactly two when the backlog raises it. The store then holds at
most 2 + 14 = 16 chunks of *s*, with no entry spare. The dispatcher and the
slices stop one cycle inside the stall rule, so in the RTL a store of slice 0
holds at most 15 chunks of a stream and a store of slices 1 to 3 at most 14,
which the bench measures at the ports (``+test=store_bound``). A stall raised by a
single stored chunk would stop the stream upstream each time the output stage
stores one of its chunks in place of another stream's (*Jongsong-QPS
interface*, Stall store), so one chunk is allowed without a stall.

No stored chunk waits for a free slot. While any stored chunk of a slice may
leave, every slot leaving the slice carries one, and the chunk that arrives in
that slot is stored in its place. A stream that may leave a slice for only a
few cycles at a time, such as one whose writer stalls it one cycle in every
four, leaves in those cycles whatever the other streams send, and the
dispatcher sends no free slot for it.

The dispatcher and every store share one choice rule, so that a stream
stalled in some cycles keeps its share and no other stream loses its own. A
pointer turns over the streams, and a stream that the pointer passes while it
is held (at the dispatcher) or blocked with chunks stored (in a store) claims
the next slot in which it may move. A slot taken by a claim leaves the pointer
where it was. A stream regains a claim only when the pointer passes it again,
so a stream stalled one cycle in every few takes one slot for each turn and no
more, however many streams are stalled in turn. From the first of a run of
cycles in which a stream may move, the pointer takes or passes each of the
other seven at most once before it reaches that stream, and each of them takes
at most two slots, one on a claim held before and one on its turn or on the
claim that its turn left. An eligible stream at the dispatcher takes a slot,
and a ready stream in a store sends, within 15 cycles in a row in which it may
move. With every stream busy, each takes about an eighth of the slots.

The ingress queue holds 16 chunks per stream. The count is updated from the
registered metadata, and ``dma_stall`` is loaded from the next value of the
count at the same edge as the count. The port register and ``dma_stall`` are
therefore the two registers between the ``s_axis`` pins and the stall. If the
chunk that brings the count of *s* to the threshold T is on the pins in cycle
*m*, the count shows T and ``dma_stall[s]`` is high from cycle *m* + 2. The
chunk of cycle *m* + 1 is sent before the stall rises, and the stall rule lets
the DMA engine send four more, in cycles *m* + 2 to *m* + 5. So T + 1 + 4 <= 16,
and T = 10 leaves one entry spare.

On the egress hop ``wr_stall`` enters slice 3's ``dn_stall`` input register
directly, and slice 3 and the egress together stop a stream within the 4 cycles
counted at the ``m_axis`` pins with no cycle to spare. A register on
``wr_stall`` in the top would break the limit.

The stall and replay rules are model-checked in two Murphi models:
``model/murphi/chain.m`` (chain messages with dispatcher, slices and egress)
and ``model/murphi/output_stage.m`` (one output stage cycle by cycle with head
registers, bypass and read latency). ``make model`` runs them.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 18 40

   * - Mode
     - SDC clock
     - Port
     - Period
     - Uncertainty
     - Use
   * - func
     - ``clk``
     - ``clk``
     - 1.0 ns
     - 30 ps setup, 8 ps hold
     - Functional operation, ``scan_en`` low.
   * - shift
     - ``scan_clk``
     - ``clk``
     - 10.0 ns
     - 30 ps setup, 8 ps hold
     - Scan shift, ``scan_en`` high.

The chip's clock controller selects the tester's shift clock ahead of ``clk``,
so the block has one clock port and the two modes are exclusive. The shift
clock is asynchronous to the core clock at the chip, which does not matter
inside the block. Both modes are timed at SS (0.63 V, 100 C) and FF, with 5%
OCV derate early and late on cells and nets and 10% on the macro, whose view is
typical-only. ASAP7 SDC units are ps and fF. The RTL uses synchronous reset only
because no ASAP7 scan flip-flop has an asynchronous reset.


Scan
----

Every flip-flop is on a scan chain. A slice has 8 chains, and the top has 16 of
at most 3,000 flip-flops each. Top chain *j* runs through chain *j* of slices 0
and 1 for *j* from 0 to 7, and through chain *j* - 8 of slices 2 and 3 for *j*
from 8 to 15, and the flow adds a segment of top flip-flops to each. No chain
ends on the first stage of the reset synchronizer.

The flip-flop counts below are estimates from the RTL structure.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Group
     - Flip-flops
   * - Slice setup registers (8 streams x 526 bits)
     - 4,208
   * - Slice aggregator state (8 streams x 178 bits)
     - 1,424
   * - Slice pipeline and port registers
     - about 3,200
   * - Slice stall buffer (head, capture, pointers)
     - about 950
   * - One slice
     - about 9,800
   * - Top
     - about 2,000

A slice chain then holds about 1,230 flip-flops, and a top chain about
2 x 1,230 + 2,000 / 16 = 2,585, under the 3,000 limit. The 16 chains hold
48,000 in all against about 41,000. A slice can grow to
8 x (3,000 - 125) / 2 = 11,500 flip-flops before a top chain passes the limit.


Spare cells
-----------

Both levels hold clusters of spare cells, so that a fix found after the base
layers are made needs new metal and via masks only. A cluster stands in one
row and holds enough gates for a small fix of its own and one scan flip-flop.
Every cell is low Vt, the flavor of the flip-flops and of most of the logic
that synthesis maps, so a spare has the delay of the gates that it joins or
replaces. The drives are the smallest that the flow uses, because the ``*xp*``
cells are kept out of the flow. ASAP7 has no 2:1 mux, so AOI22 with one of the
inverters serves as one.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Cell
     - Count
     - Use
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Gating, or a mux with three of them.
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - Gating with active-low terms.
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - Polarity, select of a mux.
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - Delay on a hold path, or a split load.
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - A term added to an enable.
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - A term added to an enable.
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 2:1 mux with an inverter.
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - Compare or parity bit.
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - A register added to a path.
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Holds every input of the cluster low.

A cluster is 5.562 um wide and takes 1.50 um2. Its cells are named
``spare_cNN_TYPE_K`` (``spare_c07_nand2_1``), its tie cell ``spare_cNN_tie`` and
the tie net ``spare_cNN_lo``. The flow, the checks and the metal-only ECO find
them by the prefix ``spare_``.

Placement
~~~~~~~~~

The clusters are placed by the flow right after global placement, locked, and
the legalizer moves the logic off them. A point that falls on a macro moves to
the nearest free row, and adds no cluster where one already stands within half
a pitch.

In the slice the points lie on an 8 x 7 grid over the core, at a pitch of
14.80 x 16.62 um, through the compare-exchange network and the rest of the
logic alike. The register files take the bottom right of the core and the
channels between them hold no rows. Of the ten points over them, two give
clusters in the rows beside the first register file and eight add none,
because the next row of the grid covers the rows above the register files.
That leaves 48 clusters.
Every row site must lie within 20 um (Manhattan, to the centre of a cluster)
of a spare. This is the distance at which a pitch of about 15 um, the pitch
that the count below sets, still covers the rows above the register files and
the core's corners.

At the top the 19 clusters lie where global placement puts the top's own
logic and on the chain's path round the L's corner:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Region
     - Clusters
     - Points
   * - T1
     - 9
     - A 3 x 3 grid over the area right of slice 0 and above slice 2, up to
       the notch (ingress, ingress queue, dispatcher).
   * - channel crossing
     - 1
     - Right of the gap between slices 0 and 1, at the reset synchronizer and
       the foot of the dispatcher.
   * - egress
     - 4
     - Three in the channel between slice 3 and the right edge, beside slice
       3's down side where the egress registers sit, and one in the channel
       under the notch on the way to the ``m_axis`` pins.
   * - left channel
     - 3
     - Beside slice 0's down side, at the turn between slices 0 and 1, and
       beside slice 1's up side.
   * - channels
     - 2
     - One in the channel between slices 1 and 2 and one between slices 2
       and 3, at mid height.

Every top cell that carries logic must lie within 45 um of a cluster. The
T1 grid's pitch of 38.3 x 43.5 um leaves up to 41 um from a grid point to the
corner of its square. Tie cells, which hold constants such as the slices'
``module_id`` straps, and the buffers that the flow adds (clock tree, skew
trims, port, repair and hold buffers) are not counted.

Count
~~~~~

The aim is 1.5 to 2% of each level's standard cells, taps and fill not
counted. The slice's 48 clusters hold 576 spare cells and 48 tie cells, and
the top's 19 hold 228 and 19.

Held cells
~~~~~~~~~~

Every input but the flip-flop's clock is tied low by the cluster's one tie
cell, which drives the cluster's 26 inputs, at most 27 fF with the wire
(extracted, at SS) against its 46 fF limit. Outputs are left open. The gates, the tie cell and the tie
net are marked ``dont_touch`` when they are placed, so that no repair resizes,
buffers or removes them. The tree builder stops on a flip-flop marked
``dont_touch`` (ODB-0370), so the spare flip-flops are marked once the clock
tree is built.

In the slice each spare flip-flop's clock pin is on the clock net before the
tree is built, so it hangs on its nearest clock leaf, and an ECO that uses it
needs no new clock wire. At the top the clusters in the channels lie far from
any register, and a first build with their flip-flops on the clock net moved
the registers' mean clock arrival at SS from 461 to 707 ps, with port
registers up to 222 ps off it. The top's spare flip-flops therefore leave the
clock net while the tree is built. Afterwards one that lies within 30 um of a
leaf buffer joins that leaf (12 of 19), and the others have their clock tied
low with their other inputs, so an ECO that uses one of those must also run
a clock wire to a leaf. A spare flip-flop is on no scan chain. A chain through it would give the tester
a bit that holds nothing, and an ECO that used it would have to stitch the
chain again. The scan shift check counts the spare flip-flops by name apart
from the chains, and the chain lengths in the scan section are those without
them.


Physical plan
-------------

Outline
~~~~~~~

The die is an L, a W x H rectangle with W = 1.5 H less the top-right notch of
0.4 W x 0.45 H that holds the PCIe controller. Channels between and around the
slices are 12 um, the specification's maximum.

The slice area follows from 54% utilization. With 24,000 cells of about
0.18 um2 (4,320 um2) and five macros of 281 um2 (1,405 um2), a slice needs
(4,320 + 1,405) / 0.54 = 10,600 um2. Its shape follows from both arms of the L.
Three slices and four channels run across the bottom arm and two slices and
three channels up the left side:

   W = 3w + 48,  H = 2h + 36

With W = 1.5 H this gives 3w + 48 = 3h + 54, so w = h + 2. Then
h (h + 2) = 10,600 gives h = 102 and w = 104. The first cut is a
104 x 102 um slice, a 360 x 240 um die and a 144 x 108 um notch. Every figure
in this section rests on the cell count and cell size estimates, and the
outline is refitted from the measured slice area at RTL freeze.

At RTL freeze the scan netlist of the slice holds 5,458 um2 of cells and
1,405 um2 of macros. In the first routed slice, sized at 54% of that area,
repair, the clock tree and hold buffers brought the utilization to 55.9%
placed and 60.7% routed, so the core is now sized at 50% of the scan
netlist's area, for about 52% placed and 56% routed. That gives a
118.4 x 116.4 um core and a 122.7 x 120.7 um slice with its 2.16 um margin,
and ``flow/top/floorplan.tcl`` derives the die and the notch from the slice's
abstract by the relations above.

The outline goals in the limits files (``die_area_um2``) follow from the same
relations at the specified 54% utilization, with the routed slice's cell area
of 6,282 um2 (slice run 07) and the macros' 1,405 um2:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Derivation
     - Goal
   * - ``qps_slice``
     - (6,282 + 1,405) / 0.54 = 14,234 um2 of core, about 118.3 x 120.3 um,
       so 122.6 x 124.6 um with the 2.16 um core margin
     - at most 15,300 um2
   * - ``qps_top``
     - W = 3 x 124.6 + 48 = 421.8 um, H = 2 x 122.6 + 36 = 281.2 um,
       bounding box
     - at most 118,700 um2

The refitted slice of 122.742 x 120.690 um has 14,813.7 um2, and the
415.830 x 277.220 um die has 115,276 um2 of bounding box, so both levels meet
their goals.

Regions
~~~~~~~

Coordinates are in um for the first cut, with the origin at the lower-left
corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Place
     - Contents
   * - T1
     - x 128 to 216, y 126 to 240 (88 x 114)
     - ``s_axis`` and ``dma_stall`` pins on the notch's vertical inner edge,
       ingress, ingress queue with its five macros, dispatcher, reset
       synchronizer.
   * - slice 0
     - x 12 to 116, y 126 to 228, mirrored
     - Up side facing T1. The chain flows right to left.
   * - left channel
     - x 0 to 12
     - Chain from slice 0 down to slice 1, the turn at the corner of the L.
   * - slice 1
     - x 12 to 116, y 12 to 114
     - The chain flows left to right.
   * - slice 2
     - x 128 to 232, y 12 to 114
     - The chain flows left to right.
   * - slice 3
     - x 244 to 348, y 12 to 114
     - Under the notch. The chain flows left to right.
   * - T2
     - y 114 to 132 over slice 3 (18 um)
     - Egress, with ``m_axis`` and ``wr_stall`` pins on the notch's
       horizontal inner edge.
   * - channels
     - 12 um between and around the slices
     - Chain and stall wires between regions.

T1 holds about 17,000 cells (3,060 um2) and five macros (1,405 um2), which is
about 45% of its 10,032 um2 (an estimate). In T1 the queue macros sit away from
the inside corner, where drop peaks.

Inside a slice the up side is on the left edge and the down side on the right
edge. The five store macros sit along the bottom edge at the output end, pins
facing the core, each with a routing channel at its pin edge. Placement is
written as scripts that find objects by query.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layers
   * - slice
     - M1 to M6 for signals and supply. M1 and M2 rails, M5 and M6 straps,
       supply pins on M6.
   * - top
     - Signals up to M7. M7 straps over the slices, M8 and M9 for the supply
       only.


Power plan
----------

Supply comes from the chip's bump array at 50 um pitch, with no bumps over the
notch, so the drop peaks at the inside corner of the L. The top grid is a mesh
on M8 and M9 fed at every bump, with M7 straps that cross the slices' M6 supply
pins at the pitch that the grid specification states. In the chip a slice's
current enters only where a top M7 strap crosses its M6 pins, so the slice's
own IR run is fed at those crossings (``power.sources``) and not along the
whole length of its pins.

The specification allows a static drop of 3% of the supply per rail at 1.25
times the peak workload. The drops of the two levels add, so the limit is
shared, with 0.75% in a slice and 2.25% on the top, which carries the current
of all four slices from the bumps and around the notch. Static drop is linear
in current, so each share is judged on the peak workload itself at 1/1.25 of
its size.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Share at 1.25 x peak
     - Limit at peak
   * - slice
     - 0.75%
     - 0.6%
   * - top
     - 2.25%
     - 1.8%

The peak workload is all eight streams sorting random keys, a chunk every
cycle, with stall stores filling and draining at once. Each SRAM macro is
counted at 3 mW at 1 GHz.


Port budgets
------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Ports
     - Budget in func mode
     - Reason
   * - ``s_axis_*``
     - input delay 400 ps
     - The DMA engine abuts.
   * - ``m_axis_*``
     - output delay 500 ps, load 10 fF
     - The result writer is across the notch.
   * - ``dma_stall``
     - output delay 450 ps
     - Stall vector to the DMA engine.
   * - ``wr_stall``
     - input delay 450 ps
     - Stall vector from the result writer.
   * - every port
     - driven by ``BUFx4_ASAP7_75t_R``, load 4 fF unless stated above
     -

``rst_n`` goes only to the first stage of the reset synchronizer and has no
timing relation to ``clk``, so it has no input delay.

Slice
~~~~~

Every slice port except ``clk`` and ``scan_en`` has a boundary flip-flop, so
the budget comes from the hop between two slice flip-flops across a channel,
which has one 1000 ps cycle. It is split into 400 ps inside the sending slice,
200 ps for the channel and top buffering, and 400 ps inside the receiving
slice. Each side's delay outside the slice is the other side plus the channel,
200 + 400 = 600 ps, and the clock uncertainty comes out of the slice's own
400 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget in func mode
   * - ``up_valid``, ``up_meta``, ``up_data``, ``dn_stall``
     - input delay 600 ps
   * - ``dn_valid``, ``dn_meta``, ``dn_data``, ``up_stall``
     - output delay 600 ps

The ``wr_stall`` path is the tightest use of this split. Of the 1000 ps, 450 ps
are outside the top, 30 ps are uncertainty and up to 370 ps are inside slice 3,
which leaves 150 ps from the pins in T2 to slice 3's ``dn_stall`` pins.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Figure
   * - Clock
     - 1.0 GHz at SS in func mode. 100 MHz in shift mode. Setup and hold met
       at SS and FF in both modes.
   * - Throughput
     - One chunk per cycle at ``m_axis`` with the DMA engine sending every
       cycle and no ``wr_stall`` (FIGURE ``chunks_per_kcycle`` at least 1000).
   * - Size
     - 29,493 cells per slice at ``SORT_KEYS`` = 8 and 5,911 in the top,
       measured by synthesis at RTL freeze, against estimates of 24,000 and
       17,000. 25 macros in all.
   * - Utilization
     - 54% in the slices. Top channels at most 12 um.
   * - Vt
     - SLVT at most 32% of cells.
   * - IR drop
     - Per rail, 0.6% in a slice and 1.8% on the top at the peak workload.
   * - Stall
     - Every sender stopped within 4 cycles of its stall bit rising.
   * - Lead cycle
     - Stream decode, stall lookup and free test done in the metadata cycle.
   * - Scan
     - Full scan, 8 chains per slice, 16 top chains of at most 3,000
       flip-flops.
   * - Layers
     - Slices M1 to M6, top signals up to M7, M8 and M9 for supply.

The slice is over its estimate because only eight sort keys keep one chunk
per cycle for sorting streams (``runs/sizing_01_sort_keys.rst``). The top is
under its estimate because its queue storage lies in five register files,
which leaves 1,664 flip-flops for the port registers, the per-stream framing
state and the egress alignment. No logic was added to reach an estimate. The
limits files give each level a cell ceiling of twice its estimate (48,000 and
34,000), which the sign-off size check applies, and the outline goals above.

RTL freeze
----------

The RTL is frozen at commit ``a21be57``, whose only change after the first
RTL was simulation code: the slices' assertions start at the first reset, so
that the gate-level runs of the top, which start every register at a random
value, pass. From freeze on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The refitted outline is a
122.742 x 120.690 um slice and a 415.830 x 277.220 um die with a
166.332 x 124.749 um notch, within the outline goals of the limits files.
