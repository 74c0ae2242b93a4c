Jongsong-QPS test
=================

Jongsong-QPS is built for full scan. Every flip-flop of both levels is a mux-D
scan flip-flop, and the flow stitches them into 8 chains in each ``qps_slice``
and 16 chains in ``qps_top``, where each chain runs through two slices and
ends in a segment of top flip-flops. The chains shift on ``clk`` while
``scan_en`` is high. The figures below come from the release build of 1.1
(``runs/signoff_08_release.rst``), in which ``make signoff-record`` built both
levels and ran the checks on their final databases.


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

.. list-table:: Scan cells in the final databases (release build)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``qps_slice``
     - ``qps_top``
     - Block
   * - ``SDFH`` flip-flops on chains
     - 9,307
     - 1,632
     - 38,860
   * - chains
     - 8
     - 16
     - 16
   * - ``scan_en`` buffers
     - 165
     - 40
     - 700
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

.. list-table:: Slice chains (release build)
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
     - 2.4 to 31.6
     - ``scan_out[0]``
     - 1,163
     - pass
   * - 1
     - ``scan_in[1]``
     - 31.1 to 47.3
     - ``scan_out[1]``
     - 1,163
     - pass
   * - 2
     - ``scan_in[2]``
     - 46.7 to 61.3
     - ``scan_out[2]``
     - 1,164
     - pass
   * - 3
     - ``scan_in[3]``
     - 60.5 to 73.4
     - ``scan_out[3]``
     - 1,163
     - pass
   * - 4
     - ``scan_in[4]``
     - 72.4 to 84.8
     - ``scan_out[4]``
     - 1,163
     - pass
   * - 5
     - ``scan_in[5]``
     - 84.2 to 95.0
     - ``scan_out[5]``
     - 1,164
     - pass
   * - 6
     - ``scan_in[6]``
     - 94.2 to 105.6
     - ``scan_out[6]``
     - 1,163
     - pass
   * - 7
     - ``scan_in[7]``
     - 105.0 to 118.3
     - ``scan_out[7]``
     - 1,164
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
the second stage follows the first directly (the 68th and 69th of its 164
flip-flops). No chain therefore ends on the first stage, and the first stage
feeds no other flip-flop.

.. list-table:: Top chains (release build)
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
     - 164: reset synchronizer (2), dispatcher
     - 2,490
     - ``scan_out[0]``
     - pass
   * - 1
     - ``scan_in[1]``
     - slice 0 chain 1, slice 1 chain 1
     - 164: dispatcher, ingress
     - 2,490
     - ``scan_out[1]``
     - pass
   * - 2
     - ``scan_in[2]``
     - slice 0 chain 2, slice 1 chain 2
     - 163: dispatcher, ingress
     - 2,491
     - ``scan_out[2]``
     - pass
   * - 3
     - ``scan_in[3]``
     - slice 0 chain 3, slice 1 chain 3
     - 164: dispatcher, ingress
     - 2,490
     - ``scan_out[3]``
     - pass
   * - 4
     - ``scan_in[4]``
     - slice 0 chain 4, slice 1 chain 4
     - 163: dispatcher, ingress
     - 2,489
     - ``scan_out[4]``
     - pass
   * - 5
     - ``scan_in[5]``
     - slice 0 chain 5, slice 1 chain 5
     - 164: dispatcher, ingress
     - 2,492
     - ``scan_out[5]``
     - pass
   * - 6
     - ``scan_in[6]``
     - slice 0 chain 6, slice 1 chain 6
     - 163: dispatcher, ingress, ingress queue
     - 2,489
     - ``scan_out[6]``
     - pass
   * - 7
     - ``scan_in[7]``
     - slice 0 chain 7, slice 1 chain 7
     - 164: dispatcher, ingress, ingress queue
     - 2,492
     - ``scan_out[7]``
     - pass
   * - 8
     - ``scan_in[8]``
     - slice 2 chain 0, slice 3 chain 0
     - 40: egress
     - 2,366
     - ``scan_out[8]``
     - pass
   * - 9
     - ``scan_in[9]``
     - slice 2 chain 1, slice 3 chain 1
     - 40: egress
     - 2,366
     - ``scan_out[9]``
     - pass
   * - 10
     - ``scan_in[10]``
     - slice 2 chain 2, slice 3 chain 2
     - 41: egress
     - 2,369
     - ``scan_out[10]``
     - pass
   * - 11
     - ``scan_in[11]``
     - slice 2 chain 3, slice 3 chain 3
     - 40: egress
     - 2,366
     - ``scan_out[11]``
     - pass
   * - 12
     - ``scan_in[12]``
     - slice 2 chain 4, slice 3 chain 4
     - 40: egress
     - 2,366
     - ``scan_out[12]``
     - pass
   * - 13
     - ``scan_in[13]``
     - slice 2 chain 5, slice 3 chain 5
     - 41: egress
     - 2,369
     - ``scan_out[13]``
     - pass
   * - 14
     - ``scan_in[14]``
     - slice 2 chain 6, slice 3 chain 6
     - 40: egress
     - 2,366
     - ``scan_out[14]``
     - pass
   * - 15
     - ``scan_in[15]``
     - slice 2 chain 7, slice 3 chain 7
     - 41: egress
     - 2,369
     - ``scan_out[15]``
     - pass

