Units and internal interfaces
=============================

This page fixes the connections between the units of ``vhub``. Each unit is one module in
``rtl/`` with the name given here, and the top ``vhub.sv`` only wires them together. Types
and field layouts are in ``rtl/vhub_pkg.sv``.

Clocks, phases and crossings
----------------------------

``vhub_clocks`` gives three clocks: ``clk_core`` (1 ns), ``clk_bus`` (2 ns) and
``clk_link`` (4 ns). The divided clocks rise on a ``clk_core`` edge, so every crossing
between them is a timed single-cycle path, without synchronizers. The core side knows the
phase of each divided clock from two core registers that copy the dividers:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning (all in the ``clk_core`` domain)
   * - ``bus_step``
     - 1 in the first core cycle after a rising ``clk_bus`` edge (phase 0 of 2)
   * - ``link_phase[1:0]``
     - core cycle number since the last rising ``clk_link`` edge, 0 to 3

The rule for every core unit that faces a divided domain is the same:

* A signal that comes from a divided domain is launched by a register of that domain at its
  rising edge and stays stable for its whole period. The core may use it in any core cycle
  of that period. A core register that captures it must load only at the end of phase 0
  (``bus_step`` or ``link_phase == 0``).
* A core register that drives a divided domain loads only at the end of the core cycle two
  before the domain's next edge: at the end of phase 0 for the bus (``bus_step``) and at the
  end of phase 2 for the link (``link_phase == 2``). Its value is then stable through the last
  core cycle of the period and is taken by the divided domain at its edge.
* A valid/ready handshake between a divided-domain unit and a core unit therefore looks, to
  the divided unit, like a handshake with another unit of its own clock whose outputs are
  registered. The core side decides in its step cycle whether the transfer happens at the
  coming edge (both signals are known then) and acts on that decision at once. Thus ``ready``
  from the core may depend on ``valid`` in the same bus cycle, and one transfer per bus cycle
  is possible.

Static timing checks all of these paths at one core period and same-edge hold, with no
exception. Their clock skew is held to the specification's 80 ps at every capture, clock gate
enables included. A core register whose load enable comes from the bus domain, and a link
register whose load enable comes from the core, therefore has no clock gate (physical design,
Synthesis).

Resets and quiesce
~~~~~~~~~~~~~~~~~~

``vhub_clocks`` gives each domain two synchronous controls, registered in that domain:
``*_quiesce`` (closes port handshakes, one edge ahead of reset and one edge after it on
release) and ``*_reset`` (synchronous reset of the domain's registers). Core units also get
``bus_down`` and ``link_down``: core-domain copies of the other domains' reset state, 1 from
the first core cycle after that domain's ``reset`` rises until the core cycle after it falls.
They are also 1 through a core reset and the context clear after it, which hold both domains
in reset.
A core unit that has state shared with a divided domain clears or returns it while the flag is
1 (the rules are with each unit below).

The clock unit also drives ``bus_close`` and ``link_close``, core registers that force the bus
and link handshake outputs to 0 (an AND at each pin, inside the link port for the link pins so
that a closed ``link_tx_valid`` also stops the drain). Each is set on every core edge that
finds the divider hold set. It is dropped once two core edges in a row have found the domain
hold set, the first of them with the domain's ``quiesce`` set (for the link also with
``rx_ready`` at 0). A close matters only for a power-up state that stops the dividers before
the domain has seen the reset on an edge of its own. In every other case the domain's quiesce
has closed the handshakes already when the close is set, and still holds them when it is
dropped. The close therefore changes a pin only early in a power-up reset, while the hold
stops the divided clocks, and the constraints time it to the pins over 2 core cycles (bus) and
4 (link). The testbench's close probe asserts that no edge of the port's clock comes sooner
after a close that changed a pin. The close reads the hold rather than the divider registers,
because those drive the divided clocks and a data load on them takes hold buffers into the
clock path.

Every functional register uses a synchronous reset. Registers that hold only data (payload,
addresses) need no reset. In the bus domain the registers that hold what firmware has yet to
learn keep running through a bus reset (see DMA engine and Message port). They are reset by
``block_reset``, the OR of ``core_reset`` and the context pipeline's ``clearing``, so they are
cleared by a core reset and the context clear after it. The clear is included because the
divided clocks stop during a core reset but run through the clear. Like the bus synchronizer's
reset request, this is a core-to-bus path from registers that change in any core cycle, timed
at one core period, and it only acts while the bus domain is held in reset as well.

Link port (``vhub_link_port``, link domain)
-------------------------------------------

Port registers at the pins in both directions, quiesce gating of ``link_rx_ready`` and
``link_tx_valid``, and a two-entry skid buffer on transmit. ``link_rx_ready`` comes from the
ready register ``rx_ready``, loaded from the link synchronizer's ``quiesce_next``, so it falls
on the same edge as ``quiesce``. The ready register and the transmit valid reach their pins
through the core's ``link_close`` gate (see Resets and quiesce).

To the RX path: ``rx_word_valid``, ``rx_word_data[63:0]``, ``rx_word_keep[7:0]``,
``rx_word_sop``, ``rx_word_eop``, ``rx_word_error``. These are the input port registers; a word
is valid for one link cycle and the RX path always takes it (there is no ready). In release
1.0 ``link_rx_ready`` is 1 whenever the link domain is not quiesced.

Release 1.1 adds the receive hold ``rx_hold`` from the RX path, and the ready register loads
``~quiesce_next & ~rx_hold``. The ready register falls at the first link edge after the hold
is raised, and the word that moves on that edge still comes in. The thresholds that make this
safe are in the Receive path section below.

