Specification
=============

Chough-CTX is the requester-tag and responder context cache of one x8 fabric
port of the CXL memory-pooling controller. Host requests arrive on
``clk_host`` and are given a context index and a generation. They are issued
to the fabric on ``clk_fab`` with a per-destination sequence number, kept for
replay until the fabric acknowledges them, and matched against the fabric's
responses, which are returned to the host. The controller holds four
identical copies of the block, one for each fabric port.

The block is one flat hardened level, ``chough_ctx``, closed on ASAP7 with a
seven-layer back end (M1 to M7) at 1.0 GHz. It is expected to route flat in
about two hours on eight cores (estimate), so a partition would add boundary
budgets without shortening a run. The ports, header formats and the outcome
of every case seen at the ports are given in the Interface chapter. Where this
chapter and the Interface chapter differ, the Interface chapter governs.

Units and pipeline
------------------

The request path runs along the north half of the block from the west edge to
the east edge through ingress, issue and egress. The response path runs back
along the south half through the matcher and response return. The retry
engine and the window table sit between the two paths.

Ingress
~~~~~~~

Host headers and write beats cross to ``clk_fab`` in two two-clock FIFOs of
64 entries, built from ``fakeregfile_64x64`` macros that are written on
``clk_host`` and read on ``clk_fab``. The header FIFO is two macros wide (128
bits) and the data FIFO is four macros wide (256 bits). Each ready output is a
register that is high only while its FIFO has room for one more entry beyond
the transfer already in flight. The pointer scheme and its behaviour in reset
are described under Two-clock FIFOs.

Issue and tag allocation
~~~~~~~~~~~~~~~~~~~~~~~~

The issue path takes headers from the ingress header FIFO in host order. The
header at the head is issued only under the conditions listed in the
Interface chapter (Requests and contexts). A context is allocated only at
issue, so nothing is allocated that cannot leave at once, and no queue lies
between allocation and the fabric. A reset can therefore never split an
allocated write from its beats.

In one pass the destination's next sequence number is read from copy A of
the next table and incremented, a free index is chosen, the index's
generation is incremented, and one context-bank write stores the whole
context with its sequence number. For a write, both beats go to the fabric and
to the replay store in the same cycles.

The free list is a 512-bit bitmap in flops, split into an even half (context
bank 0) and an odd half (bank 1). Each half is searched from its own rotating
pointer, so that a released index is reused as late as possible. The allocator
takes the half whose bank is free in the allocation cycle. That is known one
cycle ahead from the matcher pipeline.

.. list-table:: Per-index state in flops
   :header-rows: 1

   * - State
     - Bits per index
     - Flops
   * - free
     - 1
     - 512
   * - valid
     - 1
     - 512
   * - orphan
     - 1
     - 512
   * - replay pending
     - 1
     - 512
   * - generation
     - 4
     - 2,048

A configure header takes no context and no sequence number. It passes down
the issue path in order and writes the destination's window and retry limit
into both copies of the next table. A read or write to a destination whose
window is 0, and a header with the reserved opcode, is completed with an error
response from the issue path and takes no context.

Context store
~~~~~~~~~~~~~

Two single-port ``fakeram_256x128`` banks hold the 128-bit context of each
index. The bank is index bit 0 and the address is index bits 8 to 1.

.. list-table:: Context word
   :header-rows: 1

   * - Field
     - Bits
   * - host tag
     - 16
   * - line address
     - 46
   * - attributes
     - 8
   * - opcode
     - 2
   * - destination
     - 7
   * - sequence
     - 8
   * - retry count
     - 4

The fields use 91 of the 128 bits. Bank access has a fixed priority: the
matcher lookup first, then the retry engine's read and its retry-count
write-back, then the allocation write. At full rate one lookup and one
allocation write use both banks in every cycle, and a replay takes its bank
cycles from allocation.

Four ``fakeram7_256x256`` macros hold the write beats for replay. Beat b of
index i is held in macro {i[0], b} at address i[8:1]. Allocation writes take
precedence. A replay reads first whichever of its two beats lies in an idle
macro, so a replay advances by at least one beat every two cycles.

Window table
~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros on ``clk_fab`` hold one word per
destination in two tables, each kept in two copies.

.. list-table:: Window table fields
   :header-rows: 1

   * - Table
     - Field
     - Bits
     - Reset value
   * - next
     - next sequence
     - 8
     - 0
   * - next
     - window
     - 6
     - 32
   * - next
     - retry limit
     - 4
     - 4
   * - acknowledge
     - oldest unacknowledged sequence
     - 8
     - 0
   * - acknowledge
     - acknowledged sequences above the oldest (bitmap)
     - 32
     - 0

