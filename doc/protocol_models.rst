Protocol models
===============

The flow-control rules of the chain (*Jongsong-QPS interface*, Flow control)
are checked in two Murphi models. ``model/murphi/chain.m`` follows chunks from
the dispatcher through two slices to ``m_axis``. ``model/murphi/output_stage.m``
follows one slice's output stage cycle by cycle, with its store macros, head
registers, capture registers and read latency. Both advance one clock edge per
rule, so every register is a state variable and every input pin is a
nondeterministic choice at each edge.

``make model`` runs ``model/murphi/run.sh``, which generates C with ``rumur``,
compiles it with ``-O2 -mcx16`` and runs each verifier on ``MODEL_THREADS``
threads (two by default) with a limit of 600 s. The script fails on any error,
on a verifier that runs past its limit, and when ``rumur`` is not on the path.
A ``cover`` statement that is never reached counts as an error.

Chain model
-----------

The dispatcher sends to slice 0, slice 0 to slice 1, and slice 1 to the egress.
Every slice has the output stage and its ``dn`` register, a store per stream,
the ``dn_stall`` register with its two earlier samples, ``up_stall``, the
claim bits and a round-robin pointer. The output stage follows the two rules
of *Jongsong-QPS interface*, Stall store, and ``up_stall[s]`` is loaded with
``dn_stall_r[s]`` or a backlog of two or more. The dispatcher takes two samples
of ``up_stall`` of slice 0, chooses among the eligible streams with the pointer
and the claims, and sends a free slot only when no stream is eligible. Every
ingress queue always holds a chunk. The two egress registers are a fixed delay,
so a chunk in ``dn`` of slice 1 is on ``m_axis`` two cycles later and is
checked there.

The writer is chosen at reset and keeps its mode. A free writer drives each
``wr_stall`` bit freely at every edge. A fair writer leaves each bit low for
three cycles in a row in every window of six cycles, which means that it
raises a bit only after three low cycles. The wait check applies to the fair
writer and every other check to both.

Each chunk carries its stream and a sequence number modulo 3. The numbers are
renumbered whenever a chunk leaves, so the chunk expected next at ``m_axis``
always has number 0 and the numbers add no states. The two streams are a
scalarset, so the verifier keeps one of every two states that differ only in
the names of the streams.

.. list-table:: Chain model checks
   :header-rows: 1

   * - Check
     - Where
   * - order within each stream
     - the chunk at ``m_axis`` has the next number of its stream
   * - no loss, no duplication
     - chunks present in the chain equal chunks sent less chunks received, per
       stream
   * - stall rule on the chain
     - a chunk at the up port of slice 1 or sent by the dispatcher in cycle
       *m* has its stall bit low in cycle *m* - 2
   * - stall rule at ``m_axis``
     - a chunk at ``m_axis`` in cycle *m* has ``wr_stall`` low in cycle
       *m* - 4
   * - no chunk of a blocked stream leaves
     - at each output stage
   * - store bound
     - no store above ``STORE_SIZE`` = 5 entries
   * - bounded wait (fair writer)
     - ``wait[s]`` counts the edges at which a slice holds chunks of stream
       *s* and none of them leaves, and it stays at or below ``WAIT_LIMIT``
       = 34
   * - held stream takes no slot
     - once the writer has held ``wr_stall[s]`` high for ``HOLD_LIMIT`` = 5
       cycles in a row, the dispatcher sends no chunk of *s*, and the stall
       rule at ``m_axis`` keeps the chunks of *s* in the chain off ``m_axis``
   * - deadlock
     - no state without a successor

The writer and the upstream can always take a step, so the deadlock check can
never fire in either model. A chain that stops moving shows as a wait past
``WAIT_LIMIT`` instead.

A window of six cycles is the smallest that lets the writer stall at all. A
stream becomes ready in slice 1 only after three samples of ``dn_stall_r``
low, so three low cycles in a row are needed for one ready cycle. In a window
of five cycles or fewer, a high cycle in the middle leaves no three low cycles
in a row. Six cycles allow one stall cycle in every four, which is the case
named in *Jongsong-QPS plan*, Stall budget. A longer window lets the writer
stall for two or more cycles at a time, which lengthens the waits and adds
states.

Output stage model
------------------

The model holds one slice's output stage with two streams and a store of five
entries per stream. The store is a macro pair per stream (data and metadata)
addressed as a ring. A macro read is registered at one edge and answers in the
next cycle, and a read of an entry that is written at the same edge gives no
value. Upstream presents a free slot or a chunk of either stream in every
metadata cycle and its data in the next cycle. It presents a chunk of stream
*s* in cycle *m* only if ``up_stall[s]`` was low in cycle *m* - 2.

