Interface of vhub
=================

This page describes what can be seen at the pins of ``vhub``: the ports, the packets on
the link, the messages on the management stream, the descriptors and transfers on AXI4,
and what happens when requests meet on one endpoint, page or bank. A testbench can be
written from this page and the clocking and reset section of the specification alone.

Ports
-----

All ports are scalars or packed vectors. Inputs marked *link*, *bus* or *scan* are sampled
on the rising edge of ``clk_link_out``, ``clk_bus_out`` or ``scan_clk``, and outputs change
after that edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - 1.0 GHz root clock from the SoC PLL
   * - ``scan_clk``
     - in
     -
     - 100 MHz shift clock, used when ``test_mode`` is 1
   * - ``clk_bus_out``
     - out
     -
     - forwarded ``clk_bus`` (``clk_core`` / 2); clocks the fabric's AXI4 subordinate and the mailbox
   * - ``clk_link_out``
     - out
     -
     - forwarded ``clk_link`` (``clk_core`` / 4); clocks the link layer's port registers
   * - ``rst_core_n``
     - in
     - async
     - block reset, active low
   * - ``rst_bus_n``
     - in
     - async
     - bus-domain reset, active low
   * - ``rst_link_n``
     - in
     - async
     - link-domain reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - scan
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan
     - chain inputs and outputs (``scan_out`` is 0 until the chains are stitched)
   * - ``link_rx_data[63:0]``
     - in
     - link
     - received word, byte 0 in bits 7:0
   * - ``link_rx_keep[7:0]``
     - in
     - link
     - valid bytes of the word, meaningful on the last word only (all ones elsewhere)
   * - ``link_rx_sop``, ``link_rx_eop``
     - in
     - link
     - first and last word of a packet
   * - ``link_rx_error``
     - in
     - link
     - on the last word: the link layer found a bad payload CRC (ignored on a data packet of
       length 0)
   * - ``link_rx_valid``, ``link_rx_ready``
     - in, out
     - link
     - handshake; a word moves on an edge where both are 1
   * - ``link_tx_data[63:0]``, ``link_tx_keep[7:0]``, ``link_tx_sop``, ``link_tx_eop``, ``link_tx_error``
     - out
     - link
     - transmitted word, same meaning as on receive (``link_tx_error`` is always 0)
   * - ``link_tx_valid``, ``link_tx_ready``
     - out, in
     - link
     - handshake
   * - ``axi_aw*``: ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awvalid``, ``awready``
     - mixed
     - bus
     - write address channel
   * - ``axi_w*``: ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``, ``wready``
     - mixed
     - bus
     - write data channel
   * - ``axi_b*``: ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
     - mixed
     - bus
     - write response channel
   * - ``axi_ar*``: ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arvalid``, ``arready``
     - mixed
     - bus
     - read address channel
   * - ``axi_r*``: ``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
     - mixed
     - bus
     - read data channel
   * - ``msg_in_data[63:0]``, ``msg_in_last``, ``msg_in_valid``, ``msg_in_ready``
     - mixed
     - bus
     - configuration messages from the mailbox
   * - ``msg_out_data[63:0]``, ``msg_out_last``, ``msg_out_valid``, ``msg_out_ready``
     - mixed
     - bus
     - events to the mailbox

AXI4 signals that ``vhub`` holds constant are not ports: size is 16 bytes (``AxSIZE = 4``),
burst is INCR, cache is 0011 (normal, non-cacheable, bufferable), protection is 000, lock is 0
and QoS is 0. The integration notes list them for the fabric.

Every stream follows the AXI valid/ready rule: once ``valid`` is 1, it and the data stay
unchanged until the word moves. ``vhub`` never waits for ``ready`` before raising ``valid``.

In release 1.0 ``link_rx_ready`` is 1 whenever no reset closes the link port. From release
1.1 ``vhub`` may also hold it at 0 outside resets while its receive queues are full, that is
while payload waits for the packet engine's decision on its packet or the engine's header
queue is full. One such hold lasts at most about 88 link cycles, from the bound on a late
decision that the units document derives (Units and internal interfaces, Receive path), and
with no other traffic the port is never held. The link neighbor keeps its word
under the valid/ready rule, so ``link_rx_valid`` and the word stay unchanged until the word
moves, and nothing is lost.