The longest chain holds 2,492 flip-flops, under the limit of 3,000 in the
plan, and a full load or unload takes 2,492 shift cycles (24.9 us at 100 MHz).

Storage off the chains
~~~~~~~~~~~~~~~~~~~~~~

Every functional flip-flop of the block is on a chain, both stages of the
reset synchronizer included. The storage below is not.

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
   * - Spare flip-flops (``SDFHx1``, ``spare_cNN_sdff_0``)
     - 48 per slice and 19 at the top, 211 in all
     - Kept off the chains to avoid a re-stitch when an ECO uses one.
       ``D``, ``SI`` and ``SE`` are tied low by the cluster's tie cell and
       ``QN`` is open, and on a chain each would add a bit of no use.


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
   * - slice, release build
     - SS
     - +9.002 ns
     - +9.153 ns
     - +12.9 ps
     - +89.2 ps
   * - slice, release build
     - FF
     - +9.216 ns
     - +9.259 ns
     - +0.009 ps
     - +45.5 ps
   * - top, release build
     - SS
     - +0.867 ns
     - +4.572 ns
     - +42.7 ps
     - +113.9 ps
   * - top, release build
     - FF
     - +0.919 ns
     - +4.729 ns
     - +19.8 ps
     - +55.1 ps
   * - flat, release build
     - SS
     - +0.867 ns
     -
     - +29.3 ps
     -
   * - flat, release build
     - FF
     - +0.919 ns
     -
     - +4.4 ps
     -

The top's worst setup in shift mode lies on the ``rst_n`` input, which the
constraints bound to 1 ns in both modes. Its worst path on the shift clock
ends at ``scan_out[1]`` at SS. Hold does not depend on the period, and the
hold figures of each level's sign-off run are the same as in the functional
mode. The worst hold paths are the following:

* slice at FF: ``up_data[88]`` into its input register, a functional path;
* top at FF: from ``u_dispatcher/up_data[193]`` into the ``SI`` pin of
  ``u_dispatcher/up_data[159]``, a hop of a scan chain;
* flat at FF: into ``wdata_in[4]`` of the fourth stall buffer register file
  (``stall_buffer/data_store[3].store``) inside a slice.

In the functional mode the flat timing meets every check as well, with hold
at +4.4 ps at FF on the same register file inputs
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
to add up to the flip-flops in its netlist other than the spares. The spare
flip-flops are found by their name (``spare_``) and counted apart. Their
number must be that of the plan, 48 in a slice and 19 at the top, and none
may be reached through buffers or inverters from a flip-flop, a scan input or
a slice's scan output, or reach a scan input or a scan output in the same way.
The cell models have no delays except 10 ps on flip-flop outputs, and the
simulation therefore checks connection and order, not timing.

.. list-table:: Shift simulation on the final databases (release build)
   :header-rows: 1
   :widths: 24 20 28 28

   * - Level
     - Chains
     - Flip-flops on chains
     - Result
   * - slice
     - 8 of 8 pass
     - 9,307 of 9,307
     - 256 of 256 bits right on each chain
   * - top
     - 16 of 16 pass
     - 38,860 of 38,860
     - 256 of 256 bits right on each chain

The logs are ``build/checks/scan_shift/slice.log`` and
``build/checks/scan_shift/top.log``. With the two count checks and the four
checks of the spare flip-flops, the run gave 30 of 30 passes. The lengths in
the chain tables above are the lengths that the simulation measured, and they
agree with the databases.


Fault coverage
--------------