``rx_hold`` is the one exception to the crossing rule. It is decoded from the RX path's payload
FIFO count and the packet engine's header FIFO count, which change in any core cycle, rather
than from a register that loads two core cycles before the link edge. Static timing checks it
at one core period like every other crossing, so an edge takes the value of the core cycle
just before it, and a change made after an edge waits for the next one. Both counts rise only
early in a link period (a payload word is pushed in phase 0 and a header in phase 1), so a
rise is always seen at the coming edge. They fall in any phase, and a fall that just misses
an edge only ends the hold one link cycle later.

From the TX path: ``tx_word_valid``, ``tx_word_data``, ``tx_word_keep``, ``tx_word_sop``,
``tx_word_eop`` and back ``tx_word_ready``. This is a link-domain handshake whose other side
is the core TX path, following the crossing rule. ``tx_word_ready`` is 1 when the skid buffer
has room for one more word after the word that may move on the current edge. The output
register drives ``link_tx_*`` and holds while ``link_tx_ready`` is 0.

Receive path (``vhub_rx_path``, core)
-------------------------------------

Captures words from the link port at ``link_phase == 0``, splits headers from payload, and
packs payload words in pairs into 128-bit pool words (requestor 0).

To the packet engine, one header per packet: ``hdr_valid``, ``hdr_word0[63:0]``,
``hdr_word1[63:0]``. ``hdr_valid`` is a one-cycle pulse, and the packet engine must take it
(at most one header every 8 core cycles). Bit 11 of ``hdr_word1`` is not the host's reserved
bit but the RX path's own flag, set when payload words follow a data packet header of length 0.

Disposition from the packet engine, once for each header whose word 0 has type 0x08 and whose
length is not 0 or whose bit 11 of word 1 is set, in header order: ``disp_valid`` (pulse),
``disp_kind[1:0]`` (0 drop, 1 pool, 2 hub). Payload words wait in a FIFO of 8 words until
then; with kind 1 the path allocates pages and writes them; with kind 2 the first payload
word goes to ``hub_setup_valid`` / ``hub_setup_data[63:0]`` (the 8 SETUP bytes); with kind
0 it drops them.

Receive hold (release 1.1): ``header_full`` from the packet engine (its 4-entry header FIFO is
full) and ``rx_hold`` to the link port, which is 1 while the payload FIFO holds 6 or more words
or ``header_full`` is 1. Both are combinational from the counts.

The disposition comes 7 core cycles after ``hdr_valid`` when the packet engine is idle and
port P answers at once. Otherwise the header first waits for the context operations ahead of
it. Each takes 6 cycles of port P, plus a bus issue cycle and a lock that a bus requester may
hold on its index, at most ``L`` cycles from the issue of the requester's read to the issue
of its write-back. The header's own read can wait for the same two. With ``K`` operations
ahead of the header, the one in progress included, the disposition comes at most
``8 + L + K(7 + L)`` core cycles after ``hdr_valid``. A header that finds only the operation
in progress ahead of it gets ``15 + 2L``, and one that also waits for two owed end-of-packet
updates gets ``29 + 4L``. A port P read also needs room in the free queue (``read_room``),
which no bench run has had to wait for.

We bound ``L`` from the RTL. A bus read is issued in bus phase 0. A plain read answers on the
shared bus response at the second bus edge after its issue, 4 core cycles later. A read with
walk or alloc answers at the first bus edge after the page unit has walked or taken its
pages, one page a core cycle. That is 6 core cycles after the issue for a one-page walk, 8
for a walk of two or three pages or an allocation of one or two, and 10 for a walk of four
pages or an allocation of three or four. The requester then spends whole bus cycles (the DMA
engine checks the descriptor for one and prepares the write for one, the fetcher and the
message port only prepare it) and presents its write-back, which the pipeline sees in the
next phase 0, picks in phase 1 and issues in the phase 0 after. No requester waits on a pin
while it holds a lock, because the AXI bursts, the completion event, the refill request, the
doorbell and CONFIG_DONE all come after the write-back.

Write-backs are issued one per bus cycle, the lowest requester number first, so each one
that goes first costs a waiting write-back 2 core cycles. No read is issued while a
write-back waits, so only requesters that already hold a lock can go first. Reads are issued
one per bus cycle and not while the page unit is busy, so at most four locks besides the
waiting one are held when it is presented. An engine's start write-back meets others only
when its walk or allocation answers in phase 1. The read issued right after it then presents
its write-back in the same bus cycle, and the reads of the next two bus cycles keep lower
write-backs coming, so engine 3 can wait for the completion write-backs of the three other
engines. With the four engines as built:

.. list-table::
   :header-rows: 1

   * - requester (number)
     - read
     - hold alone
     - write-backs that can go first
     - longest hold
   * - DMA engine (0 to 3), transfer start
     - walk (OUT) or alloc (IN), 1 to 4 pages
     - 12 to 16
     - one per lower-numbered engine
     - 22 (engine 3)
   * - DMA engine (0 to 3), completion
     - plain
     - 8
     - one per lower-numbered engine
     - 14 (engine 3)
   * - descriptor fetcher (14)
     - plain
     - 8
     - 4 (the engines)
     - 16
   * - message port (15)
     - plain
     - 8
     - 4 (engines and fetcher)
     - 16

So ``L = 22`` core cycles, and the two bounds above are 59 and 117 core cycles. With more
engines no more than four write-backs can go first, so ``L`` would be at most 24.

Two cases lie outside the table. A bus reset ends every hold, because ``bus_down`` drops the
bus locks in its first cycle and no bus request is issued while it lasts. An allocation can
also wait for port B of the allocator when the free map has no page for it (the map is
empty, or its last page goes to port A), which needs nearly every page of the pool in use or
on its way back through the free queue. That queue holds at most 8 chains of up to 4 pages
and the chain being freed, and it drains one page a core cycle because no walk can start
during the allocation, so the wait is at most about 36 core cycles and ``L`` stays below 60
in that case.