Link packets
------------

A packet is a run of words from ``sop`` to ``eop``. Every packet starts with a two-word
header. A transaction packet (TP) is the header alone, so ``eop`` is on its second word. A
data packet is a data packet header (DPH) followed by ``ceil(length / 8)`` payload words,
with ``keep`` and ``error`` on the last one. A data packet of length 0 ends on its header.

Header word 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 4:0
     - ``type``
     - 0x04 TP, 0x08 DPH; any other value is dropped and counted
   * - 24:5
     - ``route``
     - route string; nibble 0 (bits 8:5) is the hub's downstream port, 1 to 8, or 0 for the hub itself
   * - 31:25
     - ``address``
     - device address
   * - 35:32
     - ``subtype``
     - TP only: 1 ACK, 2 NRDY, 3 ERDY, 4 STATUS, 5 STALL, 7 PING, 8 PING_RESPONSE
   * - 39:36
     - ``endpoint``
     - endpoint number, 0 to 15
   * - 40
     - ``dir_in``
     - 1 for the device-to-host direction of the endpoint
   * - 45:41
     - ``seq``
     - sequence number, modulo 32
   * - 50:46
     - ``nump``
     - number of packets (credits), 0 to 31
   * - 51
     - ``retry``
     - ACK: the packet named by ``seq`` must be sent again
   * - 52
     - ``setup``
     - DPH on endpoint 0: this is a SETUP packet
   * - 63:53
     - reserved
     - sent as 0, ignored

Header word 1: bits 10:0 hold ``length`` (DPH payload bytes, 0 to 1024), the rest is
reserved and 0. Payload byte ``n`` of a packet is byte ``n mod 8`` of payload word
``n / 8``.

Addressing
~~~~~~~~~~

The hub has downstream ports 1 to 8, one virtual device on each. Device ``d`` (0 to 7) sits
on port ``d + 1``. A packet is for device ``d`` when its route string is ``d + 1`` (nibbles 1 to 4 are 0) and its
address equals the address that firmware gave device ``d`` (0 until then), and the port is
connected. A packet with route string 0 and the hub's address (0 until the host sets it) is
for the hub. Any other packet is dropped without a response.

Each device has 32 endpoint contexts, one for each endpoint number and direction. Context
index ``c = 32 * d + 2 * endpoint + dir_in`` (0 to 255).

Response latency
~~~~~~~~~~~~~~~~

Every TP or data packet that asks for a response gets exactly one, in the order in which
the requests for one endpoint arrived, as long as the host keeps at most 10 requests open that
wait for a response (requests to the hub count among them, and the hub takes one control
request at a time on each of its endpoints). With no other traffic and ``link_tx_ready`` held at
1, the first word of the response is valid at ``link_tx`` at most 5 ``clk_link`` cycles after
the edge on which the last word of the request moved at ``link_rx`` (the edge of the request
counts as 0, and the first edge that samples the response with ``link_tx_valid`` at 1 counts
at most 5). For a data packet, the request's last word is its last payload word. A receive
hold delays only the words still at ``link_rx``, so it does not change this count.

Protocol rules
--------------

The rules follow the SuperSpeed protocol layer for bulk and interrupt endpoints, in a reduced
form. Each endpoint context keeps a sequence number ``S``, a queue of at most two packets
and a flag that an ERDY is owed.

OUT endpoint (host to device), data packet with sequence ``s``:

.. list-table::
   :header-rows: 1

   * - condition
     - action
     - response
   * - context not configured
     - payload dropped
     - STALL
   * - endpoint halted
     - payload dropped
     - STALL
   * - ``s == S``, a queue slot is free, ``error`` is 0 on the last word
     - packet queued for DMA, ``S = S + 1``
     - ACK with ``seq = S`` (the new value), ``nump`` = free slots
   * - ``s == S``, a queue slot is free, ``error`` is 1
     - payload dropped
     - ACK with ``seq = S``, ``retry = 1``, ``nump`` = free slots
   * - ``s == S``, no queue slot free
     - payload dropped, ERDY owed
     - NRDY
   * - ``s != S``
     - payload dropped (a repeat of an acknowledged packet, or a packet sent after one that
       was refused)
     - ACK with ``seq = S``, ``nump`` = free slots
   * - length above the endpoint's maximum packet size
     - payload dropped
     - ACK with ``seq = S``, ``retry = 1``