Stuck-at patterns are generated from the final netlist of each level by
``scan_atpg``, the project's test generator in ``scripts/atpg``. It builds the
capture-cycle model of the netlist, grades patterns by three-valued fault
simulation, and hands every fault that random patterns miss to the SAT-based
test generation of quaigh 0.0.5 (crates.io), whose network and solver
interface it uses as a library. ``make atpg`` builds the engine from its
locked sources into ``build/tools/atpg`` with the machine's cargo, when it is
missing, and then runs both levels. The results are written to
``build/checks/atpg/<level>``, with ``summary.txt`` in ``key value`` lines,
the class of every fault in ``faults.txt``, and the patterns and expected
responses beside them.

The latest quaigh release (0.0.6) cannot be built on the build machines,
because the build script of its Kissat binding fetches the solver's source
from outside the package registries. Release 0.0.5 links Kissat through
``cat_solver``, which ships the source. Its own ``quaigh atpg`` command was
not used for the figures. It places faults on its internal gate graph rather
than on cell pins, and it has no unknown value, so the register file outputs
cannot be modelled. The Python DFT toolchain ``fault-dft`` 0.9.4 (PyPI) was
also run on a six-gate netlist. It grades random vectors by simulating the
netlist in Icarus, which does not scale to 30,000 cells, and its
deterministic generators (Atalanta, PODEM) are licensed for non-commercial
use only.

Test model
~~~~~~~~~~

The function of every cell comes from the kit's Liberty (``function``,
``ff``, ``clock_gating_integrated_cell``), read from the RVT files at TT
since the other Vt flavors have the same logic. The model is that of one
capture cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Element
     - Model
   * - ``SDFH`` flip-flop
     - Its state (``IQN``) is a pseudo-input loaded through the chain. The
       value of ``next_state`` with ``SE`` from ``scan_en`` is a
       pseudo-output unloaded through the chain.
   * - ``ICGx1`` clock gate
     - Enables its flip-flops with ``ENA`` or ``SE``. A flip-flop whose gate
       is closed keeps its loaded state.
   * - ``scan_en``
     - Low in the capture cycle, high for shift.
   * - ``rst_n``, stream inputs, ``module_id`` (slice)
     - Primary inputs, held for the capture cycle.
   * - Stream outputs, ``up_stall`` or ``dma_stall``
     - Primary outputs, measured before the capture edge.
   * - Register files and, at the top, the slices
     - Black boxes. Their outputs are unknown (X) and their inputs are not
       observed.
   * - Clock tree and scan path
     - Not in the capture model. Their faults are detected by the chain test,
       except on the register files' clock buffers, which are blocked.

Every pin of every logic cell and every port carries a stuck-at-0 and a
stuck-at-1 fault, without collapsing. The faults are classed as follows:
detected by a pattern (DT); detected by the chain test (DI), which covers the
clock pins and the clock tree, the ``SI`` and ``QN`` pins and the buffers on
the scan path, and stuck-at-0 on the ``scan_en`` network; unused (UU), tied
(TI), blocked (BL), with no path to an observed point, and redundant (RE),
where the solver proves that no pattern exists even with the black box
outputs free; ATPG-untestable (AU), where the pattern that the solver found
relies on register file outputs, which are unknown; spare (SP), the pins of
the spare cells; and undetected (UD). The untestable classes UU, TI, BL, RE
and SP are left out of the test coverage. AU counts against it.

A cell named ``spare_`` is kept out of the capture model and its faults are
classed SP while every input other than a flip-flop's clock is tied and no
output is connected. The tie cell of a cluster is a spare while it drives only
spare cells, and so is a clock buffer that drives only spare flip-flops, which
the tree builder adds for a cluster away from the logic. A spare cell that an ECO has taken into use is modelled as logic
again, and a spare flip-flop taken into use then fails the chain trace,
because it is on no chain. The summary gives the fault coverage with the SP
faults (``fault_coverage_percent``) and without them
(``fault_coverage_without_spares_percent``), and the test coverage without
them (``test_coverage_percent``) and with them counted against it
(``test_coverage_spares_counted_percent``). The figures without the spares
compare with those of netlists that had none, such as release 1.0.1.

Protocol
~~~~~~~~

Each pattern is shifted in on ``clk`` with ``scan_en`` high, the primary
inputs are applied and ``scan_en`` is lowered, the primary outputs are
measured, one capture edge is given, and the result is shifted out while the
next pattern is shifted in. The test time is the pattern count times the
longest chain plus one capture cycle, at 100 MHz.

