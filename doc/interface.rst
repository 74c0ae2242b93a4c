Jongsong-QPS interface
======================

Jongsong-QPS takes 256-bit chunks of eight interleaved streams from the DMA
engine at ``s_axis``, passes them through a chain of four ``qps_slice``
instances that filter, sort and aggregate them, and hands them to the result
writer at ``m_axis``. One chunk can enter and one can leave in every cycle of
``clk``. The top and the slices use one stream interface on the chain, with a
chunk's metadata (valid and a 32-bit metadata word) in one cycle and its 256
data bits in the next. There is no ready signal anywhere. Flow control is a
stall vector with one bit per stream that runs against the data.

The stream interface, free chunks and per-stream stalls follow *Pipeline for
Dynamic Stream Processing*, section 5.1.1 (Stream Interface, with its part on
stalling). The command framing, with a fixed-length header, a TLAST check on the
payload and a footer after the data, follows *Protocol and interfaces*, sections
"Bursts on the wire" and "The register map".

In this document a cycle is named by the rising edge of ``clk`` that ends it, so
the values present in cycle *m* are sampled at the edge that ends cycle *m*.


Ports
-----

Ports of qps_top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock. The functional clock in functional mode and the scan shift clock
       in shift mode.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low. It passes a two-stage synchronizer in the top.
   * - ``s_axis_tvalid``
     - in
     - 1
     - A chunk is present. Metadata cycle.
   * - ``s_axis_tuser``
     - in
     - 32
     - Metadata. Bits 14:0 are used and bits 31:15 are ignored.
   * - ``s_axis_tlast``
     - in
     - 1
     - TLAST. Metadata cycle.
   * - ``s_axis_tdata``
     - in
     - 256
     - Data, in the cycle after its metadata.
   * - ``dma_stall``
     - out
     - 8
     - Stall to the DMA engine, one bit per stream, driven from a register.
   * - ``m_axis_tvalid``
     - out
     - 1
     - A chunk is present. Valid, metadata, TLAST and data of a chunk are in
       the same cycle.
   * - ``m_axis_tuser``
     - out
     - 32
     - Metadata, as on the chain.
   * - ``m_axis_tlast``
     - out
     - 1
     - Equal to ``m_axis_tuser[15]``.
   * - ``m_axis_tdata``
     - out
     - 256
     - Data.
   * - ``wr_stall``
     - in
     - 8
     - Stall from the result writer, one bit per stream.
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Every ``m_axis`` output is a register. Scan chain *j* runs from ``scan_in[j]``
to ``scan_out[j]``. The plan gives the chains.

Ports of qps_slice
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, already synchronized by the top.
   * - ``module_id``
     - in
     - 2
     - Strap, tied at the top. Slice *k* gets *k*.
   * - ``up_valid``
     - in
     - 1
     - A chunk is present. Metadata cycle.
   * - ``up_meta``
     - in
     - 32
     - Metadata. Metadata cycle.
   * - ``up_data``
     - in
     - 256
     - Data, in the cycle after its metadata.
   * - ``up_stall``
     - out
     - 8
     - Stall to the upstream sender, one bit per stream.
   * - ``dn_valid``
     - out
     - 1
     - A chunk is present. Metadata cycle.
   * - ``dn_meta``
     - out
     - 32
     - Metadata. Metadata cycle.
   * - ``dn_data``
     - out
     - 256
     - Data, in the cycle after its metadata.
   * - ``dn_stall``
     - in
     - 8
     - Stall from downstream, one bit per stream.
   * - ``scan_en``
     - in
     - 1
     - Shift enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied low in the RTL and stitched in the flow.

Every slice port except ``clk`` and ``scan_en`` is driven by or captured in a
flip-flop at the slice boundary, and that includes ``rst_n`` and ``module_id``.
The parameter ``SORT_KEYS`` of ``qps_slice`` defaults to 8, and the top sets no
override.


Chunks
------

Metadata
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - stream
     - Stream, 0 to 7.
   * - 10:3
     - chunk
     - Chunk ID. On a setup chunk bits 10:9 are the module ID and bits 8:3 the
       register index.
   * - 12:11
     - type
     - 0 empty, 1 data, 2 setup, 3 illegal.
   * - 13
     - end
     - Closes a command.
   * - 14
     - flush
     - Aborts the current command of the stream.
   * - 15
     - last
     - TLAST of the chunk.
   * - 16
     - header
     - Set by the ingress on the header chunk of a command.
   * - 19:17
     - error
     - Error code, set by the ingress on a flush that it raised.
   * - 31:20
     - reserved
     - Zero.