Where several rows apply, the first in this order wins: not configured or halted, length above
the maximum, ``s != S`` (not for SETUP), no free slot.

An ACK acknowledges every packet before its ``seq``, so after a link reset one ACK can
acknowledge two packets. An ACK with ``nump = 0`` owes an ERDY, as an NRDY does. The NRDY
decision is taken at the packet header, but the ERDY is owed only from the end of the packet,
so an ERDY never reaches the link ahead of the NRDY or ACK that it answers.

A newly configured OUT endpoint has both slots free, so its first data packet is accepted
without an earlier ERDY. When a DMA transfer empties a queue slot of an endpoint that owes an ERDY, the device sends
an ERDY with ``nump`` = free slots and clears the flag. ``nump`` counts the free slots when the
ERDY was raised. A packet that the host sends beyond its credit may take a slot before the
ERDY is sent, and a later packet within the ERDY's ``nump`` then gets NRDY, which owes a new
ERDY. An ERDY raised while an earlier one of the endpoint waits to be sent may be merged with
it, and then carries the later ``nump``. ERDYs that were queued when a link reset began are
sent again after it, so a host may see an ERDY twice.

IN endpoint (device to host), ACK TP with sequence ``s``, ``nump = n``, ``retry = r``:

1. If ``s == S + 1`` (modulo 32) and the queue holds a packet, that oldest packet is
   acknowledged: it leaves the queue, its pages are freed and ``S = S + 1``.
   An ACK whose ``s`` is neither ``S`` nor ``S + 1`` is dropped without a response.
2. Then, if ``n > 0``: when the queue holds a packet, the device sends the oldest one as a
   data packet with ``seq = S``. Otherwise it sends NRDY and owes an ERDY.
3. An ACK TP with ``r = 1`` and ``s == S`` asks for the oldest packet again, which rules 1 and
   2 already give. A retry with ``n = 0`` is dropped without a response.

An ACK with ``s == S + 1`` on an empty queue acknowledges nothing and is answered by rule 2
(NRDY when ``n > 0``).

When DMA queues a packet on an IN endpoint that owes an ERDY, the device sends an ERDY
with ``nump`` = packets queued and clears the flag. One data packet is sent for each ACK TP
with ``nump > 0``. A halted or unconfigured IN endpoint answers any ACK TP with STALL.

A SETUP packet that finds no free slot gets NRDY. A data packet whose received length differs
from the header's length is treated as a payload error. If firmware halts or disables the
endpoint between a data packet's header and its end, the payload is dropped and the answer is
STALL, even when the halt is cleared or the endpoint enabled again before the end. The
packet's pages are freed at its end. A packet refused at its header keeps that answer.

PING TP to any configured endpoint of a connected device is answered with PING_RESPONSE, and a
PING to an unconfigured endpoint gets no response.
STATUS TP on endpoint 0 is answered with ACK (``seq`` of the TP, ``nump = 0``), or with STALL
when the context is unconfigured or halted.

The response TP carries the route, address, endpoint and direction of the request. A DPH
sent by the device carries its ``length``; its payload follows it without a gap.

Endpoint 0 of a virtual device is an ordinary pair of contexts (index ``32 * d`` for OUT,
``32 * d + 1`` for IN). A SETUP packet is queued and moved to DRAM like OUT data, and its
completion event has the ``setup`` bit set. Firmware answers with descriptors on the IN
context and later clears the SETUP state with the next SETUP packet (a SETUP packet is
accepted whatever ``S`` is, and sets ``S`` to 1).

Hub requests
~~~~~~~~~~~~

Packets for the hub are handled by ``vhub`` itself. Endpoint 0 takes control requests and
endpoint 1 IN is the status change endpoint.

A SETUP data packet on endpoint 0 carries 8 bytes (``bmRequestType``, ``bRequest``,
``wValue``, ``wIndex``, ``wLength``, little endian) and is answered with ACK (``seq = 1``,
``nump = 1``). A request with a data stage is then served by the next ACK TP on endpoint 0
IN with a data packet of ``seq = 0`` carrying ``min(wLength, size)`` bytes. Its STATUS TP is
answered with ACK. An unsupported request is answered at the SETUP with STALL.

