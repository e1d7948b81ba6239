Design review
=============

The plan of Chough-CTX was reviewed twice. Each finding below has its failing
case, its severity, the change made to the specification or the reason for
none, and the test or run that covers it. Testbench runs are named by their plusarg
(``+test=NAME``). Findings 1 to 11 come from the first review and 12 to 17
from the second. Findings 18 and 19 were found later by the protocol models
and the testbench, after the RTL was written, and were fixed in it. Findings
20 to 22 were found after release 1.4 and fixed in the RTL, the constraints
and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The sequence number was assigned at issue but kept in the context, so
       every request needed a second context-bank write. At one header a cycle
       that made three accesses to two single-port banks, about 128 Gb/s in
       place of 256, and nothing wrote the number.
     - high
     - The window check and the sequence assignment come before allocation,
       and one bank write stores the whole context with its sequence number.
     - ``workload`` (``req_gbps`` and ``rsp_gbps`` of 256), ``replay``
       (every replay carries its original sequence number)
   * - 2
     - A write allocated while its destination's window was full waited with
       its beats in the ingress FIFO. A host reset flushed the beats, and the
       write left with the next write's data, with one beat, or blocked the
       queue.
     - high
     - A request is allocated only when it can leave at once, with its beats
       in the FIFO and its credits held. No queue lies between allocation and
       the fabric.
     - ``resets`` (host reset with a window-blocked write at the head),
       every run (each fabric write carries its own two beats)
   * - 3
     - A request that reached its retry limit completed with an error but was
       never acknowledged. Its destination's oldest unacknowledged number
       stuck, the window closed after one window of issues and, at the head
       of the queue, held back every destination.
     - high
     - Every retirement, delivery or error, passes the matcher's retirement
       stage, which frees the index, fills the retired filter and
       acknowledges the sequence. The retry stops at a count at or above the
       limit, since a configure header can lower the limit.
     - ``replay`` (one request NAKed to its limit and then more than a
       window of requests to that destination, and a limit lowered below a
       context's count)
   * - 4
     - Error completions made inside the block used response FIFO entries
       already promised to the link. With the host stalled and every credit
       spent, the next fabric response met a full FIFO and was lost, since
       the matcher cannot stall.
     - high
     - Two header entries are kept back from the advertised credits for error
       completions, whose reads return no credit. They are written in a
       cycle with no delivery, and issue holds new requests while one waits.
     - ``credits`` (host holds ``host_rsp_hdr_ready`` low, the link spends
       every credit, then a window-zero request and a retry-limit failure,
       with outstanding credits checked against free entries)
   * - 5
     - A duplicate captured one or two cycles behind its original passed the
       valid, generation and filter checks before the original was decided,
       and both were delivered.
     - high
     - Stage 3 compares each decision's tag with the decisions registered
       before it and drops a match. The decision stays at 3 cycles. Finding
       15 widens the comparison to three decisions.
     - ``duplicates`` (copies 1, 2, 3, 4, 5, 7 and 12 cycles behind their
       original), the matcher pipeline model of ``make model``
   * - 6
     - A reset of one domain cleared its side of a two-clock FIFO. The other
       side saw its Gray pointer jump by several bits and could deliver stale
       entries or count below zero. Flushed response entries never returned
       their credits, so repeated host resets closed the response channel.
     - high
     - Pointers only count up. A side that must discard steps its own pointer
       to the other's, a discarded response entry returns its credit, and a
       side reopens only after the other side's flush has ended.
     - ``reset_sweep`` (each reset alone, and both together, started at 40
       half-cycle steps across a request's and a response's crossing),
       ``reset_start`` (repeated host resets with the credits counted),
       ``orphans``, the crossing bench (``make bench-xing``, Gray steps and
       stale entries)
   * - 7
     - With 511 contexts held, one index was reused 16 times and its
       generation wrapped while its first {index, generation} was still in
       the retired filter. The live response matched the filter and was
       dropped, and the request never completed.
     - high
     - An allocation clears any filter entry with its new {index,
       generation}. The destination and sequence check still stops a stale
       duplicate.
     - ``generations`` (511 contexts held and one index reused 20 times,
       every response delivered)
   * - 8
     - A write was NAKed and replayed with the same tag. A duplicate of the
       first NAK then matched in every field, counted as a second NAK and
       could fail the request at its limit after the memory had done the
       write.
     - medium
     - The generation is incremented at every replay, so a response to an
       earlier send fails the generation check.
     - ``replay`` (a stale NAK after a replay, and the request completes
       without error after the expected number of sends)
   * - 9
     - Requests leave in host order, so one destination with a small window
       holds back all others while its window is full. A window of 4 with a
       100-cycle round trip brought the port down to about 20 Gb/s.
     - medium
     - None in structure. A side queue would also have to hold write data,
       and host order is kept. The specification states the condition for
       full rate, and the workload meets it.
     - ``windows`` (one destination at window 4 with a 100-cycle round
       trip. The stall is printed and the recovery is checked), ``workload``
       (throughput figures)
   * - 10
     - A facing pair of replay macros puts over 1,000 signal pins in one
       channel about 8 um wide, whose mouth has about 470 vertical tracks. The
       plan's rule of routing buses only in open rows could not be met.
     - high
     - The buses cross over the macro rows on M5 to M7, the channels are
       sized for pin access and five hold buffers on each SRAM input, and the
       context banks move to the south-east beside the matcher. The
       specification shows the channel arithmetic.
     - global route of the placed design (``make pictures``) with no
       overflow, and its congestion map in ``runs/``. Not met, see below
   * - 11
     - A split of 12 ``clk_fab`` and 4 ``clk_host`` chains cannot be
       balanced, since ``clk_host`` has only about 900 flops, and the
       ``clk_fab`` chains would be near 925 long.
     - low
     - Chains are split between the domains in proportion to their flops,
       14 and 2.
     - scan shift check (reports each chain's length)
   * - 12
     - A ``clk_fab`` reset between a header and its beats shifted every later
       beat. On the response side the header and beat A0 were in the FIFO and
       A1 was never written. On the request side the host had sent a write's
       header and one beat when ready closed, and sent the other beat after
       reopening.
     - high
     - A response header is published only with the whole of its line, and
       data write pointers count lines, so no partial line is ever visible.
       A host abandons a partly sent write when ``host_fabric_up`` falls, and
       the block drops the half-written ingress line.
     - ``resets`` (``clk_fab`` resets between a DATA header and its beats,
       between a write's header and its beats, and after one beat alone)
   * - 13
     - Requests declared lost when ``host_fabric_up`` fell could still be
       answered, because the response FIFO was drained after a fabric reset.
       A host that had reused a tag received the old response.
     - high
     - Every request unanswered when ``host_fabric_up`` falls is lost. The
       response FIFO is discarded, not drained, and nothing is delivered
       while ``host_fabric_up`` is low.
     - ``resets`` and ``reset_sweep`` with ``+reset=fab`` (responses waiting
       in the FIFO at the reset, tags reused after reopening, and no response
       to a lost request)
   * - 14
     - Barely overlapping resets (``rst_fab_n`` falls at cycle 0 while a long
       ``rst_host_n`` rises at cycle 1) cleared the FIFO pointers on one side
       only, and the host then saw 108 stale entries.
     - high
     - Pointers are cleared only by a side that sees both resets at once. A
       reader that must discard steps its Gray pointer one entry a cycle up to
       the writer's, and a side reopens only after the other side's quiet
       period.
     - ``reset_start`` (``rst_fab_n`` falling one cycle before a long
       ``rst_host_n`` rises, the reverse, and both together at the minimum
       length)
   * - 15
     - A duplicate three cycles behind its original was delivered again,
       because stage 3 compared only with the two decisions before it while
       retirement becomes visible one edge after the decision.
     - high
     - Stage 3 compares each decision with the three decisions before it.
     - ``duplicates`` (a copy exactly 3 cycles behind), the matcher pipeline
       model of ``make model``
   * - 16
     - A replayed write could overwrite a newer write to the same address,
       and the plan neither ordered nor forbade such requests.
     - medium
     - None in structure. The order of outstanding requests to one address is
       free, as the Interface chapter states, and a host that needs an order
       waits for the first response before sending the second.
     - ``replay`` (a NAKed write and a later write to its address both
       complete, the replay after the later write)
   * - 17
     - Replays could wrap a generation onto a retired-filter entry, since only
       an allocation cleared matching entries. The genuine ACK was dropped and
       the destination hung.
     - high
     - A replay that gives an index a generation already in the retired
       filter clears that entry, as an allocation does.
     - ``generations`` (15 replays bring a generation back to the one just
       retired on that index, and the ACK is delivered)
   * - 18
     - A dropped response that carried a live tag (reserved status, or a
       stale copy with another destination or sequence) hid that tag for
       three decisions, so the live response behind it was dropped and its
       request never completed.
     - high
     - Only a decision that delivers, fails or marks a context for replay
       hides its tag from the next three decisions.
     - ``duplicates`` and ``generations`` (dropped copies 1 to 3 cycles
       ahead of the live response, which is delivered)
   * - 19
     - A run of back-to-back retirements to one destination merged each
       acknowledgement into the previous entry before its oldest number had
       advanced, so a sequence number 32 above the run's first was lost and
       the destination's window closed for good.
     - high
     - The acknowledge stage merges into the advanced entry.
     - ``windows`` (a full window answered in 32 consecutive cycles, then a
       full window again)
   * - 20
     - The retry engine changed the generation and cleared the mark when it
       picked a context, several cycles before egress granted the replay,
       and could then wait for a request header credit without bound. An ACK
       or DATA for the NAKed send failed the generation check from the pick
       on and was dropped, and the replay was sent later, although the
       Interface chapter delivers such a response and cancels the replay.
     - high
     - The context keeps its mark and generation until the grant, which is
       held while a response to the context is in the matcher. A retirement
       before the grant cancels the replay and the write-back of the retry
       count.
     - ``replay`` (DATA 4 to 120 cycles after a NAK with no request header
       credit, ACK or DATA up to two cycles before the replay with credits
       held, and in the cycle before it)
   * - 21
     - The engine took the group of 16 from a rotating pointer but the bit
       within it from a lowest-one search, so a marked context waited as
       long as lower indices of its group were marked again. Index 367 was
       replayed 1,577 cycles after its NAK, and with new requests on the
       freed indices not at all in 40,000 cycles, while it held its
       destination's oldest sequence number.
     - high
     - Each group keeps a rotating bit pointer, and both pointers move past
       the context picked, so a marked context is replayed within one round
       of the contexts marked with it.
     - ``generations`` (groups 22, 0 and 31 NAKed again at every replay,
       every replay within 272 cycles), every run (no replay later than
       8,192 cycles after its NAK)
   * - 22
     - The specification limits the slew on clock paths, but the SDC set no
       such limit, so clock slew was held only to the 320 ps data limit.
     - medium
     - The SDC limits clock paths to 160 ps at every corner, a buffer beside
       each clock pin drives the wire to the tree's root, and a check of the
       project's own reads every tree pin on the final layout.
     - ``make clock-slew`` and ``make clock-slew-case``

Open points
-----------

Finding 10 is not closed by its run. The global route of the placed design
still leaves 93 overflows in the middle band between the second replay pair,
the window table and the context banks (run record "First placement of the
full netlist"), and the miss stands in ``signoff/pending``. The routing and
ECO stages of the clean-checkout runs at 570a8a5, bee50a3 (release 1.0),
04c24db (release 1.1), bfd10b3 (release 1.2), fca96a7 (release 1.3),
4c0394d (release 1.4) and 0bc91e5 (release 1.5) end with no overflow.

The fixes of findings 20 to 22 are laid out in release 1.5 (run record
"Release 1.5 run"), whose ``make clock-slew`` read 99.3 ps at SS as the
worst clock-path slew on the final layout, against the 160 ps limit.

For finding 9 the ``windows`` run prints the stall (42 requests issued in 200
cycles while the window-4 destination is at the head) but checks only the
recovery, at least 180 issues in 200 cycles once it has gone quiet.