The metadata is the same on the chain and at ``m_axis_tuser``. At ``s_axis``
the ingress takes bits 14:0 from the DMA engine and writes the rest itself, as
given under the ingress below.

Chunk classes
~~~~~~~~~~~~~

Every chunk on the chain falls in one of the classes below, decided from its
metadata alone.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Metadata
   * - free
     - Valid low, or type empty with last, end and flush all low.
   * - payload
     - Type data, header 0, end 0.
   * - filtered last
     - Type empty, last 1, end 0, flush 0.
   * - header
     - Type data, header 1.
   * - footer
     - Type data, end 1. Only an aggregator writes footers.
   * - closing
     - Type empty, end 1, flush 0.
   * - flush
     - Type empty, flush 1.
   * - setup
     - Type setup.

Any unit may overwrite a free chunk, and a free chunk is never sent at
``m_axis``. A chunk with last, end or flush high is never free. Only payload
chunks are changed by the filter and the sort and counted by the aggregator.
Filtered last chunks, headers, footers, closing chunks, flushes and setup
chunks pass every unit unchanged, except that an aggregator turns a closing
chunk into its footer and a slice consumes the setup chunks addressed to it.

The 256 data bits of a payload chunk hold eight 32-bit unsigned fields. Field
*f* is ``data[32*f+31 : 32*f]``.

Metadata and data timing
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Place
     - Timing
   * - ``s_axis``
     - ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast`` in cycle
       *m*, ``s_axis_tdata`` in cycle *m* + 1.
   * - chain (``up_*``, ``dn_*``)
     - valid and metadata in cycle *m*, data in cycle *m* + 1.
   * - ``m_axis``
     - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and
       ``m_axis_tdata`` all in cycle *m*.

Data in a cycle that follows a metadata cycle with valid low is ignored. The
metadata of the next chunk can be present in the data cycle of the one before,
so a chunk can start in every cycle. In a slice, a chunk that is not captured
in the stall store leaves at ``dn_meta`` ten cycles after it was presented at
``up_meta``, whether or not its stream is enabled for any unit.


Commands
--------

Framing
~~~~~~~

A command on one stream is:

#. One header chunk, type data with TLAST high.
#. *L* payload chunks, type data with TLAST on the last one only.
#. At least one closing chunk, type empty with end high and TLAST low.

The DMA engine sends one closing chunk for each slice that aggregates the
stream, and always at least one. *L* = 0 is legal, and such a command is a
header followed by its closing chunks. The header carries *L* in
``data[15:0]`` (0 to 65535) and the transaction ID (txid) in ``data[31:16]``.
Its other data bits pass unchanged. Setup chunks can be sent at any point and
are not part of the framing.

Ingress
~~~~~~~

The ingress classifies every chunk with ``s_axis_tvalid`` high by the first
matching rule below.

#. Type 3 is illegal and the chunk is discarded.
#. Flush bit set: a flush from the DMA engine.
#. Type setup: a setup chunk.
#. Type empty with end high: a closing chunk.
#. Type empty with end low: a free chunk, discarded.
#. Type data: a data chunk, framed by the state table below.

Discarded chunks are never queued. The ingress keeps the stream, chunk ID and
data of the chunks it passes (a flush from the DMA engine keeps its data too) and writes the other metadata bits as below (bits
31:20 are always zero). A flush that the ingress raises gets new data, as given
after the error codes.

.. list-table::
   :header-rows: 1
   :widths: 28 12 8 8 18 10 8

   * - Chunk passed
     - type
     - end
     - flush
     - last
     - header
     - error
   * - header
     - data
     - 0
     - 0
     - 1
     - 1
     - 0
   * - payload
     - data
     - 0
     - 0
     - ``s_axis_tlast``
     - 0
     - 0
   * - closing
     - empty
     - 1
     - 0
     - ``s_axis_tlast``
     - 0
     - 0
   * - flush from the DMA engine
     - empty
     - 0
     - 1
     - 0
     - 0
     - 0
   * - setup
     - setup
     - 0
     - 0
     - 0
     - 0
     - 0
   * - flush raised by the ingress
     - empty
     - 0
     - 1
     - 0
     - 0
     - code