.. list-table::
   :header-rows: 1

   * - request
     - bmRequestType, bRequest
     - action
     - data stage
   * - GET_STATUS (port ``p``)
     - 0xA3, 0x00
     - none
     - 4 bytes: ``wPortStatus``, ``wPortChange``
   * - GET_STATUS (hub)
     - 0xA0, 0x00
     - none
     - 4 bytes of 0
   * - SET_FEATURE (port ``p``)
     - 0x23, 0x03
     - PORT_POWER (8) sets power; PORT_RESET (4) resets the device (see below)
     - none
   * - CLEAR_FEATURE (port ``p``)
     - 0x23, 0x01
     - PORT_POWER (8), C_PORT_CONNECTION (16), C_PORT_RESET (20) clear the bit
     - none
   * - GET_DESCRIPTOR (hub, ``wValue = 0x2A00``)
     - 0xA0, 0x06
     - none
     - the 12-byte hub descriptor that firmware loaded
   * - SET_ADDRESS
     - 0x00, 0x05
     - the hub takes address ``wValue[6:0]`` after the status stage
     - none
   * - SET_CONFIGURATION
     - 0x00, 0x09
     - accepted
     - none

``wPortStatus`` bits: 0 connection, 1 enable, 4 reset, 9 power. ``wPortChange`` bits: 0
connection change, 4 reset change. Port numbers ``p`` are 1 to 8 in ``wIndex``. After a block
reset every port reads 0 in every bit. PORT_CONNECT sets or clears the connection bit and sets the connection change bit when the
state changes. PORT_CONNECT with connected 0 clears enable, also on a port that is already
disconnected.
SET_FEATURE(PORT_POWER)
sets power, PORT_RESET sets enable, and CLEAR_FEATURE(PORT_POWER) clears power only. The reset
bit always reads 0, because a port reset completes at once.

PORT_RESET on port ``p`` completes at once: device ``p - 1`` goes back to address 0, its
port becomes enabled, the reset change bit is set and a port event goes to firmware.

An ACK TP on endpoint 1 IN gets a data packet of 2 bytes when any change bit is set: bit
``p`` is set for each port ``p`` with a change bit, bit 0 is 0. With no change it gets NRDY,
and an ERDY follows when a change bit is set. The bitmap packet is acknowledged like any IN
packet.

Other requests to the hub
~~~~~~~~~~~~~~~~~~~~~~~~~

The hub has endpoint 0 in both directions and endpoint 1 IN. It answers the other
transaction packets for its address as follows:

.. list-table::
   :header-rows: 1

   * - request to the hub
     - endpoint
     - answer
   * - PING
     - 0 or 1, either direction
     - PING_RESPONSE
   * - PING
     - 2 to 15
     - none
   * - ACK TP, any ``seq``, ``nump`` and ``retry``
     - 0 OUT, 1 OUT, 2 to 15 in either direction
     - STALL
   * - STATUS
     - 1 to 15, either direction
     - none

None of them changes the hub's state, so a control transfer waiting for its data or status
stage goes on, and an ERDY owed on the status change endpoint stays owed.

Management messages
-------------------

A message is one or more 64-bit words ending with ``last``. Bits 7:0 of the first word give
its type. Every message is taken without waiting on DMA or the link, with two exceptions: a
doorbell may wait while the descriptor fetcher's queue is full, and an EP_CONFIG with enable 0
may wait for the transfers that it ends (below).

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - fields of word 0 (word 1)
   * - 0x01
     - SET_DEVICE_ADDRESS
     - 1
     - 10:8 device, 22:16 address
   * - 0x02
     - PORT_CONNECT
     - 1
     - 10:8 device, 16 connected
   * - 0x03
     - EP_CONFIG
     - 2
     - 15:8 context, 16 enable, 18:17 type (2 bulk, 3 interrupt), 29:19 maximum packet
       size (1 to 1024); word 1 bits 27:0 hold ring base address bits 39:12
   * - 0x04
     - DOORBELL
     - 1
     - 15:8 context, 23:16 producer index
   * - 0x05
     - HALT
     - 1
     - 15:8 context, 16 halt (1 sets, 0 clears and sets ``S`` to 0)
   * - 0x06
     - HUB_DESCRIPTOR
     - 3
     - word 1 and bits 31:0 of word 2 hold the 12 bytes
   * - other
     - 
     - any
     - dropped, with an ERROR event

