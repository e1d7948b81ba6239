Interface
=========

Chough-CTX sits between one host channel and one x8 fabric port of the
memory-pooling controller. The host side runs on ``clk_host`` and uses
valid/ready handshakes. The fabric side runs on ``clk_fab`` and uses credits,
as the link layer does. This chapter gives every port, header format, rule and
outcome that a testbench needs. Times are in cycles of the named clock. A
"cycle" of a port is the clock period that ends at the rising edge where the
block samples that port.

Ports
-----

Every input is captured in a register at the pin, and every output is driven
from a register, except that ``host_rsp_hdr_ready`` and ``host_rsp_dat_ready``
drive the enable of the host response output registers. Such a register loads
when ready is high or when it holds no valid entry, so a host may wait for
valid before it raises ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Layer
     - Function
   * - ``clk_fab``
     - in
     - 1
     - 
     - south
     - M5
     - fabric clock, 1.0 GHz
   * - ``clk_host``
     - in
     - 1
     - 
     - south
     - M5
     - host clock, 1.0 GHz, asynchronous to ``clk_fab``
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - south
     - M5
     - fabric-side reset, active low
   * - ``rst_host_n``
     - in
     - 1
     - async
     - south
     - M5
     - host-side reset, active low
   * - ``host_req_hdr_valid``
     - in
     - 1
     - clk_host
     - west
     - M4
     - request header valid
   * - ``host_req_hdr``
     - in
     - 128
     - clk_host
     - west
     - M4
     - request header
   * - ``host_req_hdr_ready``
     - out
     - 1
     - clk_host
     - west
     - M4
     - request header accepted when high with valid
   * - ``host_req_dat_valid``
     - in
     - 1
     - clk_host
     - west
     - M4
     - write data beat valid
   * - ``host_req_dat``
     - in
     - 256
     - clk_host
     - west
     - M4
     - write data beat
   * - ``host_req_dat_ready``
     - out
     - 1
     - clk_host
     - west
     - M4
     - write data beat accepted when high with valid
   * - ``host_rsp_hdr_valid``
     - out
     - 1
     - clk_host
     - west
     - M4
     - response header valid
   * - ``host_rsp_hdr``
     - out
     - 64
     - clk_host
     - west
     - M4
     - response header
   * - ``host_rsp_hdr_ready``
     - in
     - 1
     - clk_host
     - west
     - M4
     - host takes the response header
   * - ``host_rsp_dat_valid``
     - out
     - 1
     - clk_host
     - west
     - M4
     - read data beat valid
   * - ``host_rsp_dat``
     - out
     - 256
     - clk_host
     - west
     - M4
     - read data beat
   * - ``host_rsp_dat_ready``
     - in
     - 1
     - clk_host
     - west
     - M4
     - host takes the data beat
   * - ``host_fabric_up``
     - out
     - 1
     - clk_host
     - west
     - M4
     - the fabric side is out of reset and initialized
   * - ``fab_req_hdr_valid``
     - out
     - 1
     - clk_fab
     - east
     - M4
     - fabric request header valid
   * - ``fab_req_hdr``
     - out
     - 128
     - clk_fab
     - east
     - M4
     - fabric request header
   * - ``fab_req_hdr_credit``
     - in
     - 1
     - clk_fab
     - east
     - M4
     - one request header credit returned
   * - ``fab_req_dat_valid``
     - out
     - 1
     - clk_fab
     - east
     - M4
     - fabric write data beat valid
   * - ``fab_req_dat``
     - out
     - 256
     - clk_fab
     - east
     - M4
     - fabric write data beat
   * - ``fab_req_dat_credit``
     - in
     - 1
     - clk_fab
     - east
     - M4
     - one request data credit returned
   * - ``fab_rsp_hdr_valid``
     - in
     - 1
     - clk_fab
     - east
     - M4
     - fabric response header valid
   * - ``fab_rsp_hdr``
     - in
     - 64
     - clk_fab
     - east
     - M4
     - fabric response header
   * - ``fab_rsp_hdr_credit``
     - out
     - 1
     - clk_fab
     - east
     - M4
     - one response header credit returned to the link
   * - ``fab_rsp_dat_valid``
     - in
     - 1
     - clk_fab
     - east
     - M4
     - fabric read data beat valid
   * - ``fab_rsp_dat``
     - in
     - 256
     - clk_fab
     - east
     - M4
     - fabric read data beat
   * - ``fab_rsp_dat_credit``
     - out
     - 1
     - clk_fab
     - east
     - M4
     - one response data credit returned to the link
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - M5
     - scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - M5
     - scan chain inputs, chains 0 to 13 on ``clk_fab``, 14 and 15 on ``clk_host``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - M5
     - scan chain outputs, low in the RTL and wired to the chains by the flow