The ingress keeps one framing state per stream: HEAD (a header is expected),
BODY(*r*) (*r* payload chunks remain), TAIL (the payload is complete and no
closing chunk has come yet) and DISCARD. Every stream is in HEAD after reset.

.. list-table::
   :header-rows: 1
   :widths: 12 24 46 18

   * - State
     - Chunk
     - Action
     - Next state
   * - HEAD
     - data, TLAST 1
     - Header. *L* and txid are stored.
     - TAIL if *L* = 0, else BODY(*L*)
   * - HEAD
     - data, TLAST 0
     - Error 3. The chunk becomes a flush.
     - DISCARD
   * - HEAD
     - closing
     - Passed as an extra closing chunk.
     - HEAD
   * - BODY(*r*), *r* > 1
     - data, TLAST 0
     - Payload.
     - BODY(*r* - 1)
   * - BODY(*r*), *r* > 1
     - data, TLAST 1
     - Error 1. The chunk becomes a flush.
     - DISCARD
   * - BODY(1)
     - data, TLAST 1
     - Last payload chunk.
     - TAIL
   * - BODY(1)
     - data, TLAST 0
     - Error 2. The chunk becomes a flush.
     - DISCARD
   * - BODY(*r*)
     - closing
     - Error 2. The closing chunk becomes the flush.
     - HEAD
   * - TAIL
     - closing
     - Passed.
     - HEAD
   * - TAIL
     - data
     - Error 4. The chunk becomes a flush.
     - DISCARD
   * - DISCARD
     - data
     - Discarded.
     - DISCARD
   * - DISCARD
     - closing
     - Discarded.
     - HEAD
   * - any
     - flush from the DMA engine
     - Passed as a flush with error 0.
     - HEAD
   * - any
     - setup
     - Passed.
     - unchanged

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Raised when
   * - 0
     - none
     - Not raised. A flush from the DMA engine carries 0.
   * - 1
     - TLAST_EARLY
     - TLAST comes before the last payload chunk.
   * - 2
     - NO_TLAST
     - The last payload chunk has no TLAST, or a closing chunk comes before
       the payload is complete.
   * - 3
     - HEADER_TLAST
     - A header has TLAST low.
   * - 4
     - NO_CLOSE
     - A data chunk follows the payload before any closing chunk.

A flush raised by the ingress takes the place of the offending chunk and keeps
its stream and chunk ID. Its data is zero except ``data[31:16]``, which holds
the txid of the aborted command. For HEADER_TLAST there is no stored header,
and the txid is taken from ``data[31:16]`` of the offending chunk.

Note that a NO_CLOSE error is usually raised on the header of the next
command. That whole command is then discarded up to its first closing chunk,
and a second closing chunk of it passes as an extra one.

A flush of either kind stays in order with its stream on the whole path,
empties no queue or store and leaves at ``m_axis``.


Processing in a slice
---------------------

Setup
~~~~~

A setup chunk carries its target stream in the stream field, the module ID in
``chunk[10:9]`` (metadata bits 10:9), the register index in ``chunk[8:3]``
(metadata bits 8:3) and the value in ``data[31:0]``. The other data bits are
ignored. A slice takes the setup chunks whose module ID equals its
``module_id`` and passes the others unchanged. In the taking slice the chunk
becomes a free chunk after the aggregate stage, so no setup chunk reaches
``m_axis``. A setup chunk with an index that has no register is consumed in the
same way and writes nothing.

Each slice has one copy of the registers below for each of the eight streams.
Each register is written when the setup chunk is in the stage named in the
table, at the edge that ends that cycle. A chunk uses the values in force while
it is in that stage, so every chunk of the stream older than the setup chunk
uses the old value, and every younger one, including the chunk right behind it,
uses the new value. The plan numbers the stages.

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 18 24

   * - Index
     - Register
     - Bits
     - Reset value
     - Written in stage
   * - 0
     - CTRL
     - [0] filter_en
     - 0
     - 2 (filter compare)
   * -
     -
     - [1] sort_en
     - 0
     - 4 (first sort cycle)
   * -
     -
     - [2] agg_en, [6:4] agg_field
     - 0
     - 7 (aggregate)
   * - 1
     - FILTER_MASK
     - [7:0], one bit per field
     - 0
     - 2 (filter compare)
   * - 8 + *f*
     - FILTER_LOW[*f*]
     - [31:0], unsigned
     - 0x00000000
     - 2 (filter compare)
   * - 16 + *f*
     - FILTER_HIGH[*f*]
     - [31:0], unsigned
     - 0xFFFFFFFF
     - 2 (filter compare)

