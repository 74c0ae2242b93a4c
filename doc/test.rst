Jongsong-QPS test
=================

Jongsong-QPS is built for full scan. Every flip-flop of both levels is a mux-D
scan flip-flop, and the flow stitches them into 8 chains in each ``qps_slice``
and 16 chains in ``qps_top``, where each chain runs through two slices and
ends in a segment of top flip-flops. The chains shift on ``clk`` while
``scan_en`` is high. The figures below come from the clean build (commit
e3fafcd), in which ``make signoff`` built both levels from a fresh checkout,
and from the checks that ran on its final databases.


Scan architecture
-----------------

Synthesis keeps the scan flip-flops (``SDF*``), the clock gates (``ICG*``) and
``DFFHQx4``, which has no scan twin, out of its cell choice. After the power
grid, the flow replaces each ``DFFHQNx<drive>`` with the ``SDFHx<drive>`` of
the same drive and Vt flavor (``flow/slice/scan_replace.tcl``,
``flow/top/scan_replace.tcl``). Like the DFFHQN, the SDFH has a QN output
only, and the logic is unchanged while ``scan_en`` is low. Its ``SE`` pin is
connected to the ``scan_en`` port. The stage stops with an error on any other
sequential cell except a clock gate, which keeps a flip-flop without a scan
twin out of placement.

The chains are stitched on the placed design, after global placement in the
slice (``flow/slice/scan_stitch.tcl``) and after detailed placement at the top
(``flow/top/scan_stitch.tcl``). Each SDFH inverts, and a chain of odd length
delivers its pattern inverted at ``scan_out``.

The slice has 176 clock gates (``qps_clock_gate``, an ``ICGx1_ASAP7_75t_R``)
on the per-stream setup registers and the aggregator state. The RTL ties the
``SE`` pin of each gate to ``scan_en``. With ``scan_en`` high the gates pass
the clock, and the gated flip-flops shift with the others. The top has no
clock gates.

``scan_en`` is buffered by the flow as an ordinary signal. It is held constant
in each timing mode (case analysis 0 in the functional mode and 1 in shift
mode), and its delay is therefore timed in neither.

.. list-table:: Scan cells in the final databases of the clean build
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``qps_slice``
     - ``qps_top``
     - Block
   * - ``SDFH`` flip-flops
     - 9,299
     - 1,664
     - 38,860
   * - chains
     - 8
     - 16
     - 16
   * - ``scan_en`` buffers
     - 167
     - 41
     - 709
   * - clock gates (``SE`` on ``scan_en``)
     - 176
     - 0
     - 704

Shift uses the ``clk`` port. The clock controller of the chip selects the
tester's shift clock ahead of ``clk`` (*Jongsong-QPS plan*, section Clocks and
modes), and one clock tree serves both modes. Shift mode is timed at 100 MHz
(``scan_clk``, 10 ns) with the functional uncertainty of 30 ps for setup and 8
ps for hold. At the top, ``scan_in`` has an input delay of 4.0 ns and
``scan_out`` an output delay of 5.0 ns in shift mode. At the slice, the scan
ports keep their functional 600 ps. Reset is synchronous and does not disturb
shifting.


Chains
------

Slice
~~~~~

The flip-flops of the slice are split by height into eight bands of equal
count, chain 0 at the bottom. Each band is walked left to right in columns 5
um wide, up one column and down the next, from ``scan_in[k]`` on the left (up)
edge to ``scan_out[k]`` on the right (down) edge. Both pins are on M4 at the
same height, among the stream pins.

.. list-table:: Slice chains (clean build)
   :header-rows: 1
   :widths: 10 16 30 16 14 14

   * - Chain
     - Input
     - Band (y of its flip-flops, um)
     - Output
     - Flip-flops
     - Shift
   * - 0
     - ``scan_in[0]``
     - 2.4 to 33.2
     - ``scan_out[0]``
     - 1,162
     - pass
   * - 1
     - ``scan_in[1]``
     - 32.7 to 47.8
     - ``scan_out[1]``
     - 1,162
     - pass
   * - 2
     - ``scan_in[2]``
     - 47.2 to 61.0
     - ``scan_out[2]``
     - 1,163
     - pass
   * - 3
     - ``scan_in[3]``
     - 60.5 to 72.4
     - ``scan_out[3]``
     - 1,162
     - pass
   * - 4
     - ``scan_in[4]``
     - 71.8 to 85.0
     - ``scan_out[4]``
     - 1,162
     - pass
   * - 5
     - ``scan_in[5]``
     - 84.5 to 95.0
     - ``scan_out[5]``
     - 1,163
     - pass
   * - 6
     - ``scan_in[6]``
     - 94.5 to 105.3
     - ``scan_out[6]``
     - 1,162
     - pass
   * - 7
     - ``scan_in[7]``
     - 104.5 to 118.3
     - ``scan_out[7]``
     - 1,163
     - pass

Top
~~~

