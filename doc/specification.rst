Specification of vhub
=====================

``vhub`` is the USB 3.2 virtual hub and multi-device DMA controller of the server BMC. The
host sees one SuperSpeed Plus upstream port with a hub behind it and eight virtual devices
on its ports. The link-layer neighbor trades protocol packets with us on a 64-bit
valid/ready stream each way. We parse the headers, map each to one of 256 endpoint
contexts, keep payloads in a 32 KB pool and move them to and from BMC DRAM with
descriptor-driven DMA engines on a 128-bit AXI4 manager. The management CPU configures the
block and receives events over a 64-bit message stream.

What is seen at the pins is in the interface specification (``doc/interface.rst``). The
units and the signals between them are in ``doc/units.rst``. This page gives the clocking,
the resets, the pool's credit rules, the arbiter's bound and the performance figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - units
   * - ``clk_core``
     - pin, through the root test mux
     - 1.0 ns
     - pool, context pipeline, arbiter, packet engine, RX and TX paths, demultiplexer, hub,
       clock unit
   * - ``clk_bus``
     - divider of ``clk_core``, then the bus test mux
     - 2.0 ns
     - DMA engines, descriptor fetcher, AXI manager, message port
   * - ``clk_link``
     - divider of ``clk_core``, then the link test mux
     - 4.0 ns
     - link port
   * - ``clk_bus_out``, ``clk_link_out``
     - forwarded copies on output pins
     - 2.0, 4.0 ns
     - the neighbors' port registers
   * - ``scan_clk``
     - pin
     - 10 ns
     - every register in shift

The bus divider register toggles on every core edge. The link divider register toggles on
the core edges where the bus divider rises. So while the dividers run, ``clk_bus`` is high for
one core cycle in two and ``clk_link`` for two in four, every divided edge is on a rising
``clk_core`` edge, and every ``clk_link`` edge lands on a rising ``clk_bus`` edge. The crossing
rule between the domains is in ``doc/units.rst``.

Only the core reset stops the dividers. ``rst_bus_n`` and ``rst_link_n``, alone or together,
leave both divided clocks running in phase. In a core reset the divider hold is set on one
core edge (see Resets), and the divider registers are cleared on the first core edge after it
that finds ``clk_link`` low. So the clear ends no phase early. It is either no edge at all or a
falling ``clk_bus`` edge that comes where it would while running. How long the dividers run on
after the hold depends on the state in which the hold finds them:

.. list-table::
   :header-rows: 1

   * - ``clk_bus``, ``clk_link`` when the hold is set
     - core edges to the clear
     - edges up to and at the clear
   * - low, low
     - 1
     - none
   * - high, low
     - 1
     - ``clk_bus`` falls
   * - low, high
     - 2
     - ``clk_bus`` rises and ``clk_link`` falls, then ``clk_bus`` falls
   * - high, high
     - 3
     - ``clk_bus`` falls, then rises as ``clk_link`` falls, then falls again

From the third core edge of the hold on, the divider registers are cleared without reading
their own state. By then they are low in every case of the table, so this changes nothing in
a running design, but it brings them out of an unknown power-up state in a four-state
simulation. Both clocks then stay low until they rise together on the same core edge after release. A
core reset can only lengthen the low phase of either clock, and every ``clk_link`` edge lands
on a ``clk_bus`` edge, in reset as well as while running.

Resets
------

Each reset pin is asynchronous and active low, and is synchronized in its own domain by two
flops. Assertion and release inside the block are both synchronous. Each domain has a
``quiesce`` control, which closes the port handshakes (``link_rx_ready``, ``link_tx_valid``,
``axi_*valid``, ``axi_*ready``, ``msg_*valid``, ``msg_*ready``) one domain edge before
``reset`` rises and opens them one edge after ``reset`` falls. So no port accepts a transfer
while the logic behind it is in reset, and a handshake completed on the last open edge is
finished by logic that is still running.