Here *f* runs from 0 to 7. Bits that the table does not list are ignored in
every register. The registers can only be written and have no read path. A
stream that is not enabled for a unit passes that unit unchanged with the same
latency.

Filter
~~~~~~

With ``filter_en`` set, a payload chunk passes if, for every field *f* with
``FILTER_MASK[f]`` set, ``FILTER_LOW[f] <= field f <= FILTER_HIGH[f]``
(unsigned). A failing chunk becomes type empty and keeps its stream, chunk ID,
last bit and data. A failing last payload chunk is therefore an empty chunk with
last high, which is not free and reaches ``m_axis`` as the TLAST of the result
burst. A failing chunk with last low is free and is not sent.

Sort
~~~~

With ``sort_en`` set, the eight fields of a payload chunk that is still type
data after the filter are put in ascending unsigned order, with the smallest in
field 0.

Aggregator
~~~~~~~~~~

With ``agg_en`` set, the aggregator keeps for each stream a state (IDLE, ACTIVE
or PENDING), a 32-bit count, a 64-bit sum, a 32-bit minimum and maximum and a
16-bit txid. It reads field ``agg_field`` of each chunk after the sort.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chunk of the stream
     - Action
   * - header
     - txid from ``data[31:16]``, count 0, sum 0, minimum 0xFFFFFFFF,
       maximum 0. State PENDING if *L* = 0, else ACTIVE. A footer still
       pending is dropped.
   * - payload, in ACTIVE
     - Count + 1, field added to sum, minimum and maximum updated.
   * - payload or filtered chunk with last high, in ACTIVE
     - State PENDING, after the update above for a payload chunk.
   * - closing, in PENDING
     - Becomes the footer. State IDLE.
   * - flush
     - State IDLE. The flush passes, and the next header loads every value.
   * - any other
     - No change.

While ``agg_en`` is 0 for a stream, the aggregator neither updates its state,
on a flush either, nor writes a footer for it. The footer keeps the stream and
chunk ID of the closing chunk, with type data, end 1, last 1, flush 0, header 0
and error 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Data bits
     - Footer field
   * - 31:0
     - count of payload chunks that passed the filter
   * - 95:32
     - sum of the field over those chunks
   * - 127:96
     - minimum of the field
   * - 159:128
     - maximum of the field
   * - 175:160
     - txid
   * - 178:176
     - field index (``agg_field``)
   * - 181:180
     - module ID of the slice
   * - 179, 255:182
     - zero

When two slices aggregate one stream, each writes its footer into the first
closing chunk after its command's payload that is still empty. The earlier
slice's footer is type data, so the later slice takes the next closing chunk.
A slice that finds no empty closing chunk before the next header of the stream
drops its footer, and the next command is not affected. A closing chunk that no
aggregator takes leaves at ``m_axis`` unchanged.


Flow control
------------

Stall rule
~~~~~~~~~~

A sender may present a chunk of stream *s* in cycle *m* only if the stall bit
*s* that it receives was low in cycle *m* - 4. After the bit rises in cycle
*n*, chunks of *s* can therefore come in cycles *n* to *n* + 3 and in no later
cycle while the bit stays high. The cycle of a chunk is its metadata cycle on
the chain and at ``s_axis``, and the cycle with ``m_axis_tvalid`` high at
``m_axis``. The rule holds on every hop.

.. list-table::
   :header-rows: 1
   :widths: 26 28 28 18

   * - Hop
     - Sender
     - Stall bit
     - Last chunk after rise in *n*
   * - DMA engine to ``s_axis``
     - DMA engine
     - ``dma_stall``
     - *n* + 3 at most
   * - dispatcher to slice 0
     - ``qps_dispatcher``
     - ``up_stall`` of slice 0
     - *n* + 3 at most
   * - slice *k* to slice *k* + 1
     - slice *k*
     - ``up_stall`` of slice *k* + 1
     - *n* + 1
   * - slice 3 to ``m_axis``
     - slice 3 and ``qps_egress``
     - ``wr_stall``
     - *n* + 3

