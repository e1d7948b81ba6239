Protocol models
===============

The replay and ordering rules of Chough-CTX are checked before and beside the
RTL by two Murphi models and a transaction-level reference model in Python.
The message model follows one request from the host through allocation, the
link and its responses to retirement, with every step atomic. The pipeline
model follows the response matcher, the retirement stage and the two window
table read-modify-write paths cycle by cycle, with the timing given in the
Interface chapter. The reference model gives the host responses and fabric
requests that a testbench expects for a sequence of port events.

``make model`` generates each verifier with ``rumur --threads 4``, compiles it
with ``gcc -std=c11 -O2 -mcx16`` and runs it for at most 300 s. The target
fails when a verifier reports an error, leaves a cover property unhit or runs
out of time. It needs the Debian package ``rumur`` and installs nothing itself.
Verifiers and logs are written to ``build/model``. The reference model needs
only Python 3 and its tests need pytest (``python3 -m pytest tests/test_model.py``).

Message model
-------------

``model/chough_ctx_messages.m`` holds the host, the ingress head, the contexts
with their valid, orphan and replay-pending bits, the generations, the retired
filter, the per-destination sequence state and a link that carries requests
and responses. The sizes are the smallest at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Contexts
     - 2
     - 512
   * - Destinations
     - 1, and 2 in a second run
     - 128
   * - Generation
     - 1 bit
     - 4 bits
   * - Sequence numbers
     - modulo 3
     - modulo 256
   * - Window
     - 0 to 2
     - 0 to 32
   * - Retry limit
     - 0 or 1
     - 0 to 15
   * - Retired filter
     - 2 entries
     - ``RETIRED_ENTRIES``
   * - Requests the host keeps outstanding
     - 3
     - not bounded
   * - Link messages in flight
     - 3
     - not bounded

The host sends requests and configure headers one at a time to the ingress
head, and can reset its side at any step. A configure header sets a
destination's window to 0 or 2 and its retry limit to 0 or 1. The head is
issued when the window is open, a context is free and the link has room, or is
completed with an error when the window is 0. The link answers each send once,
with ACK or NAK, and can delay, reorder and duplicate responses. It keeps at
most one copy beyond the copies of the live sends, which bounds the number of
stale responses in flight without bounding how late one arrives. The retry
engine replays a marked context, or fails it with an error response once its
count reaches the limit.

A ghost bit marks the copies of the response to the current send of each
context. A decision that acts on a response (delivery, failure or a mark for
replay) clears the bit on every other copy of that send.

The model checks the following.

* A response whose ghost bit is clear never acts, and one whose bit is set is
  never dropped. Together these say that every send is answered exactly once
  and that no stale or duplicate response acts.
* The host's count of outstanding requests equals the requests held at the head
  and in non-orphaned contexts, and a host response never arrives with nothing
  outstanding. An orphaned context never answers the host.
* Every live request's sequence number lies between the oldest unacknowledged
  number and the next number, is unique at its destination and is not marked
  acknowledged. Every number in that range is either held by a live context or
  marked acknowledged. The oldest number advances only past acknowledged
  numbers, and the distance to the next number never exceeds the window.
* A replay carries the sequence number of its context, which is written only
  at allocation.
* No live context's {index, generation} is in the retired filter.
* An ACK that matches a context waiting for its replay is an error, since the
  link answers each send once.
* From every state a state can be reached in which nothing is outstanding and
  every destination's oldest number equals its next number. Rumur's own check
  for states without a way forward is on as well.

The second run (``messages_two_destinations``) has two destinations and no
configure headers, which keeps it within the time limit. It adds responses
whose destination differs from their context's.

Pipeline model
--------------

``model/chough_ctx_pipeline.m`` has one rule per ``clk_fab`` cycle. The rule's
parameters are the link's choices for that cycle (no response, or one copy
with its status, kept or removed), the arrival of a request at the issue
stage, and one index choice that serves both the retry engine and the
allocator. All registers and tables take their next values together at the
edge.

.. list-table::
   :header-rows: 1

   * - Edge after capture
     - Matcher
     - Tables
   * - 0
     - header captured (stage 0)
     -
   * - 1
     - valid, generation, replay-pending bit, retired filter and context bank
       (destination, sequence) read during the cycle and registered (stage 1)
     - context bank read by address from stage 0
   * - 2
     - stage 1 delayed (stage 2)
     -
   * - 3
     - decision registered, after comparison with the three decisions
       registered at edges 0, 1 and 2 that acted
     - acknowledge table read for the decision's destination, bypassed from
       the write at this edge
   * - 4
     - retirement stage
     - valid cleared, filter entry inserted, acknowledge table written, or
       replay-pending bit set