``rst_core_n`` resets the whole block. The core's synchronized reset drives the bus and link
synchronizers as a timed path, so those domains quiesce and reset while their clocks still
run. Counting the first core edge that samples ``rst_core_n`` low as edge 0, the core's
reset rises on edge 3, and after 32 cycles of core reset the divider hold is set on edge 36.
The dividers are cleared on edge 37, 38 or 39 as given under Clocks, so the divided clocks
stop low. On release both rise together on the fourth core edge after the first edge that
samples ``rst_core_n`` high. The context pipeline then writes zeros into its three SRAMs, one
row a cycle for 256 core cycles, because their power-up content could read as a configured
endpoint. The bus and link domains stay in reset until the clear is done and leave it 2 of
their own edges later, so ``link_rx_ready``, ``msg_in_ready`` and the AXI handshakes open at
most 270 core cycles after ``rst_core_n`` rises. A bench or neighbor waits for ``ready``
rather than counting cycles.

At power-up every register holds an arbitrary value. The clock unit therefore keeps the core
reset as sampled on each of the last 32 core edges and sets the hold on the first edge that
finds the reset and all 32 samples asserted. A reset asserted from the first core edge
overwrites every sample by edge 35, so from any power-up state the hold is set on edge 36 at
the latest, the dividers are cleared by edge 39, and they stay low until the release as above.
A power-up state that already reads as a core reset in progress (a synchronizer stage
asserting, or samples at 1) sets the core's reset and the hold one edge earlier for each such
stage or sample in a row. The bus handshakes close on the first ``clk_bus`` edge, and
``link_rx_ready`` and ``link_tx_valid`` on the first ``clk_link`` edge, after the core's reset
rises, which is by edge 8. A power-up state can also set the hold before either divided domain
has had such an edge, and the domain's handshake registers would then keep their power-up
values until the clocks run again. The clock unit therefore closes the handshakes from the
core as well. While the divider hold is set it sets a close register for each divided
domain, which forces that domain's handshake outputs to 0. A close is dropped only
once the domain's own quiesce holds the handshakes at 0 while the domain hold is still set,
so dropping it never opens a port. From any power-up state the handshakes are therefore 0 by
edge 8 and stay 0 until the ports open after the release.

``rst_bus_n`` alone resets the bus domain's transfers: the DMA engines, the descriptor
fetcher, the AXI manager and the message port's context requests. The fabric's subordinate
port and the mailbox must be held in reset whenever the bus domain is (see the integration
notes), so no AXI beat or message crosses the reset.
The core keeps running and sees the reset as ``bus_down``: it drops the context locks held by
bus requesters, clears every busy bit and returns the loans. It also frees every page that a
transfer it ends held and that no context lists. These are the pages allocated to an IN
transfer that had not completed, which allocates again when it runs again, and the OUT packet
of a transfer whose endpoint was disabled while it ran, because the disable took that packet
out of the context and left it to the transfer. A transfer whose final write-back the context
pipeline took before ``bus_down`` rose has ended by itself. Its IN packet is queued and keeps
its pages, and the pages of its OUT packet are freed by that write-back. The contexts keep
their queued packets, ``S``, ring positions and prefetched descriptors, so the interrupted
transfers run again after the reset. An OUT packet that is still queued in its context is
moved again by its new transfer and freed once, at that transfer's end. The message
port's OUT share and IN allotment counts are cleared only by ``rst_core_n``, and each count
changes on the edge that the context pipeline accepts the write-back of its EP_CONFIG, so the
counts match the contexts through a bus reset. The descriptor fetcher's queue of doorbells and
refills is cleared and the descriptors that were being fetched are lost, so a ring with posted
descriptors would wait for ever. After a bus reset firmware therefore sends a DOORBELL with its
producer index on each configured endpoint, and that is the whole recovery (it sees the reset
because the mailbox is reset with us). EP_CONFIG is not part of it.