The rule also binds when the bit falls again. A slice sees its stall one cycle
late and presents a chunk one cycle after deciding, so it resumes a stream
only after the registered stall bit has been low in three consecutive cycles.
The dispatcher reads its stall in cycles *m* - 4 and *m* - 3 (see Dispatcher).
Each slice asserts the rule at its ``up_*`` ports. The ``wr_stall`` pins feed
the ``dn_stall`` input register of slice 3 with no register in the top.

Reset is the one exception. ``dma_stall`` is high during reset, and the DMA
engine may send on any stream from the first accepted cycle after reset (see
Reset), because every queue is then empty. From that cycle on, the rule counts
the reset value of ``dma_stall`` as low.

Ingress queue and dma_stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress queue holds 16 chunks of each stream. The ingress keeps a count for
each stream of the chunks whose metadata it has registered and that the
dispatcher has not yet read from the queue. A discarded chunk never enters the
count. ``dma_stall[s]`` is set while the count of *s* is 10 or more. An RTL
assertion fails if a queue holds more than 16 chunks. A chunk can be chosen by
the dispatcher only after it has been written to the queue, so a read never
meets the write of the same entry.

Stall store
~~~~~~~~~~~

The output stage of each slice has a store of 16 chunks for each stream. Let
*b*\ [*s*] be the number of chunks of *s* in the store and ``dn_stall_r`` the
registered ``dn_stall`` input. In a given cycle, stream *s* is blocked when
``dn_stall_r[s]`` is high in that cycle or in either of the two before it,
held when it is blocked or *b*\ [*s*] > 0, and ready when *b*\ [*s*] > 0 and
it is not blocked. In every cycle the output stage acts as follows.

#. If any stream is ready, the slot carries the oldest stored chunk of one
   ready stream, and a chunk that arrives in the slot is captured unless it is
   free.
#. If no stream is ready, an arriving chunk whose stream is held is captured
   and the slot leaves free. Any other chunk passes.

The ready stream is chosen round-robin with claims. With a pointer *p* over
the streams, the first ready stream *s* in the order *p*, *p* + 1, ..., *p* + 7
(modulo 8) sends, and the pointer then becomes *s* + 1. A stream that lies
between *p* and *s* in that order and is blocked with chunks in the store has
been passed over, and it keeps a claim until it next sends. In a cycle in which
any ready stream has a claim, the first of those in the same order sends
instead, and the pointer stays. After reset the pointer is 0 and no stream has
a claim. No chunk of a blocked stream leaves the store.

A chunk is therefore also captured when its own stream is neither held nor
stalled but another stream is ready. It then waits in the store like a held
chunk, and the order within every stream is kept. While a slice stores any
chunk that may leave, every slot that leaves it carries a chunk, so a stream
that may leave for only a few cycles at a time does not need a free slot to
reach the slice in exactly those cycles.

``up_stall[s]`` is a register loaded at every edge with ``dn_stall_r[s]`` or
*b*\ [*s*] >= 2, as they are in the cycle that the edge ends. Under the stall
rule, the chunks of *s* that can still arrive after ``up_stall[s]`` is loaded
high fit in the store, as derived in the plan. An RTL assertion fails if a
store holds more than 16 chunks of one stream.

A ready stream sends its oldest stored chunk within 15 cycles in a row in
which it is ready, whatever the stall patterns of the other streams. Until it
sends, the pointer takes or passes each other stream at most once, and a slot
taken by a claim does not move it, so each other stream sends at most twice
ahead of it, once on a claim held before and once on its turn or on the claim
that its turn left. A stream that is blocked in a fixed phase of the rotation
still sends once for each turn that it misses. In slice 3, ``dn_stall_r`` is
``wr_stall`` one cycle late, so only streams that the writer stalls can be
blocked there.

Dispatcher
~~~~~~~~~~

The dispatcher fills one chain slot in each cycle. It registers ``up_stall``
of slice 0 (``ustall``) before use. For stream *s* with a chunk in its queue,
let *m* be the metadata cycle of the slot being filled:

* *s* is eligible when ``up_stall[s]`` of slice 0 was low in both cycles
  *m* - 4 and *m* - 3,
* *s* is held when ``up_stall[s]`` was high in either of them.

With a pointer *p* over the streams, the first eligible stream *s* in the order
*p*, *p* + 1, ..., *p* + 7 (modulo 8) takes the slot and sends its oldest
chunk, and the pointer then becomes *s* + 1. A held stream that lies between
*p* and *s* in that order has been passed over, and it keeps a claim until it
next takes a slot. In a cycle in which any eligible stream has a claim, the
first of those in the same order takes the slot instead, and the pointer
stays. With no eligible stream the slot is free and the pointer stays. After
reset the pointer is 0 and no stream has a claim.

