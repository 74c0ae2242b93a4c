Scan 01: scan_en arrival at the SE pins of the slice
====================================================

``scan_en`` is held by case analysis in both modes and false-pathed in the
flow, so no run bounded its delay. ``scripts/scan_enable_delay.tcl``
(``make scan-enable-delay``) measures it on the sign-off netlist and
parasitics of each level, one corner to a session. Only the functional SDC's
port drivers and derates are read. A virtual clock launches one edge of the
port at a time with no input delay, and only arrivals tagged with that clock
are counted. The check fails if an SE pin of a scan flip-flop or clock gate
is not reached on both edges, if anything other than buffers and inverters
lies in the tree, if a tree driver has no parasitics, or if a file or line
cannot be read. Spare flip-flops, whose SE is tied low, are counted apart.
Its bad case ties the SE pin of ``aggregator/closing`` low in a copy of the
netlist, and the check failed on it, naming that pin.

The slice of the release build of ``signoff_05_release_slice`` (commit
``a199ef5``), with its sign-off parasitics, 5% OCV included (earliest at
0.95, latest at 1.05), from the input of the SDC's port driver
(``BUFx4_ASAP7_75t_R``, 2.8 ps at SS)::

   ok   slice ss flip-flops fall: 9299 SE pins, 54.9 to 1784.6 ps (input_data[59]$_DFF_P_/SE, aggregator/stream_state[6].sum_high_bits[17]$_DFF_P_/SE)
   ok   slice ss clock gates fall: 176 SE pins, 244.2 to 1258.6 ps (filter/stream[2].field[7].low_gate/icg/SE, aggregator/stream_state[1].state_gate/icg/SE)
   ok   slice ff flip-flops: 9299 of 9299 SE pins reached from scan_en on both edges (48 spares left out)

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Rise, earliest to latest
     - Fall, earliest to latest
   * - SS
     - 9,299 flip-flops
     - 52.8 to 1,757.3 ps
     - 54.9 to 1,784.6 ps
   * - SS
     - 176 clock gates
     - 245.4 to 1,251.7 ps
     - 244.2 to 1,258.6 ps
   * - FF
     - 9,299 flip-flops
     - 25.6 to 1,150.7 ps
     - 25.7 to 1,224.1 ps
   * - FF
     - 176 clock gates
     - 164.7 to 780.5 ps
     - 169.4 to 828.3 ps

The tree has 167 buffers, and the latest pins lie about 19 buffers from the
port, so ``scan_en`` takes longer than a functional clock cycle to settle in
the slice alone. The whole run took 125 s at two threads.

The top was not measured: the release build was stopped before the top was
routed. The flat set-up was tried on the top's globally routed netlist with
estimated top parasitics, where it found all 38,860 flip-flops, 704 clock
gates and 708 buffers; those arrivals are estimates and are not given here.