Top chain *j* enters at ``scan_in[j]``, runs through chain *j* of slices 0 and
1 for *j* from 0 to 7 and through chain *j* - 8 of slices 2 and 3 for *j* from
8 to 15, and then through a segment of top flip-flops to ``scan_out[j]``. The
top segment comes last so that each slice input keeps the driver that the RTL
gives it, and the netlist stays equivalent with ``scan_en`` low. Chains 0 to 7
take the flip-flops left of the notch (T1 and the channels) in eight bands by
height, lowest first, and chains 8 to 15 the egress flip-flops in the right
arm. Each band is first walked in strips 5 um wide. After the clock tree is
built, each top segment keeps its flip-flops and its ends but is reordered
leaf by leaf, from the clock leaf that is latest at SS to the earliest, so
that a hop between leaves goes to an earlier clock (``flow/top/cts.tcl``).
The flip-flops of one leaf keep their order from the strips.

Both stages of the reset synchronizer are on the top segment of chain 0, and
the second stage follows the first directly (the 10th and 11th of its 168
flip-flops). No chain therefore ends on the first stage, and the first stage
feeds no other flip-flop.

.. list-table:: Top chains (clean build)
   :header-rows: 1
   :widths: 7 11 22 30 11 11 8

   * - Chain
     - Input
     - Slice segments, in order
     - Top segment
     - Flip-flops
     - Output
     - Shift
   * - 0
     - ``scan_in[0]``
     - slice 0 chain 0, slice 1 chain 0
     - 168: reset synchronizer (2), dispatcher
     - 2,492
     - ``scan_out[0]``
     - pass
   * - 1
     - ``scan_in[1]``
     - slice 0 chain 1, slice 1 chain 1
     - 168: dispatcher, ingress
     - 2,492
     - ``scan_out[1]``
     - pass
   * - 2
     - ``scan_in[2]``
     - slice 0 chain 2, slice 1 chain 2
     - 167: dispatcher, ingress
     - 2,493
     - ``scan_out[2]``
     - pass
   * - 3
     - ``scan_in[3]``
     - slice 0 chain 3, slice 1 chain 3
     - 168: dispatcher, ingress, ingress queue
     - 2,492
     - ``scan_out[3]``
     - pass
   * - 4
     - ``scan_in[4]``
     - slice 0 chain 4, slice 1 chain 4
     - 167: dispatcher, ingress, ingress queue
     - 2,491
     - ``scan_out[4]``
     - pass
   * - 5
     - ``scan_in[5]``
     - slice 0 chain 5, slice 1 chain 5
     - 168: dispatcher, ingress, ingress queue
     - 2,494
     - ``scan_out[5]``
     - pass
   * - 6
     - ``scan_in[6]``
     - slice 0 chain 6, slice 1 chain 6
     - 167: dispatcher, ingress, ingress queue
     - 2,491
     - ``scan_out[6]``
     - pass
   * - 7
     - ``scan_in[7]``
     - slice 0 chain 7, slice 1 chain 7
     - 168: dispatcher, ingress
     - 2,494
     - ``scan_out[7]``
     - pass
   * - 8
     - ``scan_in[8]``
     - slice 2 chain 0, slice 3 chain 0
     - 40: egress
     - 2,364
     - ``scan_out[8]``
     - pass
   * - 9
     - ``scan_in[9]``
     - slice 2 chain 1, slice 3 chain 1
     - 40: egress
     - 2,364
     - ``scan_out[9]``
     - pass
   * - 10
     - ``scan_in[10]``
     - slice 2 chain 2, slice 3 chain 2
     - 41: egress
     - 2,367
     - ``scan_out[10]``
     - pass
   * - 11
     - ``scan_in[11]``
     - slice 2 chain 3, slice 3 chain 3
     - 40: egress
     - 2,364
     - ``scan_out[11]``
     - pass
   * - 12
     - ``scan_in[12]``
     - slice 2 chain 4, slice 3 chain 4
     - 40: egress
     - 2,364
     - ``scan_out[12]``
     - pass
   * - 13
     - ``scan_in[13]``
     - slice 2 chain 5, slice 3 chain 5
     - 41: egress
     - 2,367
     - ``scan_out[13]``
     - pass
   * - 14
     - ``scan_in[14]``
     - slice 2 chain 6, slice 3 chain 6
     - 40: egress
     - 2,364
     - ``scan_out[14]``
     - pass
   * - 15
     - ``scan_in[15]``
     - slice 2 chain 7, slice 3 chain 7
     - 41: egress
     - 2,367
     - ``scan_out[15]``
     - pass

The longest chain holds 2,494 flip-flops, under the limit of 3,000 in the
plan, and a full load or unload takes 2,494 shift cycles (24.9 us at 100 MHz).

Storage off the chains
~~~~~~~~~~~~~~~~~~~~~~

Every flip-flop of the block is on a chain, both stages of the reset
synchronizer included. The storage below is not.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Storage
     - Count
     - Reason
   * - Clock gate latches (``ICGx1``)
     - 176 per slice, 704 in all
     - The latch is inside the gate cell. With ``scan_en`` high the gate is
       held open.
   * - Register files (``fakeregfile_128x64``)
     - 5 per slice and 5 in the ingress queue, 25 in all
     - Macros without scan. The design has no memory self-test, and their
       cells are not tested.