Header formats
--------------

Bits not listed are ignored on input and driven low on output.

Host request header (``host_req_hdr``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 0 read, 1 write, 2 configure, 3 reserved
   * - 17:2
     - host tag
     - returned unchanged in the response
   * - 24:18
     - destination
     - 0 to 127
   * - 70:25
     - line address
     - address bits 51:6 of the 64-byte line
   * - 78:71
     - attributes
     - passed to the fabric unchanged

A configure header uses the destination field and these fields in place of the
address:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 30:25
     - window
     - 0 closes the destination, 1 to 32 as given, 33 to 63 are taken as 32
   * - 34:31
     - retry limit
     - replays allowed before a request fails, 0 to 15

Host response header (``host_rsp_hdr``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - status
     - 0 done (write or read acknowledged without data), 1 data (two beats on ``host_rsp_dat``), 2 error
   * - 17:2
     - host tag
     - from the request
   * - 24:18
     - destination
     - from the request

Fabric request header (``fab_req_hdr``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 0 read, 1 write (two beats on ``fab_req_dat``)
   * - 2
     - replay
     - 1 for a replayed request
   * - 11:3
     - index
     - context index, 0 to 511
   * - 15:12
     - generation
     - generation of the context at this send
   * - 22:16
     - destination
     - from the request
   * - 30:23
     - sequence
     - per-destination sequence number, kept across replays
   * - 76:31
     - line address
     - from the request
   * - 84:77
     - attributes
     - from the request

The tag of a fabric request is {generation, index}.

Fabric response header (``fab_rsp_hdr``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - status
     - 0 ACK, 1 DATA (two beats on ``fab_rsp_dat``), 2 NAK, 3 reserved
   * - 10:2
     - index
     - from the request's tag
   * - 14:11
     - generation
     - from the request's tag
   * - 21:15
     - destination
     - from the request
   * - 29:22
     - sequence
     - from the request

Host channels
-------------

A transfer happens on a rising ``clk_host`` edge where valid and ready are both
high. Valid, once high, stays high with its data unchanged until the transfer,
or until ``host_fabric_up`` falls or a reset is asserted.
The header and data channels are independent. The beats of writes follow the
order of the write headers, two beats to a write, and a beat may be sent
before, with or after its header. Reads, configure headers and reserved
opcodes carry no beats.

``host_req_hdr_ready`` and ``host_req_dat_ready`` are registers. Each is high
only while its ingress FIFO has room for one more entry beyond a transfer
already in flight, and low while ``host_fabric_up`` is low.

The response channels follow the same handshake in the other direction. A
header with status data has its two beats on ``host_rsp_dat``, in header order,
and its beats may appear before, with or after the header. Headers with status
done or error have no beats. A response leaves in the order in which the block
decided it. The order between responses to different requests is otherwise
free.

Fabric channels
---------------

The block sends a request header only while it holds a header credit, and each
write beat only while it holds a data credit. A write uses one header credit
and two data credits, and its two beats go in the cycle of its header and the
next, or later in that order. Beats on ``fab_req_dat`` follow the order of the
write headers. The block's request credit counters reset to zero and count up
to 64. After its reset the link layer lends 1 to 64 header credits and 2 to
64 data credits, one pulse a credit, and never holds back more than 64 of each
kind.

After its own reset, the window-table initialization and the emptying of the
response FIFOs, the block advertises 62 response header credits and 64 response data credits, at one pulse a cycle
on each output. Two more header entries are kept back for the block's own error
completions. A DATA response uses one header credit and two data credits. The
link sends a DATA header only while it holds two data credits, which the header
takes, so at most 32 DATA responses wait for their beats. Its
beats follow the order of the DATA headers on ``fab_rsp_dat``, beat 0 in the
cycle of its header or later, and beat 1 after beat 0. A response header credit
is returned when the host takes a fabric response's header from the block or
when the block drops the response, or when a host reset discards its entry. A
data credit is returned when the host takes the beat, when the block drops it,
or when a host reset discards it. The credit outputs pulse at most once
a cycle each, so returns may queue inside the block.

Requests and contexts
---------------------

The block takes host request headers in order. The header at the head is
issued only when all of these hold:

* for a write, both of its beats are in the ingress data FIFO;
* the destination's window is open, that is (next sequence minus oldest
  unacknowledged sequence) modulo 256 is below the window;
* a free context index is available;
* a fabric header credit is held and, for a write, two data credits;
* no error completion is waiting to be written.

Issue assigns the destination's next sequence number and increments it,
allocates a free context index, increments the index's generation, and sends
the fabric request. A write's beats go to the fabric and to the replay store.
A request whose destination's window is full waits at the head and holds back
every request behind it, whatever their destinations.

A read or write to a destination whose window is 0, and a header with the
reserved opcode, is completed with an error response when it reaches the head
and one of the two kept-back header entries is free. It takes no context and
no sequence number. Such a write still waits for its two beats, which are then
discarded.

A configure header takes no context and sends nothing. It is applied in host
order, after every earlier request has been issued and before any later one.
It sets the destination's window and retry limit. Contexts that are already
outstanding keep their sequence numbers, and a lower window only holds back
new requests until enough of them are acknowledged. A lower retry limit
applies at the next NAK of each outstanding context.

After the fabric-side reset every destination has window 32, retry limit 4,
next sequence 0 and oldest unacknowledged sequence 0.

The context index is taken from a free list of 512 entries. A released index is
reused as late as the search allows, and the host cannot tell which index a
request gets. Each index has a 4-bit generation, incremented at every
allocation and at every replay.

Responses
---------

The block decides every fabric response header exactly once. A response is
delivered only when all of these hold:

* its status is ACK or DATA;
* its index holds a valid context whose generation equals the response's;
* {index, generation} is not in the retired filter;
* its destination and sequence equal the context's;
* no response with the same tag was delivered, failed or marked for replay in
  the three decisions before it (a dropped response hides nothing);
* the context is not orphaned by a host reset.

A delivered response goes to the host with status done (ACK) or data (DATA,
with its two beats), the context's host tag and destination, and retires the
context. The status is not checked against the request's opcode.

A NAK that meets the same conditions marks the context for replay, unless its
retry count is at or above its destination's retry limit, in which case the
context retires with an error response to the host (none for an orphaned
context). That error response takes the response header entry of the NAK
that caused it, so it never waits for a kept-back entry. A NAK for a context that is
already marked is dropped. A replay sends the request again with a new
generation, the original sequence number, the replay bit set and, for a
write, the original beats, and increments the context's retry count. Replays
do not need window space. When a new request and a replay are both ready they
are sent in turn. The order in which marked contexts are replayed is free,
but a marked context is replayed within one round of the contexts marked with
it once credits allow.

Every other response is dropped. A dropped DATA response's beats are discarded
as they arrive, and its credits are returned. The reserved status is always
dropped.

Every retirement (delivery, error after a NAK, or a response that retires an
orphaned context) releases the index, enters {index, generation} into the
retired filter and acknowledges the sequence number at its destination. The
oldest unacknowledged sequence then advances past every acknowledged number.
The retired filter holds the last ``RETIRED_ENTRIES`` retirements, oldest
replaced first. An allocation or a replay that gives an index a generation
already in the filter removes that entry.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two outstanding requests to one address
     - The order in which the fabric performs them is free. A NAKed request
       is replayed after later requests may have completed, so a host that
       needs an order between two requests to one address waits for the
       first response before sending the second.
   * - A response and its duplicate
     - Exactly one is delivered, and the one decided first wins. A late
       duplicate is delivered only if by its arrival the same index has been
       allocated again with the same generation, destination and sequence
       number, which takes at least 16 allocations of the index and 256
       requests to the destination. The link layer must not hold a duplicate
       that long, that is, it never delivers a response after its
       destination's sequence number has come round again.
   * - A response to an earlier send of a replayed context
     - Dropped, because the generation has changed.
   * - An ACK or DATA for a context marked for replay whose replay has not
       been sent
     - Delivered. The context retires and the replay is not sent. A replay
       counts as sent from the cycle before its header is valid on
       ``fab_req_hdr``, because a response valid on ``fab_rsp_hdr`` in that
       cycle is registered only at its end. Such a response is one to the
       earlier send.
   * - A NAK and a configure header that lowers the retry limit
     - The limit in the window table when the NAK is decided applies.
   * - An index reused while its earlier response is still in flight
     - The earlier response is dropped by the generation or, after a wrap of
       the generation, by the destination and sequence check.
   * - A configure header and traffic to its destination
     - In host order, as above.
   * - Matcher lookup, replay and allocation on one context bank
     - The lookup goes first, then the replay read or write-back, then the
       allocation write, which uses the other bank when it can. The host
       sees only throughput.
   * - Allocation and replay on one replay-data macro
     - The allocation write goes first. The host sees only throughput.
   * - An error completion and a fabric response in one cycle
     - The response is written first. The order of the two at the host is
       free.

Resets
------

``rst_fab_n`` and ``rst_host_n`` are asserted asynchronously and released
asynchronously. Inside the block each is synchronized to its own clock and acts
as a synchronous reset. Both clocks must run continuously, during a reset and
outside it. Each reset must be
held for at least 16 cycles of ``clk_fab`` and 16 cycles of ``clk_host``. At
power-up both must be asserted together for that long.

From at most 4 ``clk_host`` cycles after either reset is asserted, and until
the two-clock FIFOs have been emptied on both sides, ``host_req_hdr_ready``, ``host_req_dat_ready``,
``host_rsp_hdr_valid``, ``host_rsp_dat_valid`` and ``host_fabric_up`` are low,
and no transfer is accepted at a host port. Before the fourth cycle they can
still rise, when the block was reopening from an earlier reset.
``fab_req_hdr_valid`` and ``fab_req_dat_valid`` are low while the fabric side
is in reset, and the fabric inputs are ignored. The fabric side leaves reset at
most 3 ``clk_fab`` cycles after ``rst_fab_n`` rises, and counts credit pulses
from the third rising edge of ``clk_fab`` after it.

A reset of ``clk_fab`` alone clears every context, the free list, the
generations, the retired filter and the credit counters, and writes the window
table's reset values over 128 cycles. ``host_fabric_up`` falls within 4
``clk_host`` cycles of the reset's assertion, with the host port (see above). Every request accepted before it
falls and not yet answered is lost, and no response to such a request is
delivered afterwards. The ingress and response FIFOs are emptied without
delivery. ``host_fabric_up`` and the request ready signals rise only after the
reset ends, the FIFOs are empty and the window table is initialized, which
takes at most 200 ``clk_fab`` cycles after the reset ends (after the later one
when both resets overlap). The link layer is
reset by the same reset. A host that has not sent the whole of a write (its header and
both beats, in any order) when ``host_fabric_up`` falls abandons that write and
sends no more of it.

A reset of ``clk_host`` alone empties the ingress and response FIFOs. None of
the ingress entries has a context. A request issued before the fabric side
sees the reset becomes orphaned, and one that it has read but not issued is
dropped. Every allocated context is marked orphaned.
The fabric side goes on, replays and retires orphaned contexts as usual, and
drops their responses with their credits. The host side reopens at most 80
``clk_host`` cycles after the reset ends.

Latency and throughput
----------------------

A fabric response header is captured at the rising edge that ends its port
cycle (stage 0), its context and filter are read in stage 1, the context bank
data is registered in stage 2, and its decision is registered at the third edge
after capture. A dropped response's header credit is driven two cycles after
its decision when no other credit is queued. ``decision_cycles`` is the number
of ``clk_fab`` cycles from the cycle in which the header is valid on
``fab_rsp_hdr`` to the cycle in which its credit is high on
``fab_rsp_hdr_credit``, less 2 for the input and credit output registers. It is
measured on dropped responses whose credit is the only one queued. The design
gives 3, and the specification's bound is 7.

A replay leaves a fixed time after its NAK when nothing else is in flight.
This holds for a NAK that marks a context while no other context is marked for
replay and the block holds a request header credit and, for a write, two data
credits, provided that no other header arrives on ``fab_rsp_hdr`` and no other
request header is sent before the replay. The replay header is then valid on
``fab_req_hdr`` exactly 15 cycles after the cycle in which the NAK was valid on
``fab_rsp_hdr`` for a read, and 17 cycles after it for a write.

.. list-table::
   :header-rows: 1

   * - Step
     - Read
     - Write
   * - capture to registered decision
     - 3
     - 3
   * - pending bit, group and bit search, pick
     - 4
     - 4
   * - context read from its bank
     - 4
     - 4
   * - retry count written back
     - 2
     - 2
   * - both beats read from the replay store
     - 
     - 2
   * - egress grant and output register
     - 2
     - 2
   * - total
     - 15
     - 17

A response to the same context bank or index, a new request, a missing credit
or another marked context can make a replay leave later than this. Another
marked context in the same group of 16 indices can also make it leave up to
two cycles earlier, because the search may already be on that group.

``req_gbps`` is 256 times the number of beats on ``fab_req_dat`` over a steady
window, divided by the window's length in ns. ``rsp_gbps`` is the same for beats
taken on ``host_rsp_dat``. With half reads and half writes in turn, one header a
cycle each way gives one beat a cycle in each direction, 256 Gb/s at 1.0 GHz.
This holds while every active destination's requests outstanding over the round
trip stay within its window, the host keeps ``host_rsp_hdr_ready`` and
``host_rsp_dat_ready`` high, and the link returns request credits and uses
returned response credits within 40 cycles.