Events on ``msg_out`` are one word each:

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - 0x81
     - COMPLETION
     - 15:8 context, 23:16 ring index, 34:24 length, 38:36 status, 39 setup
   * - 0x82
     - PORT_EVENT
     - 10:8 device, 19:16 event (1 reset by the host)
   * - 0x83
     - CONFIG_DONE
     - 15:8 context, 16 accepted, 31:24 type of the message answered
   * - 0x84
     - ERROR
     - 15:8 first byte of the unknown message

Events of one context may leave out of ring order, and each names its ring index.

SET_DEVICE_ADDRESS, PORT_CONNECT and HUB_DESCRIPTOR have no answer. A packet whose first word
moves at ``link_rx`` three or more ``clk_bus`` cycles after the edge on which the message's
last word moved at ``msg_in`` is handled with the new setting, provided that no earlier message
was still waiting in the message port (every earlier EP_CONFIG and HALT answered, no DOORBELL
waiting). A packet that arrives earlier may meet either setting.

EP_CONFIG and HALT answer with CONFIG_DONE. EP_CONFIG with enable 1 is refused
(``accepted = 0``) when the pool share of its direction has no room. An OUT endpoint takes
two packets of ``ceil(max / 256)`` pages from the 64-page OUT share, an IN endpoint one
packet from the 48-page IN allotment share. Enable 0 returns them, drops the packets
that are complete in the queue and frees their pages. It leaves two kinds of packet to end on
their own: one still arriving, which is answered STALL at its end (Protocol rules), and an OUT
packet that a transfer is writing to DRAM, which that transfer frees, or the bus reset when one
ends the transfer. A data packet of the endpoint that is already queued or being sent still
carries its packet's bytes, because a dropped packet keeps its pages and its loan until the
last word of such a data packet has been sent. The endpoint's IN allotment returns to the
share only when those pages are freed, also for a packet that an ACK freed before the
disable, so an enable 1 that needs that room is refused until then. The CONFIG_DONE of an enable 0 that finds a transfer of the endpoint running comes
after that transfer's last AXI write response or read beat, and after its pages are freed.
Messages behind it wait. Reconfiguring an endpoint that is enabled must first disable it.
Enable 1 gives a fresh endpoint: both OUT slots free, ``S = 0``, an empty queue and its ring at index 0. It transfers only descriptors posted
after the enable, whatever the old configuration still had in flight.

