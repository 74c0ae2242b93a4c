ECO 01: a metal-only rehearsal on the slice
===========================================

The metal-only ECO stage (``make slice-eco-metal``,
``flow/common/metal_eco.tcl``) was rehearsed once on the development build
of the slice with spares (``spares_01_development``), with an edit that
keeps the function: the spare buffer nearest to the release's worst hold
path is put in front of the path's endpoint. The variant is not released.
Its edit file is ``tests/cases/eco_hold_buffer.eco``.

The edit
--------

Sign-off of the slice gives its worst hold slack in func mode at FF::

   hold/func/FF: 0.003928 ns (at least 0), aggregator/data_out[107]$_DFF_P_/QN
     to stall_buffer/data_store[1].store/regfile/wdata_in[43]

The path runs through two hold buffers and an inverter into the register
file's write data pin, which lies on the left edge of the second register
file at (70.9, 18.0) um. Its setup slack at SS is 693.6 ps. The nearest
spare buffer is ``spare_c30_buf_0``, 28.5 um away in the row above the
register files. The edit takes the buffer's input off its tie net, puts the
buffer between ``hold2907`` and the pin, and names the new net::

   spare spare_c30_buf_0
   net eco_hold_wdata_43
   disconnect spare_c30_buf_0 A
   disconnect stall_buffer/data_store\[1\].store/regfile wdata_in[43]
   connect spare_c30_buf_0 A stall_buffer/data_store\[1\].store/net2899
   connect spare_c30_buf_0 Y eco_hold_wdata_43
   connect stall_buffer/data_store\[1\].store/regfile wdata_in[43] eco_hold_wdata_43

The stage
---------

The first version of the stage destroyed the touched nets' wires and ran
the detailed router on the whole routed slice. With no edit at all, the
router found 1,092 spacing violations (M1 357, M2 735) in the slice that
its own run had left with none, after an iteration of 12.7 minutes at four
threads, and the next iteration did not lower the count (1,082 with the
fill cells in place). Sign-off's routing and DRC checks find none of them,
so they belong to the router's view of a database read back, as in
``slice_07_refit``. The stage was stopped there.

The stage now holds every net that the edit does not touch. Such a net is
made special, which both routers skip, its guides are cleared, its wires
within 10 um of the touched nets' cells become obstructions, and its wires
leave the net while the router runs and return to it afterwards. Two
faults were found on the way. The router crashed while writing its pin
access points back into a database read from ``.odb`` (signal 11 in
``dbITerm::setAccessPoint``), so it runs with ``-no_pin_access`` on the
access points that the release's routing stored. In the first variant the
held nets had lost their wires (sign-off: 34,840 of 34,875 nets open),
because the router rewrites the wiring of every net it reads; detaching the
wires during the run mended that. The stage log of the final variant::

   eco: 1 spare cells taken into use, 3 nets touched: eco_hold_wdata_43 spare_c30_lo stall_buffer/data_store\[1\].store/net2899
   eco: 34872 nets held, 244236 shapes within (41.1, -7.8) to (89.3, 53.7) um taken as obstructions
   [INFO DRT-0199]   Number of violations = 0.
   eco: no cell added, removed, moved or resized

The stage took 45.5 s at four threads (``eco_metal 45.45 s 4257348 kB``),
and its GDS 7.9 s.

Sign-off of the variant
-----------------------

``signoff run signoff/qps_slice_eco.toml -D layout=qps_slice_eco --only
logic,timing,layout,decks --out build/signoff/qps_slice_eco -j 6`` ended in
SIGNOFF PARTIAL with 22 checks passed and none failed (antenna not
applicable, the function and project checks not run)::

   PASS  frozen       12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed

The other checks of the four groups (placement, size, structure, grid,
macros, parasitics, electrical, crossings, corners, clocks, constrained,
exceptions, sdc, power, ir) passed too. ``[frozen]`` keeps the base
layers (every cell and filler in its place), the ports, the pins, the
outline and the layers above M6, which belong to the top. The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release (development build)
     - Variant
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     -
     - 3
   * - worst hold, func, FF
     - +3.928 ps (the edited path)
     - +4.110 ps (``aggregator/data_out[63]`` into ``data_store[0]``)
   * - the edited path, hold at FF
     - +3.9 ps
     - +26.3 ps
   * - the edited path, setup at SS
     - 693.6 ps
     - 647.5 ps
   * - worst setup, func, SS
     - +0.021 ps
     - +0.019 ps
   * - power
     - 49.075 mW
     - 49.076 mW
   * - wire length
     - 263,087 um
     - 263,124 um

The edited path's figures come from OpenSTA on each database with its
extracted parasitics read for SS and FF (the flow's libraries and the
functional SDC), not from sign-off, which reports only the worst path. The
edit moved the path's hold slack by 22.4 ps and the slice's wire length by
37 um, so a hold miss of that size can be mended with one spare buffer and
new metal and via masks only. The worst hold of the slice then moves to the next register
file input, 0.2 ps better than before. The first variant run, with the
layers that may change listed under ``layers`` by mistake, failed only
``frozen`` (the check holds the listed layers).

Not done
--------

The DRC deck ran on 36 of the die's 169 windows, which sign-off draws; it
was not checked that the ECO's wires fell inside one. The stage has been run
on the slice only. A spare flip-flop taken into use would fail the scan
shift check and the ATPG model, which expect every flip-flop that is not a
spare on a chain (``doc/test.rst``).
