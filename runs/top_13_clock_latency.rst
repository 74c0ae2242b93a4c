Top 13: the clock tree paths of the top's Liberty views
=======================================================

The views of release 1.0 gave the ``clk`` pin of ``qps_top`` a rising
min_clock_tree_path and max_clock_tree_path of 175.4 and 189.9 ps at SS and
115.8 and 301.4 ps at FF, while the top flip-flops are clocked at a mean of
460.9 ps at SS and 282.3 ps at FF (``doc/integration.rst``, Clock). Run 10's
build gave 177.0 and 461.7 ps at SS.

Cause
-----

``write_timing_model`` takes both figures from the clock latency search that
``report_clock_latency`` also uses (OpenSTA, ``MakeTimingModel.cc`` and
``ClkLatency.cc``). That search visits every register clock pin, the clock
pins of the slice instances among them, and picks the pin of least and of
greatest latency. The latency it compares counts a macro's own clock tree
path from its Liberty view, but the model is given only the network part up
to the chosen pin. Where a slice pin is chosen, the slice's insertion is
therefore left out. Where a top flip-flop is chosen, the figure is whole. The
chosen pins of the release 1.0 build were not printed. Judged by the figures,
the max at SS (189.9 ps) and both mins were slice pins, and the max at FF
(301.4 ps) and run 10's max at SS (461.7 ps) were top flip-flops, which would
put the FF max above the SS max and move the figure by 270 ps between two
builds. The case below shows the mechanism.

``tests/cases/clock_tree_path/run.tcl`` builds it in two sessions at SS: a
block with three clock buffers ahead of one flip-flop, and a top that clocks
one flip-flop and the block, each through one buffer::

   block min_clock_tree_path rise 62.8
   block max_clock_tree_path rise 64.9

   rise -> rise
       min     max
     0.000   0.000 source latency
    18.417         network latency flop/CLK
            19.091 network latency sub/clk
     0.000  64.933 internal clock latency
   ---------------
    18.417  84.024 latency

   top min_clock_tree_path rise 18.4
   top max_clock_tree_path rise 19.1

The latency to the block's flip-flop is 84.0 ps, and the model says 19.1 ps.

Fix
---

``flow/top/views.tcl`` now replaces each clock tree path of each corner's view
by the whole latency of ``report_clock_latency -include_internal_latency``,
rise and fall, read in the same session with the same constraints as the
model (no derates, no port driver). The flat timing run gains a session,
``latency``, that reads both netlists and their sign-off parasitics with the
functional constraints less derates and port drivers, and writes the least and
greatest clock latency of every register at SS and FF to
``build/checks/flat_timing/clock_latency.tsv``. ``make model-check`` compares
the views with it, within 10 ps (``scripts/check_clock_latency.py``), and
requires the small case above to fail. It does, on the max::

   ok   clock ss min_clock_tree_path rise: view 18.4 ps, measured 18.4 ps, difference -0.0 ps
   ok   clock ss min_clock_tree_path fall: view 22.4 ps, measured 22.4 ps, difference +0.0 ps
   FAIL clock ss max_clock_tree_path rise: view 19.1 ps, measured 84.0 ps, difference -64.9 ps
   FAIL clock ss max_clock_tree_path fall: view 23.0 ps, measured 98.9 ps, difference -75.9 ps

The rewrite itself was run on the case's model with its report and passes
the same comparison at 0.0 ps.

On the design
-------------

The new ``flow/top/views.tcl`` was run at SS and FF on the top's database
after clock tree repair (``4_2_cts_repair.odb``) of a fresh build of commit
``8283f30``, with parasitics estimated from placement in place of the
extracted ones, since the routed top was not yet written. At SS both sinks
that ``write_timing_model`` chose are slice pins::

   rise -> rise
       min     max
     0.000   0.000 source latency
   199.972         network latency u_slice3/clk
           225.979 network latency u_slice0/clk
   191.490 269.006 internal clock latency
   ---------------
   391.462 494.985 latency

.. list-table:: Rising clock tree paths of that database, in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View
     - min, written
     - min, now
     - max, written
     - max, now
   * - SS
     - 200.0
     - 391.5
     - 226.0
     - 495.0
   * - FF
     - 131.9
     - 249.0
     - 154.7
     - 321.0

At FF the falling min stayed at 257.0 ps, the one figure where the chosen
sink was no slice pin but the read clock of a queue register file. These
figures come from estimated wires and
are not those of the routed top.

On the routed top
-----------------

The routed top of the same build was reached later. ``flow/top/views.tcl``
ran on its ``6_final.odb`` at SS and FF with the flow's extraction
(``6_final.spef``) in place of the sign-off parasitics, which that build had
not yet written. ``write_timing_model`` gave exactly the figures of release
1.0 (175.4 and 189.9 ps at SS, 115.8 and 301.4 ps at FF, rising), and the
views now carry the whole latency. The flat timing run's latency session
read both netlists with the slice's sign-off parasitics and the same top
extraction, and ``scripts/check_clock_latency.py`` compared the two::

   ok   clock ss min_clock_tree_path rise: view 366.9 ps, measured 372.2 ps, difference -5.3 ps
   ok   clock ss min_clock_tree_path fall: view 391.1 ps, measured 396.8 ps, difference -5.7 ps
   ok   clock ss max_clock_tree_path rise: view 458.9 ps, measured 467.1 ps, difference -8.2 ps
   ok   clock ss max_clock_tree_path fall: view 509.7 ps, measured 509.7 ps, difference +0.0 ps
   ok   clock ff min_clock_tree_path rise: view 232.9 ps, measured 234.2 ps, difference -1.3 ps
   ok   clock ff min_clock_tree_path fall: view 240.5 ps, measured 242.7 ps, difference -2.2 ps
   ok   clock ff max_clock_tree_path rise: view 301.4 ps, measured 301.4 ps, difference +0.0 ps
   ok   clock ff max_clock_tree_path fall: view 319.3 ps, measured 319.3 ps, difference +0.0 ps
   PASS clock: 8 clock tree paths within 10 ps of the measured latency

The FF max now lies below the SS max. Where the chosen sink is a slice pin,
the view reads up to 8.2 ps early at SS, since the slice view's insertion was
measured with an ideal edge at its pin. The flat run's earliest register is a
flip-flop in slice 3, and its latest at SS rising the read clock of a register
file in slice 2.

Not yet measured
----------------

These views were not written by ``make views`` from the sign-off parasitics,
and ``make model-check`` as a whole has not run on them. ASAP7 has one set of
extraction rules, and the views of the old code gave the release 1.0 figures
from the flow's extraction, so the figures above are expected to hold, but
that was not run. The slice views are unchanged. A slice's flip-flops are its
only sinks, so its ``write_timing_model`` figures are whole.