Results
~~~~~~~

The slice was run on its final netlist (``6_final.v``) by ``make
atpg-slice``, and the engine took 243 s at four threads. The netlists of the
globally routed and stitched databases were not run in this build.

.. list-table:: Stuck-at results, ``qps_slice``
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Final netlist
   * - Faults (cell pins and ports, uncollapsed)
     - 264,856
   * - Detected by patterns (DT)
     - 175,501
   * - Detected by the chain test (DI)
     - 78,130
   * - Unused (UU)
     - 0
   * - Tied (TI)
     - 6
   * - Blocked (BL)
     - 1,660
   * - Redundant (RE)
     - 1,176
   * - Spare (SP)
     - 3,848
   * - ATPG-untestable (AU)
     - 4,535
   * - Undetected (UD)
     - 0
   * - Fault coverage
     - 95.76 %
   * - Fault coverage without SP
     - 97.17 %
   * - Test coverage
     - 98.24 %
   * - Test coverage with SP counted
     - 96.80 %
   * - Test coverage without DI
     - 97.48 %
   * - Patterns
     - 6,577
   * - Test time at 100 MHz (1,165 cycles a pattern)
     - 76.6 ms

Every fault that the solver was given was either detected, proven redundant
or found to need a register file output, so no fault is left undetected for
lack of time. The pattern count is high for the design because each
deterministic pattern fixes every input in the support of its target fault,
which leaves little room to merge targets into one pattern.

Faults not detected in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test coverage is above 95 %. The faults that remain in the final netlist
are the following.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Class
     - Faults
     - Cause
     - Change that would recover them
   * - AU
     - 4,535
     - Observable only through the read data of the five stall buffer
       register files, which is unknown in the capture cycle (4,534 in
       ``stall_buffer``, 1 on a copy of a ``stall_buffer`` gate that timing
       repair added)
     - A test-mode bypass that sends each register file's write data to its
       read data, or a scan register on the read data
   * - BL
     - 1,660
     - Drive only register file inputs: write data, addresses, enables and
       the register files' clock buffers
     - Observation flip-flops on the register file inputs, which the same
       bypass provides
   * - RE
     - 1,176
     - Redundant logic, mostly in the sort network (915 in ``sorter``, 86
       in ``filter``, 83 in ``aggregator``, 82 in ``stall_buffer``)
     - None. No pattern detects them
   * - TI
     - 6
     - Tie cells on register file inputs: the write masks, tied high, and
       unused write data bits of the metadata store, tied low
     - None
   * - SP
     - 3,848
     - Pins of the 624 spare cells (3,840) and of the 2 clock buffers that
       drive only spare flip-flops (8)
     - None. A spare cell is modelled as logic once an ECO uses it

Top
~~~

The top was run on its final netlist from the same build by ``make
atpg-top``. The slices and the queue register files are black boxes, and the
chains through the slices are taken from the slice's own run. The chains
traced through the black boxes have the lengths of the chain table, 2,366 to
2,492.

.. list-table:: Stuck-at results, ``qps_top`` without its slices
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Final netlist
   * - Faults (cell pins and ports, uncollapsed)
     - 69,720
   * - Detected by patterns (DT)
     - 35,813
   * - Detected by the chain test (DI)
     - 20,283
   * - Unused (UU), tied (TI), blocked (BL), redundant (RE)
     - 34, 396, 8,550, 116
   * - Spare (SP)
     - 1,520
   * - ATPG-untestable (AU)
     - 3,008
   * - Undetected (UD)
     - 0
   * - Fault coverage
     - 80.46 %
   * - Fault coverage without SP
     - 82.25 %
   * - Test coverage
     - 94.91 %
   * - Test coverage with SP counted
     - 92.53 %
   * - Test coverage without DI
     - 92.25 %
   * - Patterns
     - 570
   * - Test time at 100 MHz (2,493 cycles a pattern)
     - 14.2 ms

The fault coverage is low because the slices are black boxes. Of the 8,550
blocked faults, 5,784 drive only register file inputs (3,808 in the ingress,
1,952 in the ingress queue) and 2,766 drive only slice inputs. Of the 3,008
untestable ones, 1,947 need a slice output and 1,046 a register file output.
Most of them are in the dispatcher (1,110), on hold buffers outside the
modules (1,012) and in the egress (880). Run flat, with the slices' own test
models in place of the boxes, the faults on slice inputs and outputs would be
observed and controlled through the slices' chains. The register files' shadow
needs the bypass that the slice table names. The 396 tied faults sit on tie
cells, 352 of them in the ingress queue, 36 in the ingress and 8 at the top
level.