The output stage follows ``qps_stall_buffer`` register by register. A captured
chunk's metadata is held in the capture registers at the end of its metadata
cycle, and both macros are written at the end of its data cycle from those
registers and the data input. A stored chunk leaves with the metadata of its
stream's head register, or with the metadata read issued at the edge before
when the same stream left in the previous cycle. Its data comes from a macro
read issued at the end of its metadata cycle, or from the capture registers
when the only stored chunk of the stream was captured at the edge before
(bypass). The head register of a stream is loaded as follows.

.. list-table:: Head register loads
   :header-rows: 1

   * - Stream
     - Loaded from
   * - leaves with one chunk stored while a chunk of it arrives (swap)
     - the arriving metadata
   * - leaves with two chunks stored, the newer captured at the edge before
     - the capture registers
   * - leaves with two older chunks or with three or more stored
     - the metadata read of the next entry, one edge later
   * - has no chunk stored, and its arriving chunk is captured
     - the arriving metadata

.. list-table:: Output stage model checks
   :header-rows: 1

   * - Check
     - Where
   * - metadata of a stored chunk
     - the head register or the forwarded read holds the oldest entry's
       metadata in the metadata cycle
   * - data with its own metadata
     - the data presented one cycle after ``dn_meta`` belongs to that chunk,
       for passed, stored and bypassed chunks
   * - order within each stream
     - every chunk leaves with the next number of its stream
   * - store bound
     - no store above ``STORE_SIZE`` = 5 entries
   * - no chunk of a blocked stream leaves
     - at ``dn_meta``

Cover statements make the run fail unless each of these cases is reached: the
exchange (a chunk captured while the other stream's stored chunk leaves in its
slot), the exchange with a bypassed chunk, with the next head from the capture
registers and with the next head from a metadata read, a swap with the next
head from the arrival and from the capture registers, a forwarded metadata
read, a chunk captured whose stream is neither blocked nor storing, a stream
with a claim chosen, and a full store.

Sizes and results
-----------------

The store must take 2 + R chunks, where R = Lstop + Lhop + P counts the chunks
that can still reach the output stage after ``up_stall`` is loaded high
(*Jongsong-QPS plan*, Stall budget). In the model a slice goes on for two
cycles after its stall rises, as it does in the design, so Lstop = 2. The
model has no register between the up port and the output stage, so Lhop = 1
and P = 0. R = 3, and the stores hold 2 + 3 = 5 entries. With the stage 0
register kept (Lhop = 2) the chain model went past 14 million states and did
not finish within five minutes. The ``m_axis`` hop keeps its 4 cycles, since its
latency is set by the slice's ``dn_stall`` register and the two egress
registers.

.. list-table:: Model sizes
   :header-rows: 1

   * - Parameter
     - Design
     - Chain model
     - Output stage model
   * - streams
     - 8
     - 2
     - 2
   * - slices
     - 4
     - 2
     - 1
   * - Lstop
     - 4
     - 2
     - 2 (upstream)
   * - Lhop
     - 2
     - 1
     - 1
   * - P
     - 8
     - 0
     - 0
   * - ``up_stall`` backlog threshold
     - 2
     - 2
     - 2
   * - store entries per stream, 2 + R
     - 16
     - 5
     - 5
   * - fair writer window (cycles)
     - none
     - 6
     - not modelled

.. list-table:: Results (``make model``, two threads, with a layout build on the same machine)
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - chain.m
     - 11,400,270
     - 257 s
     - no error
   * - output_stage.m
     - 1,913,800
     - 47 s
     - no error, every cover reached

With the fair writer the longest wait of the oldest stored chunk is 38 edges.
``WAIT_LIMIT`` = 37 fails and 38 passes. The wait is set by slice 0: its
``dn_stall`` is ``up_stall`` of slice 1, which stays high while slice 1 stores
two or more chunks of the stream. In the counterexample the writer stalls both
streams in the same cycle, mostly one cycle in every four. Both are then ready
in slice 1 in the same single cycle and take it in turn, so each drains about
one chunk every eight cycles, and slice 0 waits for slice 1 to drain. The
waits of the upper slices at full size grow with the store depth and the
number of streams that share a ready cycle, and no model checks them.

A stream that the writer holds high gets no chunk from the dispatcher from the
fifth cycle of the hold on. With ``HOLD_LIMIT`` = 4 the dispatcher still sends
it in the fourth cycle, because the stall reaches the dispatcher through the
``dn_stall`` and ``up_stall`` registers of two slices and its own sample.