The payload FIFO keeps its last entry for a packet's end. Payload words arrive one per link
cycle, the eighth of a packet 31 core cycles after ``hdr_valid``, so a disposition later than
29 core cycles leaves the eighth word of a packet of more than eight payload words in front of
seven full entries. Even ``15 + 2L`` passes 29 cycles once locks last longer than 7 cycles,
and ``K`` is not limited to 3. A data header whose own context owes nothing still waits for
the oldest owed update of any context while the packet engine keeps two, and it waits for
every header ahead of it. Counting the operation in progress, up to four headers ahead (the
lookup register and three FIFO entries) and up to six owed updates due before it, ``K``
reaches 11, which gives ``85 + 12L`` = 349 core cycles.

Release 1.0 loses that word. The RX path ends the packet with its error flag, the packet
engine answers ACK with retry and frees its pages, and the RX path's assertion "payload FIFO
overflow" fails.

Release 1.1 holds the link instead. The RX path raises ``rx_hold`` while its payload FIFO
holds 6 or more words or the packet engine's 4-entry header FIFO is full, and the link port
lowers ``link_rx_ready`` at the next link edge. The word that moves on that edge still comes
in, so at most one word follows the hold. With 6 words in the FIFO that word takes the
seventh entry and the eighth stays free for the packet's end, so no word is refused. A header
needs two words, so a full header FIFO gets no new header before the port closes. For
example, a 600-byte packet whose disposition is late fills entries 1 to 6 with payload words
1 to 6, word 7 moves on the edge where the hold is first seen and takes entry 7, and word 8
waits at the pin until the disposition lets the FIFO drain.

The bounds above now limit the hold rather than a loss. The payload FIFO falls below 6 once
the disposition of the packet at its head comes and the first pool write is taken, and the
header FIFO has room once the packet engine takes the next header. Both wait at most for the
disposition of a header that arrived before the hold began, 349 core cycles after its
``hdr_valid``, so one hold lasts at most about 88 link cycles, plus the few core cycles of
that pool write. Without contention the disposition comes after 7 core cycles and the link is
never held.

The review run lines this up (see the testbench document) with OUT packets of 600 bytes on
context 2 among 8-byte packets on five other endpoints and a stream of doorbells on context 2.
At 67.2 us a header of context 2, whose context owed no update, found four operations ahead
of it: the header of context 162, whose read waited 8 cycles for the descriptor fetcher's
lock, the owed update of context 98, the header of context 194 waiting for room among the
owed updates, and the owed update of context 162. Its own read then waited 6 cycles for
engine 1, which held context 2 for 14 cycles at the start of a transfer. The disposition came
31 core cycles after ``hdr_valid``. On release 1.0 the FIFO refused the eighth word and the
assertion stops the run. When the run goes on past the assertion, the packet is answered with
ACK with retry and the review run fails on that answer, because the interface specification
gives a good packet in a free slot a plain ACK. On release 1.1 the same header is disposed 31
core cycles after ``hdr_valid`` as before, the link is held for 2 link cycles with the eighth
word waiting at the pin, and the packet gets a plain ACK. On release 1.2 (``make -C tb
disposition`` on commit ``9643394``) the review run's dispositions take at most 35 core cycles,
four of them later than 29, but the payload FIFO peaks at 5 words, so no run reaches the hold.
The probe runs on release 1.3's RTL (commit ``57d50cd``) give the same peak and 35 core cycles.

``make -C tb disposition`` runs the twelve bench runs with probes bound into the packet
engine, the RX path, the allocator, the context pipeline and the link port, and lets each run
go on past a failed design assertion. The table gives both releases at seed 1, built with
``OPT=-O0`` (which changes no figure). Release 1.0 comes from ``make -C tb disposition
OPT=-O0`` and release 1.1 from ``make eco-rtl`` followed by::

   make -C tb disposition OPT=-O0 PROBE_BUILD=$PWD/build/tb_probe_eco \
     RTL="$(ls $PWD/build/eco/rtl/*.sv | grep -v vhub_pkg)"

Where the releases differ, a cell gives 1.0 / 1.1. The review run of release 1.0 fails at
67.5 us and goes on, so its later figures come from a run that has already left its script.

.. list-table::
   :header-rows: 1

   * - run
     - headers
     - longest disposition
     - later than 29
     - FIFO peak
     - words refused
     - longest lock
     - link cycles held
   * - workload
     - 53
     - 15
     - 0
     - 4
     - 0
     - 16
     - 0
   * - latency
     - 4
     - 7
     - 0
     - 2
     - 0
     - 14
     - 0
   * - errors
     - 19
     - 13
     - 0
     - 3
     - 0
     - 16
     - 0
   * - review
     - 425 / 445
     - 37 / 35
     - 2 / 2
     - 7
     - 3 / 0
     - 18
     - 0 / 2
   * - hub
     - 28
     - 7
     - 0
     - 1
     - 0
     - 14
     - 0
   * - arbiter
     - 118
     - 7
     - 0
     - 2
     - 0
     - 16
     - 0
   * - pool
     - 146
     - 7
     - 0
     - 2
     - 0
     - 18
     - 0
   * - reset_link
     - 36
     - 15
     - 0
     - 4
     - 0
     - 16
     - 0
   * - reset_bus
     - 49
     - 7
     - 0
     - 2
     - 0
     - 18
     - 0
   * - reset_core
     - 39
     - 13
     - 0
     - 3
     - 0
     - 16
     - 0
   * - reset_all
     - 30
     - 7
     - 0
     - 2
     - 0
     - 16
     - 0
   * - corners
     - 32
     - 7
     - 0
     - 2
     - 0
     - 18
     - 0

Dispositions and locks are in core cycles. The headers counted are those that owe a
disposition. The last column counts link cycles with ``link_rx_ready`` at 0 outside resets
(from the first reset, without the cycles of ``quiesce`` or ``reset``). In the review run of
release 1.1 the two late dispositions were the header of context 2 at 67.2 us (31 cycles),
which gave the only hold, and one more at 68.0 us (35 cycles). Two headers waited for an
update of their own context, at most 17 cycles. The longest holds per requester were 18 for
the engines, 12 for the fetcher (arbiter run) and 12 for the message port (corners run), all
within the lock table above, and the same on both releases. The 18-cycle holds of engine 0
came from allocations for IN contexts 37 and 101 that waited a bus cycle for port B while the
pool was being filled (review, pool, reset_bus and corners runs). The corners run passes since commit ``b7123c6``.