What firmware has yet to learn is kept through a bus reset. The engines' completions, the
message port's input FIFO, parser, event FIFO and ``msg_out`` register are reset by
``rst_core_n`` alone, and quiesce holds ``msg_in_ready`` and ``msg_out_valid`` at 0 while the
bus logic is in reset. So every event owed when the reset begins is sent once after it ends,
and every message taken whole on ``msg_in`` before the reset is applied once. A message of
which the reset cut off the last word is dropped. The interface specification (Management
messages) gives the rules at the ports.

``rst_link_n`` alone resets the link port. The RX path drops the packet in progress (its pages
are freed and its queue slot released, and the host sees no response to it), and the TX path
drops the responses it holds, and so does the packet engine's response queue. IN packets stay
queued in their contexts until the host acknowledges them. The packet engine keeps the context
indices of the last eight ERDYs that it queued and queues them again when ``link_down`` falls,
ahead of any ERDY raised since, because an ERDY lost in the reset would leave its endpoint
waiting for ever (a deadlock found by the protocol model). Eight cover every ERDY that can be
queued and not yet sent when the reset begins: at most six in the response queue and two in the
TX path and the link port. Its ERDY request queue is not emptied by the reset.

Minimum lengths, chosen so that every pipeline, handshake and clean-up that a reset must clear
has finished before release:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - 2 synchronizer stages, the bus and link domains' quiesce and reset (6 link edges = 24
       core cycles) and the 32-cycle divider hold
   * - ``rst_bus_n``
     - 32 ``clk_bus`` cycles
     - 4 bus edges to reset, then the core's clean-up (at most 12 engines of 4 pages, one page
       a core cycle)
   * - ``rst_link_n``
     - 8 ``clk_link`` cycles
     - 4 link edges to reset and the core's drop of the RX and TX state

Pool credits
------------

The pool holds 128 pages of 256 bytes, in three shares that never borrow from each other:

.. list-table::
   :header-rows: 1

   * - share
     - pages
     - rule
   * - OUT
     - 64
     - each configured OUT endpoint reserves two packets of ``ceil(max / 256)`` pages; the
       credits it advertises (NumP) never exceed its free reserved slots
   * - IN allotment
     - 48
     - each configured IN endpoint reserves one packet of ``ceil(max / 256)`` pages
   * - IN shared region
     - 16
     - 4 loans of 4 pages; an IN endpoint whose allotment holds a packet may take one loan

The shares add up to the pool, so all three can be in use at once, and this holds through
every reset. A core reset empties the pool, a link reset frees the pages of the packet that it
cuts, and a bus reset frees every page that a transfer it ends held and that no context lists
(see Resets).

The RX path never stalls the link for pages: an OUT packet is written only to a slot that was
reserved, and a packet for an endpoint with no free slot is dropped with NRDY. From release
1.1 it may hold the link while its payload and header FIFOs wait for the packet engine. An IN
context is ready for DMA only when its allotment is free or a loan may be taken for it, and
the loan is taken in the grant cycle. No engine ever waits for pages after its grant.
An IN packet that an ACK or an endpoint disable frees while a data packet of it is queued or
being sent keeps its pages and its loan until the last word of that data packet has been sent,
because the TX path reads the payload from the pool. Its allotment stays in use as long. After
an ACK the endpoint can meanwhile take only a loan, and after a disable the IN allotment count
keeps the endpoint's pages, so an enable 1 that needs them is refused. The ACK and the disable
take effect at once.

Arbiter bound
-------------

A context is eligible when its ready flag is set, it is not busy and it does not wait for a
loan. The arbiter grants in two-level round robin, so between the cycle when a context becomes
eligible and its grant at most 255 other grants are made (a context alone in its group may be
granted several times among them, but the count of 255 holds). Ready writes that leave the
context eligible do not restart the count, so it also holds for an OUT context whose flag is
written at the end of every packet. It restarts only when the context stops being eligible or
under a bus reset.