With stores of 2 + R - 1 = 4 entries both models overflow a store, so the
bound 2 + R is exact at the model's size.

What the models leave out
-------------------------

Both models leave out the ingress, its queues and ``dma_stall``, command
framing, the filter, sort and aggregate stages, setup chunks, reset in
mid-traffic and data values other than a chunk's identity. The flush bit is
not modelled. No rule of the dispatcher, the store or the egress looks at it,
so a flush is a chunk of its stream there, and the order, loss and duplication
checks cover it.

In the chain model every ingress queue always holds a chunk, so a free slot
comes only from a dispatcher with no eligible stream and from an output stage
that captures while no stream is ready. Several limits follow from having two
streams:

- After a turn the pointer lies on the other stream, so a claim at the
  dispatcher or in a store only ever goes to the stream whose turn it is, and
  it never changes the choice. The models run the claim logic but cannot show
  that it is needed, and the chain model passes with the claims removed. With two streams a
  claim cannot starve another stream either, so the models do not reach the
  case that the claims were reworked for, which needs as many streams stalled
  in turn as the stall period has cycles, beside the stream that waits. The
  bound of 15 cycles is held instead by the assertions ``lead_store_wait`` and
  ``lead_dispatch_wait`` in every RTL bench run, and the wait of a released
  stream by ``+test=released_streams`` (*Jongsong-QPS plan*, Lead cycle).
- No check bounds the wait of a chunk in an ingress queue.
- A swap never happens on a full store. The largest backlog at a swap in the
  output stage model is three, so the case where the capture writes the entry
  that is being read is not reached.

At the model's Lstop of two cycles, a slice needs only the newest sample of
``dn_stall_r`` to keep the stall rule, and both models pass when the block
uses that sample alone. They keep the three samples of the RTL because they
shape the ready cycles and the waits, but they do not show why three are
needed. Finding 1 does.

The output stage model abstracts the stages in front of the output stage as an
upstream that keeps the stall rule, and the chain model abstracts the egress
as a two-cycle delay.

Decisions taken in the models
-----------------------------

The models needed these rules, which the specification states as follows:

- The models check the specification's form of the stall rule, in which the
  stall bit must have been low in cycle *m* - Lstop. A slice resumes a stream
  only after three samples of ``dn_stall_r`` low (finding 1).
- ``up_stall[s]`` is registered from the ``dn_stall`` register and the backlog
  of *s* before the edge.
- The dispatcher takes its two samples of ``up_stall`` at *m* - 2 and *m* - 1,
  where the RTL takes them at *m* - 4 and *m* - 3, to follow the smaller
  Lstop. Like the RTL, it stops one cycle before the stall rule requires.
- When a stored chunk of a stream leaves and a chunk of the same stream
  arrives in its slot, the oldest chunk leaves before the arriving one is
  stored. A swap therefore never adds to the backlog.
- A captured chunk is written to all five macros at the edge that ends its
  data cycle. The capture registers hold that write for the bypass.
- In the cycle after a stream leaves, a further chunk of the same stream takes
  its metadata from the metadata read issued at the edge before instead of
  the head register, which loads that value only at the end of the cycle
  (finding 2).
- After a stored chunk leaves, the RTL keeps the old head value until the next
  read answers. The model clears it, so that any use of the stale value fails.

Findings
--------

Every counterexample below is a case for the testbench.