End of each data packet with payload, to the packet engine: ``eop_valid`` (pulse),
``eop_first_page[6:0]``, ``eop_page_count[2:0]`` (pages taken), ``eop_length[10:0]`` (bytes
received), ``eop_error`` (``error`` on the
last word), ``eop_aborted`` (cut by a link reset). Sent after the last pool write of the packet
has been accepted, for every packet whose disposition was pool, and also for drop and hub
dispositions (first page 0). With ``link_down`` the path drops the packet in progress and sends
``eop_aborted``; pages already taken stay linked and are freed by the packet engine.

The hub kind forwards the payload word only for an 8-byte payload without error.
``eop_error`` is also set for framing errors (a packet shorter or longer than its length).
Payload after a header of length 0 ends at its first word with ``eop_error``, and the words
after it are dropped, so the packet takes at most one page.

Pool writes (requestor 0): ``pool_wr_valid``, ``pool_wr_addr[10:0]`` (``{page, word[3:0]}``),
``pool_wr_data[127:0]``, ``pool_wr_ready``. The data moves in the cycle where valid and ready are
both 1. A last word with only its low half filled is written whole (the high half is
don't-care).

Page allocation (port A of the allocator): ``alloc_a_take`` (pulse, only when
``alloc_a_valid``), ``alloc_a_page[6:0]``, ``alloc_a_valid``; then ``link_a_valid``,
``link_a_from[6:0]``, ``link_a_to[6:0]`` to chain the new page after the previous one of the
packet.

Transmit path (``vhub_tx_path``, core)
--------------------------------------

Takes response entries from two queues, the packet engine's and the hub's, sends the header
words and then the payload, from the pool (requestor 1) or from the hub's short data, with
no gap between packets when the next entry is there in time.

Response entry (from the packet engine: ``resp_valid``, ``resp_ready``; from the hub:
``hub_resp_valid``, ``hub_resp_ready``), each with:

* ``*_word0[63:0]``, ``*_word1[63:0]``: the header as sent;
* ``*_source[1:0]``: 0 header only, 1 payload from the pool, 2 short payload from the hub;
* ``*_first_page[6:0]``, ``*_length[10:0]``: the payload (``length`` also sits in word 1).

``pool_sending`` (to the packet engine) is 1 from the cycle after a pool entry of the packet
engine is taken until its last payload word is sent, while the TX path may still read its
pages.

Short payload from the hub: ``hub_short_data[127:0]`` (at most 16 bytes), stable from
``hub_resp_valid`` until the entry is taken.

Pool reads (requestor 1): ``pool_rd_valid``, ``pool_rd_addr[10:0]``, ``pool_rd_ready``; the data
comes back as ``pool_rd_data[127:0]`` exactly 3 core cycles after the cycle in which valid and
ready were both 1 (``pool_rd_data_valid`` marks it). Next page of a packet: ``next_page_tx`` =
next pointer of ``next_query_tx`` (combinational).

Response entries stay stable until taken. With ``link_down`` the TX path holds ``resp_ready``
and ``hub_resp_ready`` at 1 and drops what it takes, so both queues drain. IN
packets stay queued in their contexts, so the host's retry finds them.

Packet engine (``vhub_packet_engine``, core)
--------------------------------------------

Parses each header, looks up the context, applies the protocol rules of the interface
specification, writes the context back and queues the response. It handles one header at a
time in order, pipelined so that a header every 8 core cycles is sustained, and keeps the
response latency target (at most 10 core cycles from ``hdr_valid`` to ``resp_valid`` when
nothing else is queued).

It uses:

* the address demultiplexer (combinational lookup, see below);
* context port P of the context pipeline;
* the hub: packets for the hub go to ``hub_pkt_valid``, ``hub_pkt_word0``, ``hub_pkt_word1``
  (and the SETUP payload word through the RX path), and the hub answers through its own TX
  queue;
* ERDY requests from the context pipeline: ``erdy_valid``, ``erdy_index[7:0]``,
  ``erdy_nump[4:0]``, ``erdy_ready``; it builds the ERDY TP from the context index and the
  device's route and address;
* the response queue to the TX path (16 entries). An ERDY enters it only while fewer than 6
  ERDYs are queued, so 10 entries always stay free for responses to open requests.

A header waits while an end-of-packet update of an earlier packet of its own context is owed,
and headers for other contexts may go ahead of it.

The context response on port P must come straight from a register, because the rules are
applied in the cycle it arrives. With port P answering at once, a header's response is queued
7 cycles after ``hdr_valid``, an end of packet's 5 cycles after ``eop_valid``, and the
disposition comes 7 cycles after ``hdr_valid`` (10 for back-to-back one-word OUT packets on
one context).


Release of dropped packets
~~~~~~~~~~~~~~~~~~~~~~~~~~

An IN ACK is applied when its context arrives, also when the packet that it frees may still
be read by a data packet. Each DP entry carries its context index, and the match is a DP
entry still queued, or the taken entry while ``pool_sending`` is 1, with the same index and a
``seq`` equal to the ACK's ``seq - 1``. It is registered, so it is ready when the context
arrives. On a match the write-back carries no free and no loan return and leaves the
context's ``allot_used`` or ``loan_used`` set, and the packet (its first page, page count,
loan flag and context index) goes to the 24-entry release table a cycle later. Packets that
an endpoint disable drops while ``drain_sending`` is 1 join the same table from the message
port (``release_valid``, ``release_index[7:0]``, ``release_page[6:0]``,
``release_count[2:0]``, ``release_loan``, ``release_allot[2:0]``), sampled on ``bus_step``.