Pattern simulation
~~~~~~~~~~~~~~~~~~

``scripts/atpg/pattern_sim`` applies the first patterns (four in ``make
atpg-slice``, three in ``make atpg-top-sim``) to the netlist in Icarus with
the kit's cell models and the register file model, through the real chains. The chain order and each stage's inversion come from the
netlist, and the scan-out bits and primary outputs that the engine expects
known are compared. A run meant to fail stops at its first mismatch. In the bad case (``tests/cases/atpg_flipped_response``)
the 1,001st compared scan-out bit is inverted, and ``make atpg`` requires the
same simulation to fail at exactly that bit.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Netlist
     - Run
     - Result
   * - ``6_final``
     - make atpg-slice
     - 4 patterns: 151,760 scan-out bits and 1,188 output bits as expected
   * - ``6_final``, one bit inverted
     - make atpg-slice
     - stops at its first mismatch, at cycle 1,307 on chain 1 (pattern 0,
       unload cycle 143), which is the inverted bit

``make atpg-top-sim`` was not run in this build, so the top's patterns have
not been simulated on its final netlist.

What is not covered
~~~~~~~~~~~~~~~~~~~

The figures are for stuck-at faults in one capture cycle. Transition faults
and the register files' own cells are not tested, and the DI class rests on
the chain test rather than a simulation of it. None of the top's 570 patterns
was simulated, and no run has joined the top's and the slices' results into
one coverage of the whole block.


Mutation check
--------------

The mutants check of ``signoff`` draws 30 mutants over all modules of a level
and 20 more in its control logic, and a mutant counts as caught when one of the
twelve bench runs fails or hangs on it. The slice is tested through the top
bench, as ``dut.u_slice0`` to ``dut.u_slice3``. The limits of both levels ask
for 85% of the first draw and 70% of the second. The figures below come from
the draw of seed 1, the default, in the sign-off run of each level in the
release build, with every run of the unmutated design passing.

.. list-table:: Mutants caught, seed 1
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All modules
     - Control logic
   * - ``qps_top``
     - 30 of 30
     - 19 of 20, one more proved equivalent
   * - ``qps_slice``
     - 29 of 30, one more proved equivalent
     - 20 of 20

No bench that observes only the ports and keeps to *Jongsong-QPS interface*
catches the two survivors, so they stay listed.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 26 34 28

   * - Level
     - Place
     - Mutation
     - Result
   * - ``qps_slice``
     - ``rtl/qps_clock_gate.sv``, line 8
     - ``clk`` inverted at pin ``CLK`` of
       ``filter.stream[2].field[3].low_gate.icg``
     - equivalent while ``scan_en`` is low
   * - ``qps_top``
     - ``rtl/qps_setup_decoder.sv``, line 26
     - ``!meta_in[15]`` stuck at 0 in ``u_slice1.decoder.free``
     - equivalent at the top

Clock gate of FILTER_LOW[3], stream 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its clock inverted, the gate's latch is open while ``clk`` is high and
the gated clock rises at the falling edge. The register is therefore written
half a cycle early, in the same cycle and with the same value, because its
enable and its data (the data of the setup chunk, or zero in reset) come from
flip-flops on the rising edge. The only reader in that half cycle is the pass
result of the chunk in the filter compare stage. That chunk is the setup chunk
itself, or in reset a chunk whose check flag the reset clears, and the filter
checks neither. The difference would reach the ports only with ``scan_en``
high, when the gate opens in every cycle, and ``scan_en`` is low in functional
mode.

Free test of slice 1
~~~~~~~~~~~~~~~~~~~~

The mutant makes slice 1 take every valid chunk as not free, so it differs
only when a chunk with valid high and free metadata reaches slice 1. No input
sequence at the top produces one. The ingress discards free chunks from the
DMA engine and every chunk it passes is a data or setup chunk or has end or
flush set. A slot that the dispatcher leaves free has valid low. In slice 0 the
filter clears valid on a failing chunk with last low and keeps last on the
others, the aggregator turns the setup chunks it takes into valid low and
writes footers with end and last high, and the stall store only copies
metadata.