.. list-table:: Writers and readers
   :header-rows: 1

   * - Table
     - Written by
     - Copy A read by
     - Copy B read by
   * - next
     - issue path (issue, configure, initialization)
     - issue path
     - retry engine
   * - acknowledge
     - matcher retirement stage
     - matcher
     - issue path

Both copies of a table are written in the same cycle. Each read-modify-write
stage bypasses the writes still in flight, so back-to-back operations on one
destination see the newest value. A unit that reads the other unit's table
may see a value a few cycles old, which can only make a window look fuller.
After a reset of ``clk_fab`` both tables are written with their reset values,
one destination a cycle over 128 cycles.

Egress arbiter
~~~~~~~~~~~~~~

New requests and replays share the fabric request channels. A new request is
ready when its destination's window is open. Replays use no window space and
are never held back by a waiting new request. When both are ready they are
sent in turn.

Response matcher
~~~~~~~~~~~~~~~~

The matcher has a fixed latency and never stalls, because the response
credits reserve room behind it.

.. list-table:: Matcher pipeline
   :header-rows: 1

   * - Stage
     - Edge after capture
     - Work
   * - 0
     - 0
     - header captured in the east-edge input register
   * - 1
     - 1
     - bank address issued, per-index flops read, retired filter searched
   * - 2
     - 2
     - bank data registered at the bank's pins
   * - 3
     - 3
     - decision registered
   * - retirement
     - 4
     - index released, filter entry written, sequence acknowledged

The conditions for delivery are listed in the Interface chapter (Responses).
A NAK that meets them while the context's retry count is at or above its
destination's limit retires the context with an error instead of marking it.
An orphaned context retires without any response to the host.
A retirement becomes visible to stage 1 at the fourth edge after the
original's capture. A duplicate captured one, two or three cycles behind its
original therefore reads the state from before the retirement, and stage 3
compares each decision's tag with the three decisions registered before it to
drop such a duplicate.

Beats on ``fab_rsp_dat`` are captured at the pin and delayed by three cycles,
so that the decision of their response is known when they leave the delay even
if beat 0 came with its header. A queue of the DATA decisions, in decision
order, tells each beat whether it is delivered or dropped. Delivered beats are
written to the response data FIFO and dropped beats are discarded, and the
credits of every dropped response are returned at once.

The retired filter holds ``RETIRED_ENTRIES`` {index, generation} pairs of the
latest retirements in flops, oldest replaced first. It has one comparator per
entry and is searched within stage 1, so the lookup takes one cycle at any
size from 32 to 64 (48 planned). An allocation or a replay that gives an index
a generation already held in the filter clears that entry, because a
generation that has wrapped would otherwise drop the live response.

Retry engine
~~~~~~~~~~~~

A NAK that meets the delivery conditions sets the context's replay-pending
bit. The engine picks pending contexts from a rotating pointer over the 32
groups of 16 indices and a rotating pointer within each group, and both move
past the context picked. It reads the context bank and, for a write, both
replay beats, and writes the incremented retry count back to the bank. The
rebuilt request then goes to egress with its original sequence number and the
replay bit set. The context keeps its pending bit and its generation until
egress grants the replay, and the generation is incremented then, so a
response to an earlier send that reaches stage 1 after the grant fails the
generation check.
The grant is held while a response to the context is in the matcher, because
stage 1 has read the old generation. An ACK or DATA decided before the grant
retires the context and cancels the replay, and also the write-back of the
retry count when it is still due, because the index can be allocated again at
once.

Response return
~~~~~~~~~~~~~~~

Delivered headers and beats enter five ``fakeregfile_64x64`` two-clock FIFOs
toward ``clk_host``, one for the 64-bit header and four for data. A header
entry holds the host response header (status, host tag and destination).
Every retirement passes through the matcher's retirement stage, whether it is
a delivery, an error completion or a response that retires an orphaned
context. The stage releases the index, enters {index, generation} into the
retired filter and marks the sequence acknowledged.

The response FIFOs are the buffer behind the response credits. Two header
entries are kept back from the advertised credits for the block's own error
completions, which are written in a cycle with no delivery, and the issue path
holds new requests while one waits. The write side keeps a flag for each
header entry that tells a fabric response from an error completion. When the
read pointer seen from ``clk_host`` passes an entry, a header credit is
returned for a fabric response and none for an error completion. A data
credit is returned for every beat passed.

Memories
--------

The block holds 21 macros. The requirements' summary counts 22 while their
list of units gives 6 + 2 + 4 + 4 + 5 = 21, and the block builds the 21 that
the units need.