The issue stage holds one request with its next-table and acknowledge-table
reads. It issues when the window computed from those reads is open, a context
is free, its bank is not taken by the matcher's lookup and the link has room.
Issue writes the next table, sets valid, increments the generation and
invalidates any filter entry equal to the new {index, generation}. A request
entering the issue stage in the same cycle reads the next table through a
one-deep bypass. While the stage waits on a full window it reads the
acknowledge table again every cycle, without a bypass. The retry engine takes
a marked context in one cycle and acts in the next. It replays when the link
has room and the context bank is free, and it hands a failure to the
retirement stage in a cycle whose decision does not act. New requests and
replays alternate when both are ready.

The pipeline model has the same ghost bit, and checks the window, the sequence
numbers and the retired filter as the message model does. The acknowledge table is checked against the live
contexts after every cycle, so a lost or doubled acknowledgement is found in
the cycle it happens. Cover properties require a duplicate caught by each of
the three compared decisions, a send that removes a filter entry, back-to-back
retirements on one destination, a failure in the retirement stage and an issue
stage held by a full window.

What the models leave out
-------------------------

* The pipeline model has no host reset and no orphan bits, because with them
  it did not finish within the time limit (over 8 million states). Orphans are
  checked in the message model.
* The pipeline model does not check that a state with nothing outstanding can
  always be reached. Rumur's proof of that property ran past the time limit, so
  the model relies on the ghost bit and the acknowledge-table invariant
  instead.
* The pipeline model has one destination, so the bypasses are never tested
  with different addresses.
* The fabric reset is not modelled. It clears every table and resets the link,
  which returns both models to their start state.
* Data beats, credits, the response FIFOs and clock crossings are not
  modelled. Every context has its own context bank, so conflicts between the
  retry engine and the allocator never occur.
* The link never delivers a response after its destination's sequence number
  has come round again (see the decisions below).
* Both Murphi models compare the retry count with the limit when the retry
  engine takes a marked context, and fail the context there. The block compares
  it when the NAK is decided, with the limit in the window table at that time,
  and the error takes the NAK's response header entry (Interface chapter,
  Responses). The reference model decides a failure at the NAK as the block
  does, but writes its error into a reserved header entry, so a failure waits
  while both reserved entries are in use and the issue path holds new requests
  meanwhile.

Decisions
---------

These rules were settled while writing the models. Each one is needed for a
property to hold, and the change that breaks it is listed under Results.

1. A stale response can match a reused context in every field when both the
   index's generation and the destination's sequence number have wrapped
   between the response and its duplicate. No tag of finite width prevents
   that, so the block assumes that the link never delivers a response after
   256 later requests to its destination. The models remove such a response
   from the link when its sequence number is reused.
2. The comparison in stage 3 counts only decisions that acted (delivered,
   failed or marked for replay). A stale copy dropped one cycle before the live
   response with the same tag (after a generation wrap) must not make the live
   response look like a duplicate.
3. Three decisions are compared, as the Interface chapter states. With two, a
   duplicate captured three cycles behind its original reads the tables before
   the original's retirement and is delivered a second time.
4. The pipeline model's retry engine clears the replay-pending bit of a
   context in the cycle in which it hands a failure at the retry limit to the
   retirement stage. Otherwise it takes the context again in the following
   cycle and acts on a context that the retirement stage has just freed.
5. The retry limit is at most one less than the number of generations (15), so
   that a context never wraps its own generation while it is outstanding.
6. The acknowledge table is read at the decision edge and written at the
   retirement edge, with a one-deep bypass from the write at the read edge. The
   next table is read when a request enters the issue stage and written when it
   issues, with a one-deep bypass as well.
7. The orphan bit is read in the retirement stage, in the cycle in which the
   response FIFO is written. The issue stage allocates nothing in the cycle in
   which the fabric side first sees a host reset, so that no context is
   allocated for a request of the reset host without being orphaned. The
   pipeline model has no host reset, so neither rule is checked by a model.
8. The reference model completes a window-zero write with an error only after
   both of its beats are in the ingress FIFO, so that the beats are discarded in
   order.
9. A request is issued only when a context index is free.

Results
-------

The state counts come from ``make model`` (4 threads). The times were
measured on a shared machine and vary with its load.

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 1,653,768
     - 9,522,506
     - 47 s
     - no error, every cover hit
   * - ``messages_two_destinations``
     - 5,162,864
     - 26,333,856
     - 156 s
     - no error, every cover hit
   * - ``pipeline``
     - 3,476,012
     - 32,976,520
     - 93 s
     - no error, every cover hit

Two counterexamples were hit while the models were written. The message model
first acknowledged a retired sequence number before freeing its context and
reported that the oldest number had passed a live request. This was an error
in the model and was fixed there. The pipeline model found the re-taken failure
that led to decision 4, as a read of the freed context's retry count.