Completion status: 0 done, 1 AXI SLVERR, 2 AXI DECERR, 3 bad descriptor, 4 packet longer
than the buffer (truncated to the buffer, and the length reported is the buffer's). A failed
transfer reports its full length, and DECERR wins over SLVERR when both occur. An OUT packet
is freed even when its transfer failed. A bad descriptor reports length 0 and is consumed,
and on an OUT endpoint the packet stays queued for the next descriptor. A zero-length OUT
packet completes with length 0 and no AXI traffic. A transfer that finds at its start that
the endpoint was disabled or halted since its grant ends without an event. So does a transfer
whose endpoint is disabled while it runs, whether or not enable 1 follows. Its end leaves the
context as it then is, frees the pages that an IN transfer filled or the OUT packet that it wrote to
DRAM, and returns its loan. Its descriptor gets no COMPLETION.

EP_CONFIG with enable 1 on an endpoint that is already enabled, or with a maximum packet of 0
or above 1024, is refused. HALT on a context that is not configured is refused. A DOORBELL on
a context that is not configured is ignored. A bus reset leaves the contexts and the OUT share
and IN allotment counts as they were. It returns the loans of the transfers that it ends and
frees every page that they held and that no context lists, so every share can be used at once
after it. After it firmware sends a DOORBELL with its current
producer index on each configured endpoint, because the descriptor fetcher forgets the rings
that it was to read (*Specification of vhub*, Resets). No EP_CONFIG is needed.

A bus reset (``rst_bus_n`` alone) loses no event and no message that was taken whole:

* ``msg_in_ready`` and ``msg_out_valid`` are 0 while the bus logic is in reset, so no word
  moves on either stream then. Afterwards ``msg_in_ready`` opens as soon as the input FIFO has
  room, which may be later when it still holds messages taken before the reset.
* Every event owed when the reset begins is sent on ``msg_out`` after the reset ends, exactly
  once. This covers the COMPLETION of every transfer that had ended, and the CONFIG_DONE,
  ERROR and PORT_EVENT of messages and hub requests taken before the reset. The order between
  sources stays free.
* Every message whose last word was taken on ``msg_in`` before the reset is applied exactly
  once, with its event, after the reset if it had to wait.
* A message whose last word was not taken before the reset is dropped. It changes nothing
  and gets no event, so firmware sees no CONFIG_DONE (or ERROR) for it and sends it again.
  The first word taken after the reset starts a new message.
* A transfer ends when its context is written back, a few bus cycles after its last R beat
  (IN) or its last write response (OUT). One that had not ended when the reset began runs
  again from its start after the reset, moving its data again, and has one COMPLETION. The
  descriptor fetcher's queue is lost, which the DOORBELLs of the recovery above make good.

For example, an OUT packet is written to DRAM and its write response received while firmware
holds ``msg_out_ready`` at 0, and ``rst_bus_n`` then falls. After the reset and the DOORBELLs
the COMPLETION of that descriptor arrives once, and the next descriptor used is the next ring
index.

Descriptors and DMA
-------------------

Each context has a ring of 256 descriptors of 16 bytes at ``base * 4096``. Firmware writes
descriptors and then a DOORBELL with the producer index (the index after the last one
written). ``vhub`` fetches descriptors in ring order, at most two ahead of the one in use.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - buffer address (16-byte aligned)
   * - 50:40
     - buffer length in bytes, 1 to 1024
   * - 64
     - valid (must be 1)
   * - 127:96
     - firmware's own tag, not read

A descriptor whose valid bit is 0, whose length is 0 or above the endpoint's maximum packet
size, or whose address is not 16-byte aligned completes with status 3 and moves nothing.
A descriptor whose read (ID 15) is answered with SLVERR or DECERR is a bad descriptor too, so it
completes with status 3 and length 0 and is consumed.

On an OUT endpoint each descriptor receives one packet: the payload is written at the buffer
address (``wstrb`` marks the bytes of the last beat) and a COMPLETION event follows the
write response. On an IN endpoint each descriptor gives one packet: ``length`` bytes are
read from the buffer into the pool, queued, and a COMPLETION event follows the last read
beat. The event for an IN packet means the data is in the pool, not that the host has read
it.

AXI4 use: IDs 0 to ``DMA_ENGINES - 1`` (0 to 3 as built, with four engines) belong to the DMA
engines, ID 15 to the descriptor fetcher. A burst never crosses a 4 KB boundary and has at most 64 beats. Writes of one ID
complete in order. A response of SLVERR or DECERR on any beat fails the transfer with that
status; the pages of a failed IN transfer are freed and the descriptor is consumed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - an endpoint context
     - a host packet, a DMA start or completion, a descriptor fetch, a message
     - each is applied whole, one after the other. The order between requests from
       different sources is free, and requests from one source keep their order.
   * - an IN packet
     - the host's ACK for it and a retry
     - the ACK wins: the packet is freed and the retry sends the next one
   * - an IN packet
     - a data packet of it, asked for earlier and still queued or being sent, and the host's
       ACK for it
     - the ACK takes effect at once. The packet keeps its pages and its allotment or loan
       until that data packet's last word has been sent, so every data packet carries its own
       packet's bytes. Meanwhile a new packet of the endpoint can only take a loan
   * - an OUT queue slot
     - two data packets for a free slot
     - the first on the link takes it, the second gets NRDY
   * - the IN shared region
     - two IN contexts needing a loan in the same cycle
     - one is granted, the other waits for a loan to come back
   * - a pool bank
     - reads and writes of different pages
     - order is free, no page is read and written by two owners at once
   * - DMA engines
     - two ready contexts
     - round robin; no context is granted twice while its transfer runs
