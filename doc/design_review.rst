Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show, R1 to R14 below. A second
review of the plan as fixed found three more cases, S1 to S3. Each fault was
fixed in the plan, and no requirement was eased. Bench runs are plusargs of
``tb/qps_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A refill read the store in the metadata cycle, but the refilled
       chunk's metadata came out of the macro 218 ps into the next cycle,
       after ``dn_meta`` had been loaded, so the chunk was dropped or collided
       with the next slot.
     - high
     - Head registers hold the oldest metadata of each stream. The data read
       is issued in the metadata cycle, and the head register is reloaded
       from the next entry's metadata in macro 4.
     - ``model/murphi/output_stage.m``, ``+test=workload``
   * - R2
     - With a backlog of one chunk and its stream arriving every cycle, a swap
       read the entry that a capture wrote at the same edge, so a stale chunk
       left and one was lost in every cycle.
     - high
     - A read of an entry written at the same edge or the edge before is
       served from the capture registers.
     - ``model/murphi/output_stage.m``, ``+test=wr_stall_short``
   * - R3
     - After an 8-cycle ``wr_stall`` on one of eight streams at line rate, a
       backlog of one chunk stayed below the ``up_stall`` threshold of two,
       got no free turn, and held the command's footer until the other
       streams paused.
     - high
     - While any stream is ready in a slice, every slot carries a stored
       chunk, so a backlog of one leaves without a free slot.
       ``up_stall[s]`` is high while ``dn_stall_r[s]`` is high or the store
       holds two or more chunks of *s* (*Jongsong-QPS interface*, Stall
       store).
     - ``model/murphi/chain.m`` (bound on the wait of a held chunk),
       ``+test=wr_stall_long``, ``+test=wr_stall_periodic``
   * - R4
     - With one stream stalled by the writer for 100 cycles, a slice refilled
       free slots with that stream while the next slice held it, and the next
       slice reached 28 entries in its 16-entry store.
     - high
     - No chunk of a stream is refilled or swapped out while its registered
       ``dn_stall`` bit is high.
     - ``model/murphi/chain.m`` (store overflow), ``+test=wr_stall_long``
       with the store assertion
   * - R5
     - The last payload chunk of a command failed the filter and became free,
       so the result burst had no TLAST.
     - high
     - A failing chunk becomes empty and keeps its last bit, so it is not
       free. The footer carries last.
     - ``+test=filter_last``
   * - R6
     - Counting at the queue write with a registered ``dma_stall`` let 17
       chunks into a 16-entry stream queue when the DMA engine used all four
       cycles of the stop.
     - medium
     - The count follows the registered metadata, and ``dma_stall`` rises at
       a count of 10.
     - ``+test=dma_backpressure`` with the queue assertion
   * - R7
     - A setup chunk wrote every register in the setup stage, so an older
       chunk still in the filter stages was sorted and summed with the new
       settings.
     - medium
     - Each register is written when the setup chunk reaches the stage of its
       unit, and the chunk is freed after the aggregate stage.
     - ``+test=setup_midtraffic``
   * - R8
     - With ``SORT_KEYS`` below 8 a sorting chunk needs the network for two
       cycles, and the fixed-latency pipeline has no slot for the second.
     - medium
     - ``SORT_KEYS`` stays 8. A lower value is taken only after its pacing is
       designed and reviewed.
     - No run while ``SORT_KEYS`` is 8. Every run sorts with 8 keys, and
       ``+test=workload`` sorts on all streams at line rate.
   * - R9
     - Reset was called asynchronous while every flip-flop resets
       synchronously, so the ingress took chunks during the synchronizer
       delay with ``dma_stall`` low, and with the clock stopped nothing reset.
     - medium
     - Reset is synchronous at assertion and release, with the top on edge 3
       and the slices on edge 4, at least 8 cycles low with the clock
       running, and every chunk in flight discarded.
     - ``+test=reset_midtraffic``, the four-state reset simulation
   * - R10
     - With one stream aggregated in two slices, the first footer took the
       only closing chunk, and the second slice overwrote it or carried its
       totals into the next command.
     - medium
     - One closing chunk per aggregating slice. Each aggregator takes the
       first empty closing chunk after its payload, and one that finds none
       drops its footer at the next header.
     - ``+test=two_agg``
   * - R11
     - The first-cut die (370 x 246 um, slice 107 x 99 um) left 48 um for
       three channels up the left side, more than 12 um each.
     - medium
     - The slice shape follows from both arms of the L (w = h + 2), which
       gives a 104 x 102 um slice in a 360 x 240 um die, refitted at RTL
       freeze.
     - ``scripts/check_floorplan.tcl`` (channels, utilization)
   * - R12
     - The slice IR run fed its M6 pins along their length and the top run
       saw slice current only at those pins, so the M6 drop between top M7
       crossings (about 2.3 mV at a 21.6 um M7 pitch, an estimate) fell in
       neither share.
     - medium
     - The slice IR run is fed at the M7 crossings (``power.sources``), at
       the pitch that the grid specification states.
     - Slice IR sign-off with sources at the M7 crossings
   * - R13
     - ``wr_stall`` passed a register in the egress and another in slice 3
       before the stall decision, so the stop counted at the ``m_axis`` pins
       had nothing to spare against the 4-cycle limit.
     - low
     - ``wr_stall`` goes straight into the ``dn_stall`` input register of
       slice 3. The hop then meets the stall rule, with the last chunk in
       cycle *n* + 3.
     - ``+test=wr_stall_short`` (chunks counted at ``m_axis`` after
       ``wr_stall`` rises)
   * - R14
     - Eight top chains of at most 2,500 flip-flops hold 20,000, against
       roughly 38,000 flip-flops in the design.
     - low
     - 16 top chains, each through one chain of two slices and a top segment,
       of at most 3,000 flip-flops.
     - ``scripts/check_floorplan.tcl`` (chains), scan shift simulation of
       every chain
   * - S1
     - A flush emptied the held stores of its stream, so depending on stall
       timing a finished footer and a setup chunk held in a store were lost.
     - high
     - A flush stays in order and empties nothing. Each aggregator with
       ``agg_en`` set clears its state for the stream as the flush passes it.
     - ``+test=flush_held``
   * - S2
     - Each stream stalled by the writer took an eighth of the bandwidth
       through free turns at the dispatcher.
     - medium
     - The dispatcher sends no free slot for a held stream. Its stored
       chunks leave the slices in the slots of other streams, whose arriving
       chunks are stored in their place (*Jongsong-QPS interface*, Stall
       store). A held stream that the pointer passes claims a later slot, and
       a claimed slot leaves the pointer, so the streams that can run keep
       their turns (*Jongsong-QPS interface*, Dispatcher).
     - ``+test=stall_fairness``, ``+test=wr_stall_periodic``,
       ``+test=released_streams``
   * - S3
     - After a length error the ingress had no rule to find the next header.
     - high
     - Every command has at least one closing chunk. After an error the
       ingress discards the chunks of the stream except setup chunks up to
       and including its first closing chunk, and the next data chunk is a
       header.
     - ``+test=length_errors``
   * - M1
     - Found by the chain model: a slice that refilled a held chunk as soon
       as its registered ``dn_stall`` fell sent it four cycles after the next
       slice's stall had been high, against the stall rule as specified.
     - medium
     - The stall buffer and the dispatcher resume a stream only after its
       stall has been low in three consecutive samples. The rule is kept in
       its stricter form.
     - ``model/murphi/chain.m``, the stall-rule assertion at every slice's
       ``up_*`` ports, ``+test=wr_stall_short``
   * - M2
     - Found by the output-stage model: with two chunks of one stream held,
       two free slots in a row found the head register not yet reloaded for
       the second refill.
     - high
     - The metadata read of the next entry (macro output or capture
       registers) is forwarded to ``dn_meta`` for a refill of the same stream
       in the next cycle.
     - ``model/murphi/output_stage.m``, ``+test=wr_stall_long``

Rows M1 and M2 came from the protocol models after the plan was fixed, not
from a review. The sort width was set at 8 after trial synthesis, which keeps
the plan's pipeline and needs no pacing (R8), as recorded in
``runs/sizing_01_sort_keys.rst``.