Each decision and each table above was then checked by changing a copy of a
model in ``build/model`` and running it. Every change except the last was
found. The steps are the rules (message model) or cycles (pipeline model) in
the trace that one run printed. With four threads another run can print a
different trace.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Found as
     - Steps
   * - No filter invalidation at replay
     - messages
     - live response dropped
     - 11
   * - No filter invalidation at allocation
     - messages
     - live response dropped
     - 14
   * - Link delivers responses after their sequence number is reused
     - messages
     - stale or duplicate ACK delivered
     - 16
   * - Failure at the retry limit not acknowledged
     - messages
     - outstanding number neither live nor acknowledged
     - 7
   * - Generation not incremented at replay
     - messages
     - stale NAK acted on
     - 10
   * - Orphaned context answers the host
     - messages
     - host response with no request outstanding
     - 6
   * - Window open while outstanding equals the window
     - messages
     - live request outside the outstanding range
     - 8
   * - Two decisions compared in stage 3
     - pipeline
     - stale or duplicate response acted on
     - 16
   * - Dropped decisions counted in the stage 3 comparison
     - pipeline
     - live response dropped
     - 19
   * - No acknowledge-table bypass
     - pipeline
     - acknowledge table differs from the live contexts
     - 8
   * - No next-table bypass
     - pipeline
     - two live requests with one sequence number
     - 3
   * - Replay-pending bit kept at a failure handoff
     - pipeline
     - read of a freed context
     - 18
   * - No filter invalidation at replay
     - pipeline
     - live response dropped
     - 27
   * - No filter invalidation at allocation
     - pipeline
     - live response dropped
     - 18
   * - Link delivers responses after their sequence number is reused
     - pipeline
     - stale or duplicate response acted on
     - 18
   * - No retired-filter check in stage 1
     - pipeline
     - no error, 3,476,012 states
     -

The last row shows that, with the valid bits read in stage 1 and the
three-decision comparison, the retired filter never decides a response in the
pipeline model. It is kept because the specification requires the filter, and
because it still drops a duplicate if the valid-bit read moves later.

Cases for the testbench
-----------------------

Each counterexample corresponds to one of these cases.

* Duplicates of a response captured 1, 2, 3 and 4 cycles behind the original.
  Exactly one is delivered.
* A stale copy with the tag of a live context (after a generation wrap) and an
  older sequence number, captured one to three cycles before the live
  response. The live response is delivered.
* A NAK at the retry limit. Exactly one error response is returned and the
  index is released once.
* Two retirements on one destination in consecutive cycles, in both sequence
  orders, followed by a full window of new requests to it.
* Back-to-back issues to one destination. The sequence numbers are
  consecutive.
* A replay whose new generation equals an entry in the retired filter, and an
  allocation that does the same. Their responses are delivered.
* A stale NAK after a replay. The request completes without error.
* A host reset seen in the cycle in which a request would issue. No host
  response to that request appears after the reset.

Reference model
---------------

``model/chough_ctx_model.py`` follows the Interface chapter at transaction
level. Every event is applied at once and the model then issues, replays and
completes whatever it can, so it gives the expected contents and order of the
fabric requests and host responses but no cycle timing.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``host_request``, ``host_header``, ``host_beat``
     - a host request header (fields or raw bits) and write beats
   * - ``host_take_response``
     - the host takes the oldest response, which returns its credits
   * - ``request_credits``
     - the link returns fabric request credits
   * - ``fabric_response``, ``fabric_response_header``, ``respond``
     - a fabric response, which returns the decision (``deliver``, ``retire``,
       ``replay``, ``fail`` or ``drop``)
   * - ``host_reset``, ``fabric_reset``
     - the outcome of each reset (the fabric reset returns the host tags that
       are lost)
   * - ``fabric_requests``, ``host_responses``
     - every fabric request sent and every host response written, in order

The model picks a context index from a rotating pointer. A testbench can pass
``choose_index`` to follow the indices that the RTL chooses. A duplicate
captured within three cycles of its original is decided as the later table
state decides it, which gives the same outcome as the stage 3 comparison.
Pack and unpack functions for the four header formats are included.

``tests/test_model.py`` runs one scenario for each protocol case of the design
review: sequence numbers across a replay, a write held
at a full window through a host reset, acknowledgement of a failure, the
reserved entries for error completions, duplicates at any distance, credits of
responses flushed by a host reset, generation wrap with 511 contexts held, a
replay onto a retired filter entry, stale NAKs after a replay, head-of-line
blocking, the retry limit, and window zero with the reserved opcode. Each
scenario is also run on a model with the fault that the case describes, and
that run must fail.