A grant needs an idle engine. A transfer moves at most 64 beats on its data channel, and the R
and W channels each carry one beat per bus cycle, so with every engine busy one engine becomes
idle at least every ``64 + T`` bus cycles, where ``T`` is the fixed overhead of a transfer
(context accesses and the AXI response latency ``L``). With ``L`` at most 32 bus cycles, ``T``
is at most 64 bus cycles, which gives the engine part of the wait:

``S = 2 * (255 * (64 + 64) + 64) = 65,408`` ``clk_core`` cycles.

While an engine is idle the arbiter adds time of its own. The idle flag reaches the arbiter up
to 2 core cycles after the engine raises it. Without ready writes an idle engine then takes a
grant within 4 core cycles, and the issue itself takes one more. A ready write to the
context that stage two picks, in the cycle of the write or in one of the next two, drops that
grant, because the flags behind it may have changed. Neither pointer moves, so the same context
is picked again a bus cycle later, and each such write costs at most 4 core cycles. A DMA
engine writes only the context that it was granted, which is busy and cannot be picked, until
its final write-back. The other writers are limited by three conditions on the traffic during
the wait: between two grants of a context the host sends at most two packets to its endpoint
(PING and retried packets included), firmware sends at most one DOORBELL for it, and firmware
sends no EP_CONFIG or HALT. A compliant host keeps to the first, because it sends no more
packets than its credit and waits for ERDY after NRDY, and a context that waits gets its ERDY
only after its grant. We count intervals between grants: one under way for each of the 256
contexts when the wait starts, and one started by each of the 255 other grants, 511 in all.
With ``E`` engines the writes during one wait number at most:

.. list-table::
   :header-rows: 1

   * - writer
     - writes
     - at most
   * - final write-backs
     - 1 for each transfer that ends in the wait
     - ``255 + E``
   * - message port
     - 1 for each DOORBELL, one in each interval and one message under way
     - 512
   * - descriptor fetcher
     - 3 for each refill or DOORBELL (the context and two descriptors), for ``255 + 2 * E``
       refills (one waiting in each engine), 512 DOORBELLs and 17 entries queued or in work
       when the wait starts, and 2 descriptors still in flight
     - ``3 * (784 + 2 * E) + 2``
   * - packet engine
     - 2 for each packet (header and end of packet), two in each interval and at most 10
       requests open when the wait starts
     - ``2 * (1,022 + 10)``

With ``E = 12``, the most the design accepts, this gives ``N = 5,269`` writes, and the bound
from eligible to grant is:

``S_W = S + 256 * (2 + 4 + 1) + 4 * N = 88,276`` ``clk_core`` cycles.

Each engine fewer lowers ``S_W`` by 28 cycles. The testbench checks it at the ports: a
descriptor posted to a context with free pool room completes within ``S_W`` plus its own
fetch and transfer time.

Performance figures
-------------------

The testbench prints three figures.

``FIGURE duplex_words_per_kcycle N`` comes from the workload run: sustained full-duplex traffic
on several devices. ``N`` is the lesser of the words accepted at ``link_rx`` and the words sent
at ``link_tx`` per 1,000 ``clk_link`` cycles, over a steady window of at least 4,000 link
cycles. The limit is at least 1000, so neither direction may idle in the window.

``FIGURE dma_beats_per_kcycle N`` also comes from the workload run. It is the lesser of the
R-beat rate in an IN prefetch burst and the W-beat rate in an OUT drain burst, each counted per
1,000 ``clk_bus`` cycles from the first beat to the last beat of a burst of at least 512 beats,
with enough engines active to cover the memory model's read latency. The limit is at least
1000.

``FIGURE response_link_cycles N`` comes from an uncontended run. It is the longest response
latency seen, measured as in the interface specification. The limit is at most 5.