Such an entry may also carry only the allotment count that the disable kept
(``release_allot``). The count belongs to the packet that holds the endpoint's allotment,
which an ACK or an earlier pass of the same disable has left in the table. That entry is
marked open, and it is the only open entry of its context, so the count joins it and comes
back with its release. A count that finds no open entry (the allotment packet was released a
moment before, or it is still arriving from DRAM) takes an entry of its own.

An entry counts the DP entries of its own first page that are in the response queue when it
comes, and the count falls as each of them is taken. Its wait ends when the count is 0 and
the TX path is not sending a payload from that page (``pool_sending`` with the first page of
the last taken entry), so no data packet can still read its pages. An entry without pages
waits for nothing, and a link reset, which empties the response queue and the TX path, ends
every wait. Waits end in any order, so a packet does not wait for data packets of other
packets.

Any entry whose wait has ended takes the next slot of port P ahead of any header or update,
the lowest-numbered first: a read-modify-write of its context that carries the free and the
loan return and clears the packet's ``allot_used`` or ``loan_used``. It leaves both flags
alone when the endpoint was disabled after the packet entered the table, because the disable
cleared them and they may now belong to a new setting. Every entry from the message port is
marked so, and its arrival marks every held entry of the same context. An unmarked entry
also leaves a flag that a packet in the context's queue holds. The context is otherwise
written back unchanged.

The write-back of an entry with a ``release_allot`` count loads that count into
``allot_return[2:0]`` (to the message port) on the next ``bus_step``. It is 0 in every other
bus cycle, so the bus domain takes each count once. Releases are at least three core cycles
apart, and an assertion reports a count that would overwrite one still waiting for its
``bus_step``.

We size the table for the most entries that legal input can hold at once. An entry with
pages is made only while a DP of its context is queued or being sent (for an ACK, a DP of
the packet itself), and the host keeps at most 10 requests open (*Interface of vhub*,
Response latency), so at most 10 DPs are queued and one more is being sent. Pages belong to
one packet, so at most 11 entries wait for a DP of their own. A disable also hands over the
other packets of the context, which have no DP. A context has one allotment, and a packet
that an ACK left in the table keeps it, so every packet beyond the first of a context is a
loan, in the context or in the table. The block has four loans, so at most four packets
without a DP are handed over, and the entries are at most 15 when every packet that the
contexts held while the DPs were queued has been dropped.

A further entry needs a new packet in a context whose DP is still waiting: an enable 1, a
DOORBELL, a descriptor fetch and a DMA transfer, each with its own context read-modify-write
and the last two with an AXI read, before the disable can hand it over. Such a packet has no
DP, so its wait ends at once. An entry whose wait has ended waits only for port P, where
releases go ahead of headers and each takes at most ``7 + L`` = 29 core cycles (6 cycles of
port P, the bus issue cycle and a lock of at most ``L``, see Receive path), so it is gone
long before the next such packet can come. Entries without pages are taken the same way.
The table's 24 entries cover the 15 and leave 9 for entries that wait only for port P. The
assertion "packet engine: release table overflow" reports an entry that finds the table
full, and it is active in every bench run.