.. list-table:: Macros
   :header-rows: 1

   * - Unit
     - Macro
     - Count
     - Words x bits
     - Clocks
     - Size (um)
   * - ingress FIFOs
     - fakeregfile_64x64
     - 6
     - 64 x 64
     - write clk_host, read clk_fab
     - 8.36 x 28.0
   * - response FIFOs
     - fakeregfile_64x64
     - 5
     - 64 x 64
     - write clk_fab, read clk_host
     - 8.36 x 28.0
   * - context banks
     - fakeram_256x128
     - 2
     - 256 x 128
     - clk_fab
     - 16.72 x 84.0
   * - replay data
     - fakeram7_256x256
     - 4
     - 256 x 256
     - clk_fab
     - 33.25 x 84.0
   * - window table
     - fakeregfile_128x64
     - 4
     - 128 x 64
     - clk_fab
     - 8.36 x 33.6

Each macro stands behind a wrapper in ``rtl/`` with the project's own
behavioural model (registered read output, read before write), because the
kit's models are missing or have other ports. The macros have a typical
timing view only. Their timing carries a 10% derate, and every figure that
rests on them is an estimate. The typical view gives a clock-to-output of
218 ps and a setup and hold of 50 ps on every input.

Clocks and clock domains
------------------------

``clk_fab`` and ``clk_host`` both run at 1.0 GHz from separate sources and
are asynchronous to each other. ``clk_fab`` is the main clock. The
``clk_host`` domain holds the host port registers, the write side of the
ingress FIFOs, the read side of the response FIFOs and their pointer logic,
about 900 flops (estimate). Everything else is on ``clk_fab``.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_fab_n``, ``rst_host_n``
     - port
     - both domains
     - ``ctx_reset_sync`` in each domain for each reset
   * - ingress header write pointer, ingress data write pointer
     - clk_host
     - clk_fab
     - Gray code, ``ctx_sync``
   * - ingress header and data read pointers
     - clk_fab
     - clk_host
     - Gray code, ``ctx_sync``
   * - response header and data write pointers
     - clk_fab
     - clk_host
     - Gray code, ``ctx_sync``
   * - response header and data read pointers
     - clk_host
     - clk_fab
     - Gray code, ``ctx_sync``
   * - open flag of the clk_fab side
     - clk_fab
     - clk_host
     - ``ctx_sync``
   * - ingress readers' discard flags (``hdr_discard``, ``dat_discard``),
       which block writes and hold the host side closed
     - clk_fab
     - clk_host
     - ``ctx_sync``, each bit used alone
   * - FIFO entries
     - write clock
     - read clock
     - through the macro, read only after the write pointer has crossed

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns, the specification's longest bound, and its hold check is removed. The
bound keeps the bits of a Gray pointer within one period of each other, and
the synchronizer absorbs the metastability, so no hold check applies.

Two-clock FIFOs
---------------

Pointers
~~~~~~~~

Each FIFO (ingress header, ingress data, response header, response data) has
a write pointer and a read pointer of 7 bits, counting entries (beats for
data), that only count up. Besides its write pointer each writer keeps a
commit pointer and a published pointer. The published pointer steps one entry
a cycle toward the commit pointer, and its Gray code crosses to the reader
through a ``ctx_sync``, so that it never changes by more than one bit between
samples of the other clock. The reader publishes its read pointer in the same
way. Every write is committed at once, except in the response data FIFO,
where the beats of a line are committed when the line's header is written.
A reset of ``clk_fab`` returns that write pointer to the commit pointer and so
drops a half-written line.

A delivered response header waits in a queue of flops in decision order. A
DATA header is written to the header FIFO only after its second beat is in the
data FIFO, and that write commits the line. A reset of ``clk_fab`` therefore
never leaves a header with part of its line, and the host sees responses in
the order in which they were decided. On the ingress side beats are published
one at a time. A reset of ``clk_fab`` discards every ingress entry, a half-sent
write included, and the host abandons the rest of such a write, so that no
later beat is paired with an earlier header.

Resets
~~~~~~

Each domain synchronizes both port resets, its own and the other's, with a
``ctx_reset_sync`` for each. The FIFOs follow these rules:

* Pointers are cleared only by a side that sees both resets at once. At
  power-up both resets are held together, so both sides clear.
* A side is quiet while it sees either reset and for eight cycles after (its
  quiet period). A reader discards while its side is quiet and afterwards
  until its read pointer has reached the write pointer that it sees. While
  discarding it steps one entry a cycle and delivers nothing.
* The ``clk_fab`` side opens, and advertises its response credits, once its
  quiet period has ended, the window table is initialized and both response
  FIFOs are empty as it sees them. Its open flag crosses to ``clk_host``
  through a ``ctx_sync``.
* The ``clk_host`` side opens, with its ready outputs and
  ``host_fabric_up``, once its quiet period has ended, its readers have
  finished discarding and it sees the ``clk_fab`` side open.
