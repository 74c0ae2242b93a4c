Stall 01: the flow-control changes at placement and global routing
===================================================================

The slice was built from a fresh clone of ``ae426a3`` (the RTL of ``HEAD``
after release 1.1's commit ``a199ef5``: the stall store's exchange, the
two-chunk ``up_stall`` and the dispatcher's claims) through placement by
``make ci-flow early``, at ``nice`` 19 beside the release build of
``signoff_05_release_slice``, and then alone to global routing. It was not
routed in detail. The flow and its settings are those of the release.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - This RTL
     - Release RTL (``spares_01_development``)
   * - ``3_3_place``, ideal clocks
     - 30,809 cells (9,355 scan flip-flops), 52.2%, setup -6.7 ps,
       hold -4.4 ps at FF
     - 30,204 cells (9,347), 52.2%, setup -5.6 ps, hold -5.2 ps
   * - ``4_2_cts_repair``
     - setup +5.2 ps after repair, 2,687 hold buffers, 477.8 s
     - 1,593 hold buffers, 333.8 s on a faster machine
   * - ``5_1_grt``
     - no overflow, setup +4.2 ps, hold +3.1 ps at FF, 35,247 cells of
       6,400.2 um2, 56.4%
     - no overflow, setup +5.1 ps, hold +1.2 ps, 34,820 cells of
       6,353.7 um2, 56.3%

The floorplan sizes the die from the synthesized cells, so the slice grows
from 122.742 x 120.690 um (14,814 um2) to 123.012 x 120.960 um (14,880 um2),
within its limit of 15,300 um2. The top was placed with the larger slice's early view.

After placement the worst path ran from ``stall_buffer/backlog[26]`` into the
read address of ``data_store[0]``, through the ready, urgent and round-robin
choice that the exchange added ahead of the store read::

   Startpoint: stall_buffer/backlog[26]$_SDFFE_PP0P_
   Endpoint: stall_buffer/data_store[0].store/regfile
                                    -6.72   slack (VIOLATED)

Repair after the tree cleared it. At global routing the worst paths are in
the sorter and the aggregator, as with the release RTL::

   Startpoint: sorter/second_keys[159]$_DFF_P_
   Endpoint: sorter/data_out[68]$_DFF_P_
                                     4.21   slack (MET)

The hold repair inserted 2,687 buffers, 1,094 more than for the release
RTL, and grew the cell area by 2.6% by its own count. The last endpoint it
reports is a scan input (``filter/stream[2].field[6].high[21]/SI``). Where
the extra buffers went was not analysed.
The mean clock arrival at SS is 289.6 ps over 9,355 registers, with port
registers -9.1 to +14.3 ps about it.

The top
-------

The top was placed with the new dispatcher, against the slice views that
``make early`` writes from the placed slice. Its setup margin at placement
fell from +98.7 ps (release RTL, ``signoff_05_release_slice``) to +2.1 ps,
on the queue read: from the ingress queue's occupancy through the
dispatcher's eligible, claim and round-robin choice to the address of the
metadata register file, ten cells of the dispatcher::

   Startpoint: u_ingress_queue/occupancy[16]$_SDFF_PN0_
   Endpoint: u_ingress_queue/u_meta_ram/regfile
                                     2.10   slack (MET)

The claim had added a choice between two candidate sets ahead of the round
robin, and the read address leaves the dispatcher in the cycle of its
choice. The choice was then written as four candidate sets searched side by
side (claims above the pointer, claims, eligible streams above the pointer,
eligible streams), the first that is not empty winning. Yosys proved the two
forms equal (``equiv_make``, ``equiv_simple -seq 3``, ``equiv_induct``: 641
of 641 cells), and a copy with the first two sets swapped failed (9
unproven). Placed again, the top keeps +25.5 ps on the same path::

   Startpoint: u_ingress_queue/occupancy[20]$_SDFF_PN0_
   Endpoint: u_ingress_queue/u_meta_ram/regfile
                                    25.49   slack (MET)

With the first form, the tree step stopped on the clock net to the
slices::

   [ERROR RSZ-0090] Max transition time from SDC is 320.000ps. Best achievable transition time is 1436.240ps with a load of 2332.80fF

The early views give each slice's ``clk`` pin the load of every flip-flop
before the slice's own tree, so the top's tree is built only with the final
views, as ``make signoff`` does. The top was not taken further.

Not run: the slice's detailed routing, its ECO stage and sign-off, and the
top beyond placement.