.. list-table::
   :header-rows: 1

   * - Finding
     - Counterexample
     - Outcome
     - Testbench case
   * - 1. Stall rule as worded is broken by replay
     - ``wr_stall[1]`` is high for two cycles while one chunk of stream 1 is in
       slice 0's pipeline. Slice 1 raises ``up_stall[1]`` for two cycles (*n*,
       *n* + 1), slice 0 captures the chunk when it reaches its output stage
       and sends it as soon as its ``dn_stall[1]`` falls, so slice 1 sees the
       chunk in cycle *n* + 4.
     - The specification keeps the stricter form. The stall buffer blocks a
       stream until its stall has been low for three samples, the dispatcher
       sends only when both of its samples are low, and each slice's up-port
       assertion checks the stricter form.
     - One-cycle and two-cycle ``wr_stall`` pulses on a stream sent every
       other cycle, with the pulse phase swept over 8 cycles. The chunks reach
       ``m_axis`` in order and no up-port assertion fires.
   * - 2. Head register one cycle late for back-to-back leaves
     - Two chunks of stream 0 are stored, and they leave in the first two
       cycles in which stream 0 is ready. The first leaves and issues the read
       of the next entry's metadata, and in the second cycle the head register
       has not been loaded yet.
     - The metadata read result is forwarded to ``dn_meta`` for a chunk of the
       same stream in the next cycle.
     - Two or more chunks of one stream stored in slice 3, then ``wr_stall``
       released. The stored chunks leave in consecutive cycles, each with its
       own metadata and data.
   * - 3. Bypass needed for a same-edge read
     - With the bypass removed, a chunk of stream 1 is captured in cycle *c*,
       the last cycle in which stream 1 is blocked, and stream 1 is ready in
       cycle *c* + 1. The data read meets the write of the same entry and the
       chunk leaves with undefined data.
     - The bypass from the capture registers covers it, in the exchange as
       well.
     - Back-to-back chunks of one stream after a one-cycle ``wr_stall``
       pulse, and a single stored chunk that leaves in the next cycle while a
       chunk of the other stream arrives.
   * - 4. Store bound 2 + R is exact
     - With stores of 4 entries, slice 1 holds one chunk of stream 1 after an
       exchange. In cycle *h* stream 0 takes the slot by round-robin, the
       arriving chunk of stream 1 makes two, and ``wr_stall[1]`` rises. The
       three chunks that slice 0 sends before its ``dn_stall[1]`` rises make
       five. The output stage model overflows the same way.
     - Stores of 2 + R entries never overflow.
     - One chunk of a stream stored behind another stream's turn, then
       ``wr_stall`` of that stream raised while it is sent every cycle, with
       the store assertion of every slice enabled.
       (``+test=store_bound``)
   * - 5. Wait of a stored chunk under a fair writer
     - With ``WAIT_LIMIT`` = 37, slice 1 stores chunks of both streams and
       slice 0 stores chunks of stream 0. The writer stalls both streams in
       the same cycle, mostly one cycle in every four, so slice 1 sends each
       stream about once every eight cycles. Slice 0 is blocked until slice 1
       is down to one chunk of stream 0 and three low samples of its
       ``up_stall[0]`` follow, and the oldest chunk of stream 0 in slice 0
       waits 38 edges.
     - The wait is bounded, 38 edges in slice 0.
     - Stores filled in slices 2 and 3, then every stream stalled one cycle
       in four in the same phase. Every stored chunk reaches ``m_axis``.
       (``+test=fair_writer``)

Broken copies
-------------

``run.sh`` was run on altered copies of both models. Each copy failed, except
the last two, which show what the models cannot tell apart. The copies with
their state counts below were made from the models before the claims took
their present form (a claimed slot leaves the pointer, and a store's claim
comes from the pointer passing a blocked stream), except the two rows on
``WAIT_LIMIT`` and the claims, which were run on the present models.

.. list-table::
   :header-rows: 1

   * - Copy
     - Report
   * - chain, stores of 4 entries
     - ``store overflow`` after 51,072 states
   * - chain, ``WAIT_LIMIT`` = 37
     - ``invariant "oldest stored chunk waits at most WAIT_LIMIT edges"
       failed`` after 11,383,650 states
   * - chain, ``HOLD_LIMIT`` = 4
     - ``dispatcher sent a stream that the writer holds`` after 937 states
   * - chain, ``up_stall`` from a backlog of three, stores of 5 entries
     - ``store overflow`` after 2,767,241 states
   * - chain, block without the newest sample of ``dn_stall_r``
     - ``chunk sent against up_stall`` after 2,798 states
   * - chain, a blocked stream counted as ready
     - ``chunk of a blocked stream left`` after 4,287 states
   * - output stage, no exchange (a chunk of a stream that is neither blocked
       nor storing passes while another stream's chunk leaves)
     - ``chunk left out of order`` after 4,988 states
   * - output stage, stores of 4 entries
     - ``store overflow`` after 179,308 states
   * - output stage without forwarding
     - ``head register empty in the metadata cycle of a stored chunk`` after
       8,928 states
   * - output stage without the bypass
     - ``stored chunk left with undefined data`` after 2,020 states
   * - output stage, next head not taken from the capture registers
     - ``head register empty in the metadata cycle of a stored chunk`` after
       9,364 states
   * - output stage, next head not taken from the arrival on a swap
     - ``head register empty in the metadata cycle of a stored chunk`` after
       11,336 states
   * - chain, block on the newest sample of ``dn_stall_r`` alone
     - no error (1,096,036 states), and the output stage model also passes
   * - chain without the claims, in the slices and at the dispatcher
     - no error (2,893,606 states)