* Read-pointer steps that the ``clk_fab`` side sees while it is open return
  their response credits as reads do. Steps that it sees while it is not open
  follow its own reset and are ignored, because the credits are advertised
  afresh when it opens.

A clear on one side only (for example when ``rst_fab_n`` falls one cycle
before a long ``rst_host_n`` rises) makes the other side see a pointer jump of
several Gray bits. The jump crosses within 5 cycles, while the other side is
still quiet, because the reset that it sees is followed by an eight-cycle
quiet period. That side then steps its pointer one entry a cycle, modulo 128,
until the two agree, and nothing is delivered on the way. Such a catch-up
takes at most 127 steps.

A reset of ``clk_fab`` alone makes the fabric side discard both ingress FIFOs
and the host side discard both response FIFOs without delivery. A reset of
``clk_host`` alone makes the fabric side discard the ingress FIFOs, drop any
request that it has read but not allocated, and mark every allocated context
orphaned. While it sees that reset the fabric side allocates nothing, turns
every planned delivery into a drop and returns the credits of every response
at once. The host side discards the response FIFOs, and their credits are
returned as its read pointers step.

The reset lengths and reopening bounds in the Interface chapter (Resets)
follow from the register stages involved. A ``ctx_reset_sync`` sees a port
reset within 3 cycles. ``host_fabric_up`` therefore falls within 3 + 1 = 4
``clk_host`` cycles of the assertion of either reset (synchronizer, output
register). The longest chain that a reset must cover is the closing of the
``clk_fab`` side as seen from ``clk_host``, 3 cycles for ``clk_fab`` to see
its reset and 3 for the open flag to cross. The 16-cycle minimum is more than
twice that, and the quiet period covers pointer changes that are still
crossing when a reset ends. The reopening times below count from the end of
the reset.