``drain_sending`` (to the message port) is 1 while a DP entry of context ``drain_index`` (the
message port's ``ctx_req_index``) is queued, or the taken entry of that index while
``pool_sending`` is 1. It is a core register that loads on ``bus_step`` and follows the
crossing rule, so the bus domain takes the value of phase 0 of its period. A DP is queued in
the cycle its context arrives at port P, before port P writes the context back and releases
its lock, so the report already shows it when the message port's read of the context is
answered. While the
message port holds the lock no DP of the context is queued, so the report can only fall, and a
fall is seen at most one bus cycle late.

Address demultiplexer (``vhub_addr_demux``, core)
-------------------------------------------------

Holds the 8 device entries (address, connected) and the hub's address.

Lookup (combinational, registered by the packet engine): ``lookup_route[19:0]``,
``lookup_address[6:0]``, ``lookup_endpoint[3:0]``, ``lookup_dir_in`` give ``lookup_device_hit``,
``lookup_hub_hit``, ``lookup_index[7:0]``.

Reverse lookup for ERDY: ``reverse_device[2:0]`` gives ``reverse_route[19:0]`` and
``reverse_address[6:0]``.

Writes: from the configuration bus (``cfg_valid``, ``cfg_type``, ``cfg_data0``; types
``SET_DEVICE_ADDRESS`` and ``PORT_CONNECT``), and from the hub
(``hub_set_address_valid``, ``hub_set_address[6:0]``; ``hub_port_reset_valid``,
``hub_port_reset_device[2:0]`` which sets the device's address to 0).

Hub emulation (``vhub_hub``, core)
----------------------------------

Port status and change bits for 8 ports, the hub's control endpoint, its status change
endpoint and its own sequence numbers. Takes packets from the packet engine and the SETUP
payload from the RX path, answers through its TX queue (a TP, or a DPH with
``hub_short_data``). Port events go to the message port through ``hub_event_valid``,
``hub_event_data[63:0]``, ``hub_event_ready`` (a core-to-bus handshake).

Configuration bus (bus to core, one write per bus cycle at most, no backpressure):
``cfg_valid``, ``cfg_type[7:0]`` (the message type), ``cfg_data0[63:0]``, ``cfg_data1[63:0]``,
``cfg_data2[63:0]``. The demultiplexer takes types 0x01 and 0x02, the hub 0x02 and 0x06.

Context pipeline (``vhub_context_pipe``, core)
----------------------------------------------

The only path to the context SRAM and the two descriptor slot SRAMs (three
``vhub_sram_256x128``). It serves requests from port P (packet engine, core) and from the bus
requesters: the message port, the descriptor fetcher and each DMA engine.

A request is a read or a write of one context index. A read locks the index until the same
requester writes it back. A read of a locked index is parked in that requester's request
register and replayed after the write-back, while requests to other indices go on. A write
is never refused by the lock table and never waits behind a read at the SRAM port. Write-backs
that meet at the port go in requester order, lowest number first, one per bus cycle, so one
waits a bus cycle (2 core cycles) for each lower-numbered write-back that is issued before it
(see Receive path for how many can be). A lock may be released when its write-back is accepted or
when it is issued, since write-backs go first. At most one bus-side read is issued per bus
cycle, in bus phase 0, so that its response goes out on the shared bus response at the next
bus edge. Each requester holds at most one index at a time. A requester must write back every index it read, and soon: no
index stays locked across a packet or an AXI transfer.

Request fields (port P and each bus requester ``k``): ``*_req_valid``, ``*_req_ready``,
``*_req_write``, ``*_req_index[7:0]``, ``*_req_context[127:0]`` (write data), and for bus
requesters also:

* ``*_req_desc_read``: with a read, also return the head descriptor slot;
* ``*_req_desc_write``, ``*_req_desc_slot``, ``*_req_descriptor[127:0]``: with a write, also
  write one descriptor slot;
* ``*_req_alloc``: with a read that returns a descriptor of an IN context, allocate
  ``pages_for(length)`` pages and chain them;
* ``*_req_walk``: with a read, walk the head packet's chain and return its pages;
* ``*_req_free``: with a write, free the chain given by ``*_req_free_page[6:0]`` and
  ``*_req_free_count[2:0]``;
* ``*_req_final``: with a write from a DMA engine, clear the busy bit of the index;
* ``*_req_loan_return``: with a write, return one loan to the arbiter.

Port P has ``p_req_free``, ``p_req_free_page``, ``p_req_free_count`` and
``p_req_loan_return`` too.

Responses: ``p_resp_valid``, ``p_resp_context[127:0]`` (core, a pulse, 3 cycles after the
request was taken when not parked); for the bus side one shared response bus at bus rate,
``bus_resp_valid``, ``bus_resp_requester[3:0]``, ``bus_resp_context``, ``bus_resp_descriptor``,
``bus_resp_pages[27:0]`` (up to four pages, page ``i`` in bits ``7i+6:7i``), ``bus_resp_alloc_ok``.
Bus requester numbers: 0 to ``DMA_ENGINES - 1`` for the engines, 14 for the descriptor fetcher,
15 for the message port.

On every write of a context the pipeline computes, from the written value:

* the ready bit and the loan flag of the index for the arbiter (``ready_we``, ``ready_index``,
  ``ready_value``, ``ready_loan``). An OUT context is ready when configured, not halted, with a
  descriptor and a complete packet at the head of its queue. An IN context is ready when
  configured, not halted, with a descriptor, fewer than two packets queued, and either its
  allotment free (``ready_loan = 0``) or no loan in use (``ready_loan = 1``).
* whether an ERDY is owed and can be sent (OUT: a queue slot is free; IN: a complete packet is
  queued). If so it clears ``erdy_pending`` in the value written and raises an ERDY request to
  the packet engine (a 4-entry queue). When that queue is full, the index and its credit go
  into a 256-entry deferred set instead, and the lowest deferred index is queued as soon as
  there is room, because the context may never be written again.

With ``bus_down`` it drops the locks of the bus requesters and frees every page that an ended
transfer held and that no context lists. It keeps one record per engine, from the allocation
or walk of the start read to the final write-back: the first page and page count of the IN
pages that it allocated, or of the OUT packet that the walk found at the head of a queue, with
that context's index. Every context write is registered and compared with the OUT records a cycle
later, and an OUT record whose context is written without that packet at the head is marked as
left to its engine. Only an endpoint disable does that while a transfer runs. ``bus_down``
frees the chain of every IN record and of every marked OUT record, one page a cycle, and drops
the other OUT records without a free, because their packets are still queued and the
interrupted transfers move them again. The comparison also covers a write taken on the edge at
which ``bus_down`` rises. A final write-back clears its engine's record a cycle after the SRAM
takes it, so it can arrive in the first ``bus_down`` cycle. The clean-up leaves out a record
cleared in that cycle, because its IN packet is queued and keeps its pages, or its OUT chain
is in the free queue. An allocation or walk of an engine whose record is still being freed
waits for that free.

Allocator and pool ports used here: allocation port B (``alloc_b_*``, ``link_b_*``), the free
port (``free_valid``, ``free_page[6:0]``, one page per cycle), and ``next_query_ctx`` /
``next_page_ctx``.

Arbiter (``vhub_arbiter``, core)
--------------------------------

256 ready bits, 256 loan flags and a 256-bit busy vector. A context is eligible when ready, not
busy, and not needing a loan while none is free. Ready writes are registered on entry, so a
grant reflects the writes up to the cycle before it, and a write to a context between stage one
and its grant drops that grant (no busy bit, pointers unchanged). Stage one finds the first
eligible index at or after a pointer in each of 16 groups of 16, and stage two picks a group
after the last granted one. The grant register loads at the end of bus phase 1 and is issued or
dropped in phase 0, so a stage-two result is only used in a cycle whose stage one already ran
with the issued grant masked out. The mask covers the grant being issued, so a grant dropped for
lack of an engine costs its context nothing, and the issued group is searched again from its
post-issue pointer. Busy is set when the grant issues. A grant that needs a loan takes one of
the 4 loans in that cycle, or is dropped without setting busy when none is left.

Grants go to the bus domain: ``grant_valid``, ``grant_engine[3:0]``, ``grant_index[7:0]``,
``grant_loan``, from core registers written at the end of phase 0, at most one per bus cycle.
``engine_idle[DMA_ENGINES-1:0]`` is sampled at the end of phase 0, and the arbiter keeps its own
table of engines in flight (context and loan flag), granting the lowest engine that was idle at
the last sample and is not in flight. An engine's ``engine_idle`` falls at the bus edge that
takes its grant and stays low until after its final write-back. It is also low from the first
edge of a bus reset until the engine has handed over the completion it holds, at the earliest
one bus edge after the reset ends, while the arbiter ignores it under ``bus_down``.

From the context pipeline: ``busy_clear_valid``, ``busy_clear_index``, ``loan_return_valid`` (only
for loans held by queued packets or returned by a failed transfer's final write). With
``bus_down`` the busy vector is cleared, the loans of engines in flight are returned one per
cycle from the second ``bus_down`` cycle, and the grant pipeline is emptied. A final write-back
may still arrive in the first ``bus_down`` cycle and none after it.

Pool (``vhub_pool``, core)
--------------------------

Eight banks, each two ``vhub_sram_256x64`` (low and high 64 bits), with bank = word address
bits 2:0 and row = ``{page, word[3]}``. Four requestors:

.. list-table::
   :header-rows: 1

   * - requestor
     - who
     - kind
     - rule
   * - 0
     - RX path
     - write
     - takes a bank that the owner of the cycle leaves free; wins over requestor 1
   * - 1
     - TX path
     - read
     - takes a bank left free by the owner and requestor 0
   * - 2
     - AXI manager (W data)
     - read
     - bus domain; owns bus phase 0 at the bank it names, never refused
   * - 3
     - AXI manager (R data)
     - write
     - bus domain; owns bus phase 1 at the bank it names, never refused

Requestors 2 and 3 are launched from bus registers and hold for the bus cycle: ``axi_rd_valid``,
``axi_rd_addr[10:0]`` give ``axi_rd_data[127:0]`` in a core register written at the end of phase 0
one bus cycle later, so the bus domain captures it at the second bus edge after the request
(read latency 2 bus cycles). ``axi_wr_valid``, ``axi_wr_addr``, ``axi_wr_data``.

Each request is registered at its bank (the bank request register) before the SRAM, the SRAM
output goes through the 8:1 bank multiplexer into one of two read registers (core readers and
requestor 2), so a read takes 3 core cycles from acceptance to the read register.

``pool_wr_ready`` and ``pool_rd_ready`` are combinational from ``bus_step``, the bus requests of
the phase and the RX and TX addresses. The requestor 3 write is staged at the end of phase 0,
enters its bank register at the end of phase 1 and reaches the SRAM at the end of the next phase
0. ``pool_rd_data`` is 0 when no read returns.

The page allocator keeps a 128-bit free map, a registered next free page for each of its two
allocation ports (port A offers the lowest free page, port B the highest), and the 128 next
pointers, which have no reset and are defined once a page is linked. Ports A (RX) and B (context pipeline) each take at
most one page per cycle. The last free page goes to A and passes to B when B has none, since
with every share in use the receive side never takes it. One free port. Two next
pointer queries (TX and context pipeline). ``free_pages[7:0]`` is the count of free pages.

DMA engine (``vhub_dma_engine``, bus, ``DMA_ENGINES`` copies)
-------------------------------------------------------------

One transfer at a time: one packet of at most 1024 bytes, in at most two bursts (split at a
4 KB boundary).

1. Idle: ``engine_idle`` is 1. Takes a grant addressed to it.
2. Start: context read with ``desc_read`` and ``alloc`` (IN) or ``walk`` (OUT), then an
   immediate write-back of the unchanged context (the lock is released at once).
3. Checks the descriptor (interface rules). IN: AR bursts, R beats written into the pool at the
   allocated pages by the AXI manager. OUT: AW bursts, W beats read from the pool by the AXI
   manager, then B.
4. Done: context read, then write with ``final`` and the changes: IN queues the packet
   (``packet_count + 1``, sets ``allot_used`` or ``loan_used`` from the grant's loan flag); OUT
   frees the head packet and its pages. Both consume the head descriptor (``desc_count - 1``,
   ``desc_head`` toggles, ``done_index + 1``). A failed IN transfer frees its pages and returns
   its loan.
5. Sends a COMPLETION event to the message port and pushes the context index to the
   descriptor fetcher's refill queue.

From the write-back of its start until its final write is accepted, the engine shows
``transfer_running`` with ``transfer_index``. When an EP_CONFIG with enable 0 empties that
context, the message port pulses the engine's ``transfer_dropped``. The final write of such a
transfer writes back the context as it reads it, with ``final``, frees the IN pages or the OUT
packet found at the start, returns the loan, and is followed by no COMPLETION and no refill.

``completion_valid`` is reset by ``block_reset`` alone, and it is raised on the edge at which
``ctx_req_ready`` accepts the final write-back, also when that is the first edge of a bus reset.
A bus reset ends the transfer and leaves the engine in step 5 with ``engine_idle`` at 0 and the
refill dropped, so a completion that it holds goes to the message port before the engine takes
another grant.

Each engine has one burst request toward the AXI manager for both directions
(``burst_valid``, ``burst_ready``, ``burst_write``, ``burst_address[39:0]``, ``burst_beats[6:0]``
from 1 to 64, ``burst_first_beat[5:0]``, ``burst_last_bytes[3:0]`` with 0 meaning 16, and
``burst_pages[27:0]``). ``burst_pages`` stays stable from the first burst until the last
response, because the manager reads it when it moves the W and R beats. Responses are broadcast
to every engine: ``rd_done_valid``, ``rd_done_id``, ``rd_done_resp`` (the worst response of the
burst) and ``wr_done_valid``, ``wr_done_id``, ``wr_done_resp``. Completion events go to the
message port (``completion_valid``, ``completion_ready``, ``completion_data[63:0]``, the event
word), and refills to the fetcher (``refill_valid``, ``refill_ready``, ``refill_index``).
Context responses come only for reads, as one-cycle ``bus_resp_valid`` pulses with no ready; a
write is complete when it is accepted.

AXI manager (``vhub_axi_manager``, bus)
---------------------------------------

Arbitrates AW and AR requests from the engines (round robin) and the fetcher (AR only, ID 15),
keeps a queue of accepted write bursts and reads the pool ahead through requestor 2 so that W
beats follow each other without a gap across bursts and engines. R beats go straight into the
pool through requestor 3, at the address that the burst's entry gives, except ID 15, which goes
to the fetcher. ``rready`` and ``bready`` are 1 unless quiesced.

Descriptor fetcher (``vhub_desc_fetch``, bus)
---------------------------------------------

A queue of context indices (16 entries) filled by doorbells from the message port
(``doorbell_valid``, ``doorbell_ready``, ``doorbell_index``) and refills from the engines. Its
reads go to the AXI manager as single beats (``fetch_ar_valid``, ``fetch_ar_ready``,
``fetch_ar_address``) and come back as ``fetch_r_valid``, ``fetch_r_data``, ``fetch_r_resp``
with no ready. For each: context read, fetch up to ``2 - desc_count`` descriptors from the ring
when ``ring_cons != ring_prod`` (AR with ID 15, one 16-byte beat each, at most 2 outstanding
fetches), then a write of each descriptor into its slot with ``desc_count + 1`` and ``ring_cons +
1``. The write-back of the first read happens at once; the descriptor writes are separate
read-write pairs. A fetch answered with SLVERR or DECERR is written with its valid bit at 0,
so the engine that takes it completes it as a bad descriptor. A fetch issued for a context
before an endpoint disable of it (``disable_valid``, ``disable_index`` from the message port)
is marked stale and its descriptor dropped, because the new ring starts at index 0 and the
position check alone would take it.

Message port (``vhub_msg_port``, bus)
-------------------------------------

Parses messages from ``msg_in``, applies them (configuration bus, context writes, doorbells to the
fetcher queue), keeps the OUT share and IN allotment counts, and merges events from the engines,
the hub and its own CONFIG_DONE and ERROR onto ``msg_out``.

EP_CONFIG with enable 0 takes one read-modify-write for each complete packet that it frees, and
the last one empties the queue. It compares the context index with the engines' running
transfers while it holds the lock, so none starts or ends meanwhile. The head of an OUT queue
that an engine is moving is left to that engine. An IN packet dropped while the packet
engine's ``drain_sending`` reports a DP of the context queued or being sent leaves the context
at once, but the write-back carries neither its free nor its loan return. The port hands the
packet to the packet engine's release queue instead, with ``release_valid`` for one bus cycle
after the write-back is accepted (also on the first edge of a bus reset, whose write-back is
then kept), because the TX path reads that payload from the pool as it sends it.

The last pass of an IN disable keeps the endpoint's allotment count in ``in_used`` when
``allot_used`` is set and the allotment packet was not freed by this disable, which means that
its pages wait in the release queue (handed over by this disable or an earlier pass of it, or
queued there by an IN ACK). Its ``release_valid`` then carries the count in
``release_allot[2:0]``, with no pages when the last pass hands over no packet, and
``in_used`` falls by each ``allot_return`` on the bus edge that takes it. An enable 1 that
needs the room meanwhile is refused. The last write pulses the
``transfer_dropped`` of every engine found and ``disable_valid`` to the fetcher. Each pulse
sets a bit of ``dropped_running``, which clears when that engine's ``transfer_running`` is 0,
and the port stays in its event state, taking no message, until every bit is clear. That wait
holds no lock, and a bus reset ends it because it ends the transfers. An OUT packet
whose header took a slot and whose end is still to come keeps its pages: the last write sets
the context's ``arrival_stall`` flag, which enable 1 keeps and HALT 1 also sets. The packet
engine's end of packet update then treats the packet as stalled whatever the context says,
frees its pages, answers STALL and clears the flag.

The counts (``out_used``, ``in_used``) are reset by ``block_reset`` alone (the core reset and
the context clear after it). An EP_CONFIG stages its new count with the context it writes, and
the count change is taken on the edge at which ``ctx_req_ready`` accepts that write, also when
it is the first edge of a bus reset. ``allot_return`` is taken on every edge, during a bus reset
too, and adds to a change taken on the same edge. A message whose write-back was not accepted
leaves the counts unchanged.

The rest of the port is reset by ``block_reset`` alone too: the input register and FIFO, the
parser, the own event slot, the hub event slot, the event merge and FIFO, and the ``msg_out``
register. A bus reset does three things here:

* A message cut by the reset is dropped. The port tracks whether the last word taken ended a
  message. If not, on the first reset edge the newest FIFO word is marked as the end of a cut
  message, which the parser then drops whole, or, when the parser already holds that word, the
  parser forgets the words it gathered.
* ``bus_down`` drops the port's context lock, so a read-modify-write whose write-back was not
  accepted goes back to its read, with ``ctx_req_valid`` at 0 until the reset ends. A write-back
  accepted on the first reset edge completes its message normally.
* ``doorbell_valid`` is 0 while the fetcher is in reset, so a waiting doorbell is handed over
  after the reset.

The hub event slot and the engines' completions are taken during the reset as at any time, and
``msg_out_valid`` is 0 from ``quiesce``.

Clock unit (``vhub_clocks``, core)
----------------------------------

Root clock mux, the two dividers, the bus and link test muxes with their delay cells, the
forwarded clock outputs, the three reset synchronizers and the divider hold sequence, and the
phase registers ``bus_step`` and ``link_phase``. The hold sequence is a 32-bit shift register of
``core_reset`` samples (``reset_samples``), the hold register, which is set while
``core_reset`` and every sample are 1, and two delayed copies of the hold. From the hold's third
edge the dividers and the phase registers are cleared without reading their own state. Every
register of the sequence is written from ``core_reset`` on every core edge, so none of them
needs a released reset to reach a known value, and all of them are core-domain registers with
no path from a reset pin other than the core synchronizer.