A stream that the writer is stalling thus takes no slots from the streams that
can run. The chunks that it left in the slices leave through the stores, as
above, with no free slot sent for them. A stream that slice 0 holds in a fixed
phase of the rotation still gets a slot for each turn that it misses. An
eligible stream takes a slot within 15 cycles in a row in which it is
eligible, whatever the stall patterns of the other streams, by the same count
as in the store.

Egress
~~~~~~

The egress takes the chunk from slice 3 and presents metadata and data together
at ``m_axis``, two cycles after the chunk's metadata cycle at ``dn_meta`` of
slice 3. A free chunk is not sent (``m_axis_tvalid`` low).


Reset
-----

There is one clock and one reset domain. Reset is synchronous at both assertion
and release. Let edge 1 be the first rising edge of ``clk`` after ``rst_n``
changes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Logic
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - top
     - reset values loaded from edge 3
     - normal loading from edge 3
   * - slices
     - reset values loaded from edge 4
     - normal loading from edge 4

``rst_n`` must stay low for at least 8 cycles with the clock running, and with
the clock stopped nothing is reset. Reset discards every chunk in the ingress,
the queues, the slice pipelines and stores and the egress, and returns every
register of the setup map to its reset value, every aggregator to IDLE and
every framing state to HEAD.

At the ports:

* ``dma_stall`` is all ones from edge 3 after the fall until edge 3 after the
  rise, where it loads its normal value.
* Chunks whose metadata is sampled at ``s_axis`` from edge 1 after the fall up
  to edge 2 after the rise are lost. The metadata sampled at edge 3 after the
  rise is the first accepted, and its data is sampled at edge 4.
* ``m_axis`` can still carry chunks sampled by the writer up to edge 3 after
  the fall. ``m_axis_tvalid`` is low from then until the first chunk accepted
  after reset leaves. The chunks of each stream seen before the reset are a
  prefix of that stream's chunks in order.
* ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and ``dma_stall``
  have reset values (0, 0, 0 and all ones). ``m_axis_tdata`` has none and is
  ignored while ``m_axis_tvalid`` is low.

Inside the top, the ``up_stall`` outputs of every slice are all ones in reset,
and the stall history of its stall buffer starts high, so a slice resumes every
stream three cycles after it leaves reset. The ``dn_stall`` input register of a
slice has no reset value and follows its input in every cycle. A chunk sampled at a slice ``up_*`` port at an edge where the slice
loads reset values is discarded. The dispatcher has no chunk to send in the
first cycles after release, so it sends nothing before the slices leave reset.


Order and conflicts
-------------------

The order of the chunks of one stream is kept from ``s_axis`` to ``m_axis``.
The order across streams is free, and a testbench must not check it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Capture and refill of one store entry at one edge
     - The macro gives no read-during-write result, so a read of an entry
       written at the same edge or the edge before is served from the capture
       registers. The chunk leaves once and in order.
   * - Several ready streams in a slice
     - Claims first, then round-robin, as under Stall store. The order across
       streams is free.
   * - Several streams eligible at the dispatcher
     - The pointer order above. The order across streams is free.
   * - Queue write and dispatcher read of one entry
     - Cannot meet. A chunk is read only after it has been written.
   * - Setup chunk and in-flight chunks of the same stream
     - Older chunks use the old value and younger ones the new value, for
       each register at its own stage. Other streams are not affected.
   * - Register write and reset at one edge
     - Reset wins.
   * - Flush and held chunks of its stream
     - The flush is captured behind them and leaves after them. It empties
       no store, so a held footer, setup chunk or header is kept. Each
       aggregator with ``agg_en`` set clears its state as the flush passes
       its aggregate stage, after every older chunk of the stream has passed
       it.
   * - Two aggregators on one stream
     - Each takes the first empty closing chunk after its payload. The earlier
       slice's footer leaves first.
   * - Too few closing chunks
     - The slice that finds none drops its footer at the next header. The
       next command is not affected.
   * - Flush before the closing chunk of a command
     - No footer is written if ``agg_en`` was set when the flush passed, and
       any closing chunk that follows then leaves unchanged.
   * - Reset in mid-traffic
     - Every chunk in flight is discarded and every register returns to its
       reset value, with the timing given under Reset.