Shift-mode timing
-----------------

Sign-off times shift mode at SS, TT and FF on extracted parasitics with 5%
OCV, the register file derated 10% because its view is typical-only. The table
gives the worst slack at SS and FF from the ``slack`` check of each level, and
the flat timing of both levels together (``scripts/flat_timing.tcl``,
``build/checks/flat_timing/shift.log``), which times the slices from their
netlists and parasitics instead of their Liberty views.

.. list-table:: Worst slack in shift mode
   :header-rows: 1
   :widths: 22 8 14 14 14 14

   * - Level and run
     - Corner
     - Setup
     - Setup to ``scan_out``
     - Hold
     - Hold to ``scan_out``
   * - slice, clean build
     - SS
     - +9.004 ns
     - +9.146 ns
     - +16.7 ps
     - +93.4 ps
   * - slice, clean build
     - FF
     - +9.187 ns
     - +9.253 ns
     - +1.1 ps
     - +42.1 ps
   * - top, clean build
     - SS
     - +0.896 ns
     - +4.571 ns
     - +31.6 ps
     - +114.5 ps
   * - top, clean build
     - FF
     - +0.941 ns
     - +4.711 ns
     - +4.3 ps
     - +61.4 ps
   * - flat, clean build
     - SS
     - +0.896 ns
     -
     - +27.5 ps
     -
   * - flat, clean build
     - FF
     - +0.941 ns
     -
     - +5.6 ps
     -

The top's worst setup in shift mode lies on the ``rst_n`` input, which the
constraints bound to 1 ns in both modes. Its worst path on the shift clock
ends at ``scan_out[1]`` at SS. Hold does not depend on the period, and the
hold figures of each level are the same as in the functional mode. The worst
hold paths are the following:

* slice at FF: ``up_data[59]`` into its input register, a functional path;
* top at FF: from ``dn_data[233]`` of slice 3 into the ``D`` pin of
  ``u_egress/m_axis_tdata[233]``, a functional path;
* flat at FF: into ``wdata_in[63]`` of the first stall buffer register file
  (``stall_buffer/data_store[0].store``) inside a slice.

In the functional mode the flat timing meets every check as well, with hold
at +5.6 ps at FF on the same register file inputs
(``build/checks/flat_timing/func.log``).


Shift simulation
----------------

``scripts/scan_shift`` (``make scan-shift``) writes the netlist of the final
database of each level and simulates it in Icarus Verilog with the kit's cell
models. The top is simulated with the slice netlist in its four instances. The
clock runs at 10 ns with ``scan_en`` high, ``rst_n`` low and the functional
inputs low. The flip-flops start unknown, and the number of edges until
``scan_out[j]`` first shows a known value is the length of chain *j*. Each
chain is loaded with 256 random bits, which must come out in order, inverted
when the length is odd. The check also requires the chain lengths of a level
to add up to the flip-flops in its netlist. The cell models have no delays
except 10 ps on flip-flop outputs, and the simulation therefore checks
connection and order, not timing.

.. list-table:: Shift simulation on the final databases of the clean build
   :header-rows: 1
   :widths: 24 20 28 28

   * - Level
     - Chains
     - Flip-flops on chains
     - Result
   * - slice
     - 8 of 8 pass
     - 9,299 of 9,299
     - 256 of 256 bits right on each chain
   * - top
     - 16 of 16 pass
     - 38,860 of 38,860
     - 256 of 256 bits right on each chain

The logs are ``build/checks/scan_shift/slice.log`` and
``build/checks/scan_shift/top.log``. With the two count checks, the run gave
26 of 26 passes. The lengths in the chain tables above are the lengths that
the simulation measured, and they agree with the databases.


Fault coverage
--------------

Stuck-at fault coverage is not measured. No ATPG tool or fault simulator is
installed on the build machines, and the checks of the project stop at the
shift simulation above, which proves that the chains shift but says nothing
about what the capture cycle detects.

Measuring it needs an ATPG tool that reads the final netlists of both levels
(or the top with its slices flattened in), with a test model of the ASAP7
cells that includes ``SDFH`` as a scan cell and ``ICGx1`` as a clock gate. It
also needs the test protocol, which is the following:

* 16 chains from ``scan_in`` to ``scan_out``, with the lengths above;
* ``scan_en`` high to shift and low to capture, with shift and capture on
  ``clk``;
* ``rst_n`` and the stream inputs as primary inputs, and the stream outputs
  and ``dma_stall`` as primary outputs;
* the 25 register files as black boxes, because they have no test model.

Its results would be the stuck-at fault count, the detected, untestable and
undetected faults, the fault and test coverage and the pattern count. A fault
simulation of those patterns on the same netlist would confirm the coverage.
Test time follows from the pattern count, at 2,494 shift cycles (24.9 us at
100 MHz) for each load.