.. list-table:: Reopening after a reset of clk_fab (clk_fab cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - reset end seen
     - 3
   * - window table initialization (discarding runs in parallel)
     - 128
   * - open flag set and crossed to clk_host
     - 4
   * - ``host_fabric_up`` output register
     - 1
   * - total, against 200
     - 136

.. list-table:: Reopening after a reset of clk_host (clk_host cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - response FIFO discard of at most 64 entries, begun 3 cycles into the
       16-cycle reset
     - 52
   * - output registers
     - 1
   * - total, against 80
     - 53

When both resets overlap, one side may clear and the other not, and the
catch-up may take up to 127 steps. It starts during the resets and runs in
parallel with the window-table initialization, so the block reopens within
200 ``clk_fab`` cycles of the end of the later reset.

Latency and throughput
----------------------

The decision is registered 3 cycles after capture, against the
specification's bound of 7, which leaves four stages in reserve for the long
path from the context banks into the matcher. ``decision_cycles`` is defined
from port events in the Interface chapter (Latency and throughput).

One header a cycle each way, with half reads and half writes in turn, gives
one 256-bit beat a cycle in each direction, 256 Gb/s at 1.0 GHz. Requests
leave in host order, so a destination whose window is full holds back every
request behind it. Full rate needs all of these conditions:

* Windows. For each active destination d that receives a share f_d of the
  request headers, f_d x R must not exceed its window W_d. R is the round
  trip in ``clk_fab`` cycles from a request's issue to the cycle in which the
  issue path sees its acknowledgement. It is the link's round trip plus about
  9 cycles inside the block (output and input registers 2, decision 3,
  retirement 1, acknowledge-table write and copy-B read 3), an estimate. With
  the reset window of 32 and a link round trip of 100 cycles, f_d may not
  exceed 32 / 109 = 0.29, so the traffic must be spread over at least four
  destinations.
* Contexts. At one request a cycle, R contexts are outstanding, so R must
  stay below 512 cycles.
* Request credits. The 64 header credits and 64 data credits must each come
  back within 64 cycles of their use. The link returns them within 40 cycles
  (Interface, Latency and throughput), and the block's registers add 2.
* Response credits. The block advertises 62 header credits. Inside the block
  a response takes about 15 cycles from capture to the return of its credit
  (decision 3, publishing 2, crossing to ``clk_host`` 3, output register 1,
  read pointer crossing back 4, credit output 2), an estimate. The link must
  then use each returned credit within about 62 - 15 = 47 cycles.
* Host. The host keeps ``host_rsp_hdr_ready`` and ``host_rsp_dat_ready``
  high. The sustained rate is that of the slower of the two clocks.

The ingress FIFOs need no condition of their own, since a pointer round trip
of about 10 cycles is far below their 64 entries.

Size
----

The block is planned at about 48,000 standard-cell instances, as the
requirements give, including about 12,000 flops (estimate). The locked
sign-off limits carry a planned size of 96,000 cells, and their size check
allows 1.5 times that. The design targets the requirements' figure and
reports the synthesized count against it.

Synthesis gives 68,507 cells with 13,771 flops at ``RETIRED_ENTRIES`` = 32
(release 1.5; 67,491 and 13,645 before the retry engine's bit pointers),
the setting of the accepted 32 to 64 that comes nearest the requirements'
estimate (the run record "Synthesis sizing and the retired filter" gives the
three counts, of an earlier RTL). The design stays 43% above the estimate, and nothing is
cut from its function to reach it.

Floorplan
---------

The derivations in this section were made from the plan's estimates before
the first synthesis. The floorplan scripts repeat the same arithmetic on the
synthesized netlist, and the built design differs from the estimates as
follows (run record "First placement of the full netlist"). The power grid
has since been rebuilt from the feed lattice (see Power grid).

.. list-table:: Estimate and first placement
   :header-rows: 1

   * - Item
     - Estimate
     - First placement
   * - Standard-cell area with scan flops
     - 6,500 um2
     - 9,819 um2
   * - Core
     - 259.2 x 172.8 um
     - 277.02 x 184.68 um (53.75%)
   * - M6 and M7 straps
     - M6 0.288 um every 5.4 um, M7 0.544 um every 10.8 um
     - both 0.544 um every 8.64 um, with M5 straps over the macros
   * - Strap share of tracks
     - M6 16.6%, M7 13.0%
     - M6 16.4%, M7 16.3%
   * - Feed points on each net
     - 24
     - 35
   * - Scan chains
     - about 790 flops on ``clk_fab``, 450 on ``clk_host``
     - 841 or 842 on ``clk_fab``, 931 or 932 on ``clk_host``
   * - Static drop
     - 16.1 mV (2.3%) on one net, a bound
     - not yet judged by sign-off. OpenROAD's own analysis at 20% activity
       gave 5.3% on VDD and 5.6% on VSS, above the 3% limit, so the grid is
       open (the estimate left out the macros' own Liberty power)

Core size
~~~~~~~~~

Starting utilization counts standard cells and macros over the core.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeram7_256x256
     - 2,793.0
     - 4
     - 11,172.0
   * - fakeram_256x128
     - 1,404.5
     - 2
     - 2,809.0
   * - fakeregfile_128x64
     - 280.9
     - 4
     - 1,123.6
   * - fakeregfile_64x64
     - 234.1
     - 11
     - 2,574.9
   * - all
     -
     - 21
     - 17,679.5

With about 6,500 um2 of standard cells (estimate), 54% needs a core of
(17,680 + 6,500) / 0.54 = 44,780 um2. At 3:2 the height is
sqrt(44,780 / 1.5) = 172.8 um, rounded up to a whole number of row pairs
(0.54 um), and the width is 1.5 x 172.8 = 259.2 um, a whole number of sites
(0.054 um). That core of 44,790 um2 gives 53.98%. The die adds 3.24 um east
and west and 2.16 um north and south for the pins, which keeps it at 3:2
(265.68 x 177.12 um). The first synthesis, with its flops already swapped for
scan flops, replaces the cell-area estimate, and the same arithmetic sets the
core, which is then held until the outline is frozen with the RTL.

Placement
~~~~~~~~~

The request path runs along the north half and the response path along the
south half, so each bus crosses the block once. Macro rows stand flush with
the north and south edges of the core.

.. list-table:: Regions (estimate, origin at the south-west corner of the core)
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - west strip
     - x 0 to 10.8, full height
     - host port registers, within 10 um of their pins
   * - north row
     - y 88.56 to 172.8, x 10.8 to 193.0
     - ingress FIFO block, then the four replay macros in two facing pairs
   * - north-east
     - y 84 to 172.8, east of the north row
     - issue, egress and the ``fab_req`` port registers
   * - south-east
     - y 0 to 84, x 202.0 to 248.4
     - the two context banks as a facing pair, beside the matcher and the
       ``fab_rsp`` pins
   * - south row
     - y 0 to 33.6
     - the five response FIFOs at x 10.8 to 69.9, the four window-table
       macros at x 129.6 to 180.4
   * - matcher
     - x 180.4 to 202.0, beside the context banks
     - matcher pipeline and retirement stage
   * - middle band
     - y 33.6 to 88.56, west of the context banks
     - allocator, retry engine and response return
   * - east strip
     - x 248.4 to 259.2, full height
     - fabric port registers, within 10 um of their pins

.. list-table:: North row, west to east
   :header-rows: 1

   * - Item
     - Width (um)
   * - west strip, which is also the pin channel of the first FIFO column
     - 10.8
   * - ingress FIFO block (two columns of three macros, back to back)
     - 16.74
   * - pin channel of the second column
     - 6.48
   * - first replay pair (33.26 + 12.96 channel + 33.26)
     - 79.49
   * - second replay pair, back to back with the first
     - 79.49
   * - total
     - 193.0

Every macro keeps R0 or MY, so that its M4 pin edge faces a channel or the
west strip, and stands on the site grid and on a multiple of eight rows. Each
pin channel carries a soft placement blockage. The north row ends 9 um short
of the context banks, which leaves the issue and egress logic a path down to
the matcher. The scripts find macros by master name and ports by prefix.

Pin channels
~~~~~~~~~~~~

The fakeram macros have all their signal pins on one edge on M4 and block M1
to M4 only. A facing pair of replay macros puts 2 x 523 = 1,046 signal pins
into its channel. The ends of a 12.96 um channel offer about 360 M3, 246 M5 and
176 M7 tracks that the straps leave free, about 780 in all, too few to lead
the pins out along the channel. The nets therefore leave over the macros on
M5 to M7. An 84.24 um row holds 1,316 M6 tracks, of which about 1,100 stay
free after the straps (see Power grid). Each M6 track over the row can carry
one net west and one east of the channel. At the busiest cut, over the
eastern replay macro, the row carries the write-data bus (256), the header
bus (128), the two pairs' read data (2 x 256) and control, about 920 nets
(estimate). The middle band, about 55 um tall, offers a further 1,145 M4 and
716 free M6 tracks for the buses.

Each channel is sized for pin access and for about five hold buffers on every
switching SRAM input, because the macros need 50 ps of hold at every corner.

.. list-table:: Channel contents (estimate, BUFx2 at 0.073 um2)
   :header-rows: 1

   * - Channel
     - Width (um)
     - Hold buffers
     - Other cells (um2)
     - Fill of the placeable area
   * - replay pair (266 inputs a macro)
     - 12.96
     - 2,660, 194 um2
     - read mux and drivers
     - 21% before the mux
   * - context-bank pair (138 inputs a bank)
     - 12.96
     - 1,380, 101 um2
     - 256 stage-2 flops, 93
     - 21%
   * - second ingress column (78 inputs a macro)
     - 6.48
     - 1,170, 85 um2
     - none
     - 18%
   * - response FIFO or window-table pair (78 or 80 inputs a macro)
     - 8.64
     - 780 or 800, 57 or 58 um2
     - none
     - 31% or 26%

The placeable area is the channel less about 1 um of pin access along each
macro edge.

Pins and edge budgets
~~~~~~~~~~~~~~~~~~~~~

Pins are spread evenly along the core's span of each edge, in the order of
the data flow, with the request channels above the response channels. The
side-edge pins are on M4 and the south-edge pins on M5.

.. list-table:: Pin density
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Pitch (um)
     - Tracks a pin
   * - west (``host_req_*`` in the top 94.0 um)
     - 713
     - 172.8
     - 0.242
     - 5.0 on M4
   * - east (``fab_req_*`` in the top 94.2 um)
     - 712
     - 172.8
     - 0.243
     - 5.1 on M4
   * - south, ``clk_host``, ``rst_host_n`` and chains 14 and 15
     - 6
     - 10.8 under the west strip
     - 1.8
     - 37 on M5
   * - south, ``rst_fab_n``, ``clk_fab`` and ``scan_en``
     - 3
     - 2.0 at the centre
     - 0.67
     - 14 on M5
   * - south, chains 0 to 13
     - 28
     - the rest of the edge
     - about 8.6
     - about 180 on M5

Port budgets count from the mean clock arrival at the registers. Every port is
registered, so the pin path holds only the port buffer, a wire of at most
10 um and the register.

.. list-table:: Edge timing budget (ps)
   :header-rows: 1

   * - Item
     - East (``fab_*``)
     - West (``host_*``)
   * - period
     - 1,000
     - 1,000
   * - outside delay
     - 650
     - 500
   * - setup uncertainty
     - 30
     - 30
   * - port register clock offset from the mean
     - 30
     - 30
   * - left for buffer, wire and setup (or clock-to-output)
     - 290
     - 440

All cell and net delays carry the 5% OCV derate. The only west-edge path with
logic is the one from ``host_rsp_hdr_ready`` and ``host_rsp_dat_ready`` to the
enables of their output registers (65 and 257 registers), which is a buffer
tree within its 440 ps. For hold the outside delay is 0, so each pin path must
exceed the register's hold time plus 10 ps and the register's clock lateness.
Hold buffers are added at the port registers where needed.

Power grid
----------

VDD and VSS use follow-pin rails on M1 and M2 and straps on M5, M6 and M7.
The package redistribution layer feeds M7 at the points of a 20 um lattice,
VDD and VSS alternating, so that each net is fed every 40 um in x and in y.
The floorplan stage writes the points, and the sign-off configuration lists
them as ``power.sources``. Macros join the grid from their M4 pins to M5
through a macro grid. Nothing is drawn above M7.

Most of the drop lies on M7 and M6 within a few straps of each feed point
(run record "Static drop diagnosis"), and the register files of the host and
response FIFOs draw about 5.4 mW each in 8.4 um by 28 um. The grid is
therefore built from the lattice. A bundle of three straps of the right net
runs through every feed line on M7 and on M6, with the middle strap centred
on the line, so that each point lands where two bundles cross. Two single
straps of alternating nets share each 20 um gap between feed lines. Neither
layer takes a strap wider than 0.544 um, so wider metal at the feed points
must come as bundles.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um rails every 0.54 um
     - follow-pin rails
   * - M5
     - vertical
     - 0.408 um, a VDD and VSS pair every 4.32 um; over the register files
       every 1.08 um and over the RAMs 0.312 um every 2.16 um, joined to the
       rails by stacks of two via columns
     - rails to straps, macro pins
   * - M6
     - horizontal
     - bundles of three 0.544 um straps at 0.704 um through each feed row,
       two single 0.544 um straps in each 20 um gap
     - spreads current between M7 straps
   * - M7
     - vertical
     - bundles of three 0.544 um straps at 0.704 um through each feed column,
       two single 0.544 um straps in each 20 um gap
     - feed straps

The block is placed on the package lattice with a VDD point at die
(4.75, 24.5) um and a VSS point at (24.75, 4.5) um, so VDD is fed at
x = 4.75 + 40i and y = 24.5 + 40j, and VSS at x = 24.75 + 40i and
y = 4.5 + 40j. This puts a VDD column 1.5 um inside the west edge of the
core, in the port strip, and a VSS column through the two columns of west
register files, while a VDD row crosses the middle ingress files.

The register files along the west edge get three more M7 straps in the gap
over them and three more M6 straps across the middle file. Every wider M7
gap over the port strip, the west register-file columns and response files 1
and 2 gets one more strap, and one more M6 strap crosses the south row (VSS)
and the top ingress files (VDD). To stay within the track share, the VSS
single next to each VDD column east of x = 120 um in the core and two M6
singles in the middle band are left out, where the drop stays under 10 mV.
The M6 singles sit 0.6 um below the thirds of each gap, which keeps them off
the 80 nm gaps between stacked register files, where a strap gets no M5
vias. The V6 arrays use a cut pitch of 0.078 um, since the default arrays
stand closer than the DRC deck allows. The floorplan stage stops unless an M7 and an M6 strap of the right
net cross at every feed point.

Track share
~~~~~~~~~~~

A track counts as taken when a minimum-width wire on it would come within the
technology's spacing for the strap's width of any strap on that layer,
anywhere along the core. The floorplan stage counts the tracks of M6 and M7
inside the core this way and stops above 20%. The share is given in the
README for each run.

Static drop
~~~~~~~~~~~

The whole 3% belongs to this one level, and it is judged at the typical corner
(0.70 V), so each net may drop 21 mV from its feed points. Sign-off takes the
power of the workload run and adds the specification's macro power to each
macro. The drop by layer and via level is measured with ``make ir-report``
on a sign-off run's drop scripts.

Clock tree
----------

The ``clk_fab`` root enters at the centre of the south edge and the
``clk_host`` root at the south edge under the west strip. The tree is built on
the registers with the SRAM clock pins disconnected, and the SRAM clock pins
are then joined to the register tree, so that the macros are clocked with
their flops and not ahead of them. The port registers of each interface are
balanced within 30 ps of their clock's mean arrival. Clock wires are estimated
with M5's resistance. The functional SDC limits the slew on clock paths to
160 ps, half the 320 ps data limit of the kit's libraries, and the tree is
built to meet that limit at the slow corner. A ``BUFx24`` beside each clock
pin drives the wire to the tree's root, which sits at the centre of its
registers.

Yosys inserts ``ICGx1_ASAP7_75t_R`` clock gates on wide enabled registers
(port output registers, the beat delay and the pipeline registers with an
enable), with SE tied to ``scan_en``.

Port registers are the registers whose D input is driven from a port, or
whose output drives a port, through buffers and inverters only. The output
registers sit behind clock gates, whose subtrees are balanced with the other
gates. The ungated ones (the fabric input registers on the east edge and a
few status registers on the west) are taken off the builder's leaves after
the tree is built, where they shared leaves with inner registers, and get
leaf buffers of their own, one to every 20 registers in order along the
edge. Each of these leaves is a ``BUFx12f`` beside its registers. On the
east edge the leaves are fed by a tree of their own, in which no net is
longer than 45 um. A trunk of ``BUFx12f`` buffers runs from the ungated
tree of ``clk_fab`` to each run of leaves along the edge, and the run is
then split in halves down to four leaves a buffer. Delays at the head of
each trunk bring its registers to the mean arrival at SS. The tree is built
this way because the routes of long clock nets near the edge cannot be seen
at the clock tree stage. On the west edge, where the seven ungated host
registers sit on three leaves close to the tree, each leaf is fed from the
net that fed the builder's leaf of most of its registers. A builder's leaf
that gave registers away is then moved again to the centre of the registers
it still drives, when it lies more than 10 um from it. A leaf net whose
registers then span more than 40 um (width plus height of their pins' box)
is cut at the widest gap between its registers along the longer side, and
the far group gets a buffer of the leaf driver's cell type, fed from the
driver's own input net; each of the two buffers is placed at the centre of
its group. The port leaves are left as built. Without the split, a leaf's
wire between groups far apart follows whatever path the router gives it,
and so does its clock slew. Last, a clock net with pins west and east of
a macro, within the macro's height, is cut at the macro when passing the
macro's end would take the wire more than 20 um out of its way: over a
macro only M6 runs horizontally, and the signals between the macro rows fill
it, so the global route takes such a clock wire round the macro. The loads
on the far side from the driver get a copy of the driver (buffer or clock
gate), fed from the same nets, at their centre; a buffer whose loads all lie
on the far side moves to their centre instead. The net above is then cut in
its turn, until no clock net crosses a macro this way; the port trunks and
the clock pin buffers are left as built. An ICG with its enable tied high
was not used for them, because OpenSTA passes no rising edge through such a
gate and the flow would leave its registers untimed.

Scan
----

About 12,000 flops (estimate) form 16 chains, split between the domains in
proportion to their flops and balanced by length within each domain.

.. list-table:: Chains (estimate)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length
   * - 0 to 13
     - clk_fab
     - 11,100
     - about 790
   * - 14, 15
     - clk_host
     - 900
     - about 450

At 100 MHz a load of the longest chain takes about 7.9 us. No chain mixes
domains or ends on a synchronizer's first stage. Flops are swapped to
``SDFHx1`` by an odb script after the floorplan and stitched by location after
global placement. Sign-off counts the first and last flop of a chain as port
registers of ``scan_in`` and ``scan_out``, so they are held to the same
distance from the mean clock arrival as the east and west port registers.
Each chain therefore starts and ends on an ungated flop of its clock, taken
from those placed nearest the clock pin, and its other flops fill a vertical
stripe of the core. ``SDFHx1`` has only an inverted output, so a chain may
invert. Scan ports stand in the RTL with ``scan_out`` tied low, and the flow
rewires them. Every reset is synchronous, which suits the scan flops, none of
which has an asynchronous reset.

Threshold voltages
------------------

Flops and clock buffers use LVT. Other cells use RVT where slack allows, and
SLVT only where timing repair needs it. SLVT is at most 28% of standard-cell
instances, fill, tap and decap cells aside.

Flow
----

The flow is one script a stage, in Tcl except for the kit copy in Python,
each reading the previous checkpoint and writing its own, driven by make.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Work
   * - kit
     - copies the kit's technology LEF, RC tables, OpenRCX rules and KLayout
       layer map into ``build/kit`` without M8, M9, V7, V8 and the layers
       above, so that every later stage reads only the seven-layer stack
   * - synth
     - Yosys with ``read_slang``, clock gates, mapping at the slow corner
   * - floorplan
     - core, macros, pins, taps, power grid, scan flop swap
   * - place
     - global placement, scan stitching, detailed placement
   * - cts
     - clock tree, SRAM clock pins, timing repair
   * - route
     - global routing with layers assigned by their resistance (every call
       of the router, the incremental ones after each repair too), slew and
       timing repair on its wires (the hold repair makes one round over the
       endpoints within its margin, worst first, and stops), detailed
       routing
   * - eco
     - threshold-voltage swaps for setup, slew and hold repair on the routed
       database (hold repair keeps 20 ps of setup in hand, and a new hold
       cell that drives a macro pin or a net wider than 40 um drives a
       buffer beside it), then a new detailed route of every signal net
       along the saved guides, extraction, and threshold-voltage swaps
       again on any setup path that the new wires left short
   * - hold_trim
     - the fast corner timed alone in each mode, as sign-off times it (the
       wires extracted and read before the SDC, so that the input budgets
       start at the register nearest that corner's mean clock arrival), and
       each cell on a path that misses hold moved to a slower flavour of
       the same footprint and pins while its output keeps 50 ps of setup;
       no wire moves
   * - final
     - GDS, LEF, Liberty for each corner, SPEF, netlist and SDC

The constraints are one SDC for each mode, ``func`` and ``shift`` (both clocks
at 100 MHz with ``scan_en`` high), arranged by clock and interface.
