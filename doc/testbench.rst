Testbench of vhub
=================

The top-level testbench (``vhub_tb``) drives ``vhub`` at its pins only and checks every
response, event, DRAM write and handshake against a reference model written from the
interface specification and the specification. It stands the design once, as ``dut``, with
``DMA_ENGINES`` at its default, and runs under Verilator (``--binary --timing``). Each run is
chosen by ``+test=NAME``; ``+seed=N`` seeds the random choices and ``+period_ns`` sets the
``clk_core`` period (1.0 ns by default). ``scan_clk`` runs at 10 ns, ``scan_en`` and
``scan_in`` stay 0, and ``test_mode`` is 0 except for a short check in the latency run.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/vhub_tb.sv``
     - top: clocks, resets, the design, the models, pin monitors, firmware and host routines, the runs
   * - ``tb/vhub_ref_pkg.sv``
     - reference model: header fields, protocol rules per endpoint, pool shares, hub state,
       expected responses and events, the DRAM contents
   * - ``tb/vhub_tb_link.sv``
     - link-layer neighbor on the host side
   * - ``tb/vhub_tb_axi_mem.sv``
     - AXI4 subordinate with the DRAM model
   * - ``tb/vhub_tb_mailbox.sv``
     - management CPU mailbox

Every model drives its inputs to ``vhub`` on the falling edge of the clock output that the
interface names (``clk_link_out`` for the link, ``clk_bus_out`` for AXI4 and messages) and
reads the outputs there too. Outputs change only after a rising edge, so the value read at
the falling edge is the one that the next rising edge samples, and a handshake is decided
half a cycle before the edge on which it happens. This keeps the bench free of races with
the design in RTL and in zero-delay netlist simulation.

Reference model
~~~~~~~~~~~~~~~

The model holds, for every endpoint context, the state that the device keeps (sequence
number, queued packets, owed ERDY, descriptors posted and not yet completed) and the
device, hub and pool share state. A request is applied to the model when its last word
moves at ``link_rx``, in the order of the link, and the expected response is fixed then.
Responses are matched per endpoint in request order, and ERDY packets against the owed
flag. Where the outcome depends on a DMA transfer that may or may not have finished, the
model allows both outcomes within what the events seen so far permit:

* an IN request may get NRDY only when no COMPLETION of an unacknowledged packet had been
  seen when the request was delivered, and a data packet must carry exactly the next
  packet in ring order;
* an OUT packet sent within the credits of the last ACK must be accepted, and ``nump`` of
  each ACK must lie between the free slots counted from the completions seen and the free
  slots if every posted descriptor had already drained. A packet sent on the credit of an
  ERDY may get NRDY instead when a packet sent beyond the credit was accepted since the
  queue was last empty, or when the ERDY was not owed (a repeat after a link reset),
  because the interface lets such a packet take the slot that the ERDY announced;
* the slot of an OUT packet is decided at its header, so the model also records the queue
  when the header moves, and NRDY is allowed for a packet whose header found the queue
  full even when a COMPLETION freed a slot during its payload.

An ACK with ``nump = 0`` on an OUT endpoint, like an NRDY, makes the model owe an ERDY, and
the ERDY is then due within 400 link cycles of the next COMPLETION on that context.

The model keeps the pool share counts and predicts the CONFIG_DONE of every EP_CONFIG from
them. The counts, like the contexts, are kept through a bus reset. EP_CONFIG on an enabled
endpoint, or with a maximum packet of 0 or above 1024, is predicted refused, and a HALT on an
unconfigured context is refused and changes nothing.

IN payloads are taken from DRAM when the descriptor is posted. OUT payloads are compared
with DRAM at the COMPLETION, together with the bytes after the packet up to one beat past
its end (``wstrb``), and a buffer word written more than once fails the run.

Every engine burst is checked at the COMPLETION of its transfer. The memory model keeps the
AR and AW bursts of IDs 0 to 3 in handshake order, and the COMPLETION takes the oldest ones of
its context, because a context has one transfer at a time. A transfer of N bytes at buffer
address A must move ``ceil(N / 16)`` beats from A in one burst, or in two when it crosses a
4 KB boundary, the first ending at the boundary, both with one ID. N is the descriptor's
length for IN (a failed read too), the bytes moved for OUT, and 0 for a bad descriptor or a
zero-length packet. A bus reset drops the logged bursts, since the interrupted transfers run
again, and a burst still logged at the end of a run fails it. For example, a 48-byte OUT
packet into a buffer that starts 16 bytes before a boundary must give an AW of one beat
at A and an AW of two beats at the boundary.

Every descriptor completes exactly once and in ring order, through a bus reset as well. A
COMPLETION lost in a reset fails the run at the next COMPLETION of its context, once, since
the model then goes on from the descriptor that the event names. An OUT buffer may be written
twice after a bus reset, by a transfer that runs again.

Models
~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - behavior
   * - link neighbor
     - sends requests back to back while ``link_rx_ready`` is 1, holds ``link_tx_ready`` at
       1 (or at a random 70% in the error run), rebuilds packets from ``link_tx`` and checks
       framing, ``keep``, ``link_tx_error`` and that a waiting word is held. A packet that a
       link or core reset cuts on the way in is given up; one that has not started waits at
       the port through the reset.
   * - AXI4 memory
     - first R beat 24 bus cycles after the AR handshake, bursts served in AR order at one
       beat per cycle, B 8 bus cycles after the last W beat. Addresses with bits 39:36 = 8
       answer SLVERR and = 9 answer DECERR on every beat. Checks alignment, at most 64
       beats, no 4 KB crossing, ``WLAST``, IDs (below ``DMA_ENGINES`` for engines, 15
       only for one-beat ring reads) and that at most one engine has bursts outstanding
       on a context. It can log the context of every engine write burst in AW order, keeps
       the IDs of the engines that issued reads and writes in each address region, and can
       add latency to the read data (``extra_latency``) or to the write responses
       (``write_extra_latency``) of the bursts accepted while it is set. ``fail_ring_read``
       answers the ring read of one descriptor once with SLVERR or DECERR, and
       ``first_read_core`` holds the core cycle of the first R beat since it was cleared.
       ``hold_reads`` and ``hold_writes`` take a list of lengths: each new AR (AW) valid is
       then held for the next length of the list, in turn, before its ready rises (0 takes it
       at once), until ``release_holds``. While a list is set it replaces the random ready of
       that channel.
   * - mailbox
     - sends messages word by word and takes one-word events, with ``msg_out_ready`` at 1
       (70% in the error run).

The AXI4 memory and the mailbox are held in reset whenever ``rst_bus_n`` or
``rst_core_n`` is low: they drop every queued beat, response and message, so nothing
crosses a reset.

Buffers are placed by context: bits 35:28 of a buffer address hold the context index, so
the memory can trace each burst to its context. Successive buffers are 1040 bytes apart,
so some transfers cross a 4 KB boundary. Descriptor rings sit at ``(0x1000 + context) *
4096``.

Pin monitors
~~~~~~~~~~~~

Monitoring starts after the first reset has been released, so nothing is judged while the
design may still hold a random state. In the run that starts from a random state, the
design's own assertions are switched off until then as well, and that run checks its
power-up reset by checks of its own, sampled on every falling ``clk_core`` edge, because a
port whose clock never starts gives the monitors below no edge (see the reset_all run).

* Port handshakes closed during reset: ``link_rx_ready`` and ``link_tx_valid`` are 0 from
  the 4th link edge with ``rst_link_n`` low (6th with ``rst_core_n`` low) through the 2nd
  edge after release. The AXI and message handshakes are checked the same way on bus edges
  (4th edge for ``rst_bus_n``, 8th for ``rst_core_n``).
* Context clear after a core reset: every link, AXI and message handshake stays closed for
  256 core cycles after ``rst_core_n`` rises, and ``link_rx_ready`` and ``msg_in_ready``
  must both have been 1 by 270 core cycles after the rise. The first edge on which each
  port is open is kept for the reset runs, and every run starts its traffic only once both
  ports are open.
* Every rising edge of ``clk_link_out`` lands on a rising edge of ``clk_bus_out``, the
  periods are 2 and 4 core periods, and both clocks are low from the 41st falling core
  edge of a core reset. The stop takes at most 40 cycles from the pin: up to one to the
  first core edge that samples it, which is the first of four through the two
  synchronizer stages, quiesce and reset, then the 32 cycles of core reset, one edge for
  the hold and up to three more until an edge finds ``clk_link`` low, because the clocks
  stop low. With the check on the 40th falling edge the reset_core run failed once the
  pin fell in the third core cycle of a link cycle, where the clocks stopped 39.7 ns after
  it, half a cycle after that edge.
* Every request that needs a response gets it within 2,000 link cycles, an owed ERDY comes
  within 400 link cycles of the event that allows it, and CONFIG_DONE within 400 bus
  cycles of its message.
* When a run stops its host traffic, every word that the host has queued must move at
  ``link_rx`` within the drain time (2,000 to 4,000 link cycles), far beyond the longest
  receive hold that the interface specification allows.
* Every descriptor completes within the arbiter bound ``S_W`` (88,052 core cycles with four
  engines, from the specification's Arbiter bound) plus
  4,096 core cycles for its fetch and 512 for its transfer, counted from the later of its
  posting and the moment its context had room (the packet before it acknowledged, or for
  OUT its packet delivered).

A global watchdog ends a run at 400 us (``+watchdog_ns`` changes it). ``+verbose`` prints
every packet, message and event, and ``+host_window=N`` overrides the number of open
requests.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
   * - ``+test=workload``
     - 8 devices, 8 IN and 8 OUT endpoints of 1024 bytes. IN prefetch burst: 16
       descriptors fetched while the IN contexts are halted, then the halts cleared
       together (12 transfers, 768 R beats). OUT drain burst: 16 packets queued, then 16
       descriptors (1024 W beats). Then full duplex for 4,096 link cycles after a 600-cycle
       warm-up, OUT on four devices and IN on four others, with the firmware keeping 8
       descriptors posted. Prints both throughput figures.
   * - ``+test=latency``
     - first, with the resets held, ``test_mode`` at 1 for ten ``scan_clk`` cycles:
       ``clk_bus_out`` and ``clk_link_out`` must follow ``scan_clk`` (sampled 2.5 ns after
       each edge of the last eight). Then requests one at a time with 16 idle link cycles
       between: IN requests with a queued packet and on an empty queue, the IN request
       after ERDY, PING on OUT and IN, OUT data of 8, 64 and 512 bytes, and GET_STATUS of
       port 1 with its data and status stages. Prints the worst latency and fails above 5.
   * - ``+test=errors``
     - IN descriptors answered with SLVERR and DECERR (full length reported), with valid
       0, length 0, length above the maximum and an unaligned address (length 0 reported);
       IN retry, and a retry with ``nump = 0`` (no response); OUT with ``link_rx_error``
       (ACK with retry), its resend and a repeat; OUT whose payload is a word or two bytes
       shorter than its header's length (ACK with retry); OUT to SLVERR, DECERR, invalid
       and short buffers (status 4); length above the maximum; STALL on halted and
       unconfigured endpoints, PING on a halted one, the sequence restart after the halt is
       cleared; an OUT packet of length 0 (COMPLETION of length 0, no W beat); NRDY then
       ERDY on OUT and on IN; a HALT that lands between a packet's header and its end
       (STALL); packets to a wrong address, a disconnected device, an unconfigured
       endpoint (PING) and of an unknown type (no response); an unknown message (ERROR);
       EP_CONFIG refused when a share is full and accepted after a release; ring reads
       answered with SLVERR and DECERR among good descriptors under one DOORBELL, on IN and
       on OUT with a packet waiting, each a COMPLETION with status 3 and length 0 while the
       ring goes on and the packet waits for the next descriptor. AXI ready,
       ``link_tx_ready`` and ``msg_out_ready`` are random here.
   * - ``+test=review``
     - two OUT packets queued on one context while every engine waits on a held IN read
       (the memory adds 600 cycles to those reads only), checked for one engine per context
       and completion order; back-to-back OUT packets on one endpoint, at least 900 words
       per 1,000 link cycles; an IN endpoint that is never read beside an IN and an OUT
       endpoint that keep at least 800 words per 1,000 link cycles each; eight IN
       endpoints holding an unread packet and wanting loans, three holding a loan each,
       while the OUT drain keeps 800 and a read IN endpoint, left with its allotment
       alone, keeps moving at 400 or more. The back-to-back case runs on context 2 and
       again on context 130, each followed by 1,000 link cycles of 64-byte packets and
       1,000 of 8-byte packets, whose second header of a pair arrives before the end of
       the first is applied, and six
       OUT transfers on context 210 (device 6) come before the loan case, which must still
       find its loans. Last, late dispositions for 3,000 link cycles: OUT packets of 600
       bytes on context 2, 8-byte packets on five more OUT endpoints (contexts 34, 66, 98,
       162 and 194, which fill the OUT share, so an EP_CONFIG beyond it must be refused),
       and a DOORBELL on context 2 whenever the mailbox is idle. The host sends on context 2
       first a quarter of the time, by a fixed sequence rather than ``$urandom`` so that the
       simulator's seed changes nothing, so two packets of context 2 sometimes follow each
       other and sometimes come after a run of short packets. A good packet must get a plain
       ACK, as the interface specification's OUT table gives it, and an ACK with retry for
       one fails the run with its own message. Every packet sent on context 2 must be accepted exactly once,
       and the IN endpoints are then read out, the OUT endpoints disabled and enabled again,
       and the pool filled as in the pool run, so that a page lost on the way shows.
       Right after the endpoints are enabled, two ACK TPs (``seq`` 0, ``nump`` 1) ask for
       packet 0 of context 3 while ``link_tx_ready`` is 0, the first data packet alone is
       let out, the host acknowledges packet 0, and new IN packets on contexts 3 and 5 are
       queued before the second data packet leaves, which must still carry packet 0's
       bytes. Then a data packet of packet 0 of context 3 waits behind ``link_tx_ready`` at
       0, with none and then six of its words sent, when EP_CONFIG enable 0 for context 3
       arrives. IN packets on contexts 5, 35, 37 and 67 are posted behind it, and the link
       stays closed until the CONFIG_DONE has come (within 400 bus cycles) and they are
       queued (within 2,000). The data packet must then carry packet 0's bytes. Context 3 is
       enabled again after each. Before the late dispositions, twenty OUT
       endpoints of 1 byte on devices 0 to 3 owe an ERDY, one slot of each is emptied
       while ``link_tx_ready`` is 0 for 2,000 link cycles, and the host sends PINGs to the
       twelve IN endpoints from 200 link cycles before the end of that hold for 1,500 link
       cycles, keeping 10 open.
       Every ERDY must leave within 400 link cycles of the link opening. Then EP_CONFIG
       enable 0 for context 8 moves between the header and the last word of a 1024-byte
       OUT packet, which must get STALL, with each of its pages freed once (the pool's
       assertion and the final fill show a page freed twice).
   * - ``+test=hub``
     - GET_DESCRIPTOR (12 and 8 bytes), GET_STATUS of the hub and of ports (all port bits 0
       after reset), SET_FEATURE PORT_POWER and PORT_RESET (with its PORT_EVENT and the
       device back at address 0), CLEAR_FEATURE of C_PORT_CONNECTION, C_PORT_RESET and
       PORT_POWER, an unsupported request (STALL), SET_CONFIGURATION, SET_ADDRESS after its
       status stage; the status change endpoint with NRDY, then ERDY after PORT_CONNECT and
       the bitmap; a device control transfer (SETUP to DRAM with the setup bit, IN data
       stage, status stage, a second SETUP with another ``seq``); STATUS on an unconfigured
       and on a halted endpoint 0 (STALL); a SETUP that finds both slots taken (NRDY, then
       ERDY when DMA drains one); a disconnect, which clears the connection and enable bits.
       Between a GET_DESCRIPTOR SETUP and its data stage, while the status change endpoint
       owes an ERDY, PING, ACK TP and STATUS go to every endpoint number and direction of
       the hub (except the ACK TPs of endpoints 0 IN and 1 IN): PING_RESPONSE for PING on
       endpoints 0 and 1, STALL for every ACK TP, no answer otherwise, and the data stage,
       status stage and ERDY must still follow.
   * - ``+test=arbiter``
     - first, round robin in one group of 16, for the groups of contexts 112 to 127 and 240
       to 255 in turn: seven OUT endpoints of the group (members 0 to 12) each hold two
       packets of 64 bytes, and their descriptors are fetched while every engine waits 600
       bus cycles for a write response, so all seven are eligible together. The first seven
       write bursts must go to seven different contexts. Then 16 rounds in which ready
       writes fall in the grant cycles of a waiting OUT context (context 138, endpoint 5 of
       device 4, see Ready writes in the grant cycles). In each round an IN transfer of 1024
       bytes and three OUT packets of 8 bytes take the four engines, with the first R beat
       32 bus cycles after AR and B 31 after the last W beat, within the latency ``L`` of
       the arbiter bound. The holders rotate over eight IN and eight OUT endpoints.
       Context 138 then gets two packets of 8 bytes, the first right behind the holders'
       packets and the second 15 to 18 link cycles later. Both must be in DRAM within
       ``S`` plus 512 core cycles of their ACKs, and each of its descriptors must complete
       within ``S`` plus 512 core cycles of the later of its packet's delivery and the
       ring read of the descriptor at the AXI port, besides the bound of every descriptor
       under Pin monitors. Then 24 IN endpoints of 256 bytes and 8 OUT endpoints of 512
       bytes on 8 devices, random lengths, 80% AXI ready, 5,000 link cycles with every
       completion held to the bound, then the host stops reading and every IN context
       must still get its allotted packet within the bound.
   * - ``+test=pool``
     - 8 devices. Eight IN completions and a CONFIG_DONE held together at ``msg_out`` for
       600 bus cycles, then all must arrive. SETUP and data packets queued on endpoint 0
       of every device before their descriptors, in both orders, with write responses
       200 bus cycles late so that every engine is used; each completion must carry its
       own setup bit. Zero-length OUT packets on eight endpoints, then three more while
       one, two and three engines wait 600 bus cycles for a write response (the AW IDs
       must show that many engines held), each completing before its holders. Transfers
       over 768 bytes on every engine: eight IN transfers of 769 to 1024 bytes that fail
       with SLVERR or DECERR, fetched while their endpoints are halted and started
       together with 200 cycles of read latency, and sixteen OUT packets of 769 to 1024
       bytes drained with write responses 200 cycles late. The AR IDs of the failed reads
       and the AW IDs of the OUT writes must each cover every engine. Then every engine
       waits 1, 2 and 3 bus cycles for the AXI manager, for reads and for writes (Engine
       waits at the AXI manager). Then the pool is
       filled whole, twice, and the first fill finds any page that these transfers kept: two OUT packets of 1024 bytes on each of eight endpoints (64 pages),
       an IN packet of 1024 bytes on each of twelve endpoints and four more on loans, and
       exactly 16 IN packets must be queued. The first OUT endpoint is drained, every IN
       packet is read while eight more IN descriptors take the freed pages, and the other
       OUT packets are drained (through every engine) and compared last.
   * - ``+test=reset_link``
     - first a link reset on a quiet link after three transaction packets, which owe the RX
       path no disposition: a PING on an OUT endpoint (PING_RESPONSE), a PING on the hub's
       endpoint 0 and an ACK TP on its endpoint 2 OUT (STALL). After it come a packet of
       unknown type with one word beyond its header (dropped, no response) and two OUT
       packets of 16 and 40 bytes, each within the credits of a new endpoint, which must get
       a plain ACK and reach DRAM. Then ``rst_link_n`` alone for 8 link cycles in
       mid-traffic (two OUT and two IN endpoints), four times, asserted a quarter core cycle
       after each of the four core edges of a link cycle. A PING waits at the port through
       the reset and must move within 6 link edges of release. Delivered requests must have
       taken effect: the next sequence numbers, the DRAM contents and the IN data order
       show it, and no word may be left at the port after the drain. Then an ACK TP for
       packet 0 of context 67 waits behind ``link_tx_ready`` at 0 through a link reset,
       the host asks again after it and acknowledges packet 0 before the data packet
       leaves, and new IN packets on contexts 67 and 69 must not change its bytes. Last,
       ERDYs owed when a link reset begins: OUT endpoints of 1 byte on device 3 with both
       slots full (the second ACK with ``nump = 0``) get one descriptor each, the link takes
       the first word of the first ERDY and then holds ``link_tx_ready`` at 0, so the reset
       cuts that ERDY and the TX path holds one more, ``rst_link_n`` is low for 40 core
       cycles, and every endpoint must get an ERDY within 400 link cycles of the release.
       This runs with nine OUT
       endpoints (contexts 96 to 112, one more than the eight ERDYs kept for the replay),
       then with all 16 OUT and 16 IN endpoints of the device, the IN ones owing an ERDY
       after an NRDY.
   * - ``+test=reset_bus``
     - ``rst_bus_n`` alone for 32 bus cycles, at the same four phases, each asserted while
       an engine read and an engine write are under way. The recovery, a DOORBELL on every
       configured endpoint, is sent in the first bus cycle after release and must move
       within 6 bus edges. Interrupted transfers run again: every accepted OUT packet
       reaches DRAM once in order, and the IN data keeps its order with no packet lost.
       Then single bus resets of 64 core cycles. Two OUT packets on context 4 and an IN
       packet on context 5 are queued through one: the OUT packets reach DRAM, the next
       OUT packet is acknowledged with the next ``seq``, the IN packet is sent and the ring
       goes on at index 1, and endpoints of 1024 and then of 256 bytes are configured
       until each share refuses one, so every CONFIG_DONE shows whether the share counts
       were kept. A COMPLETION held at ``msg_out`` for an OUT packet already in DRAM must
       come once after a reset. A 437-byte IN transfer on context 11, with a read latency
       of 2 bus cycles, is cut at each core cycle from 100 to 129 after the R beat of its
       descriptor read, so one reset follows its final write-back, and the packet must
       reach the host whole beside 1024-byte transfers on contexts 11 and 13. Then the
       endpoints are disabled and every share of the pool is filled as in the pool run,
       on eight OUT and twelve IN endpoints, so a page that a reset lost shows as an IN
       packet that never completes.
   * - ``+test=reset_core``
     - ``rst_core_n`` alone for 64 core cycles, at the same four phases. The divided clocks
       stop low and restart in phase. A hub request waiting at the link port through the
       reset, and a PORT_CONNECT sent in the first bus cycle after release, must each move
       on the first edge on which its port is open, and the hub request is answered. The
       block is then configured again from scratch.
   * - ``+test=reset_all +verilator+rand+reset+2 +verilator+seed+7``
     - starts from the random power-up state with the inputs idle and ``rst_core_n`` low
       from the first core edge for its minimum of 64 core cycles. ``+seed`` picks the
       resets that are low with it, each for its own minimum (``rst_bus_n`` 64 core cycles,
       ``rst_link_n`` 32): both for a seed of 1 modulo 4 (the default), neither for 2, the
       bus reset for 3 and the link reset for 0. Counting the first core edge as edge 0,
       ``clk_bus_out`` must toggle on every edge from 8 to 16, so the bus and link domains
       get the edges that reset them, both divided clocks must be low from edge 39 to the
       release (the hold set by edge 36), and every link, AXI and message handshake must be
       closed from edge 39 to the end of the context clear. A power-up state that already
       reads as a core reset in progress may set the hold a few edges before edge 36.
       Then the three resets together at the core's minimum length, four times at the four
       phases, with the checks of the core reset run. ``make -C tb reset-starts SEEDS=N``
       runs it once for each seed S from 1 to N (``+verilator+seed+S +seed=S``) and fails
       when any seed fails.
   * - ``+test=corners``
     - received lengths that differ from the header's (a header with length and no payload,
       words beyond the length, a last word too long, a payload word after a header of length
       0), each answered with ACK with retry; zero-length SETUP and OUT packets; the hub's
       status-change bitmap asked again; HALT and DOORBELL on unconfigured contexts, EP_CONFIG
       on an enabled endpoint or with a maximum of 0 or 1025, an unknown message; events held
       at ``msg_out``; endpoints disabled with two packets queued; 16 ERDYs held back by
       ``link_tx_ready``; HALT 16 to 63 bus cycles after a DOORBELL; endpoints reconfigured
       while a transfer runs (context 67 disabled 6 core cycles after the AR of a transfer
       on a loan and enabled 3,000 core cycles later, after which four IN endpoints must
       each queue a second packet on a loan, context 67 disabled and enabled while its read
       data waits, and context 66 while its first packet is written), where the transfer
       sends no event and the fresh endpoint has an empty queue, ``S = 0``, its ring at
       index 0 and both OUT slots (two packets acknowledged, NRDY for a third); contexts 12
       (OUT, B responses 40 bus cycles late) and 13 (IN, read latency 40 bus cycles late)
       disabled while the W or R beats of a 1024-byte transfer run, where the CONFIG_DONE must
       follow the last B response or R beat and no COMPLETION comes; a bus
       reset, after which every endpoint is disabled and an OUT endpoint is disabled twice
       with a zero-length and a 512-byte packet queued (each at the head once), and the shares and the pool are filled exactly, so that a lost or
       twice-freed page or loan shows.
   * - ``+test=review``, second part
     - after a core reset, device 0 at address 5, IN endpoints 1 to 3 (contexts 3, 5, 7) of 1024 bytes with a
       packet queued on each and OUT endpoints 4 to 7 of 64 bytes. With ``link_tx_ready`` at
       1 the host sends ACK TPs (``seq`` 0, ``nump`` 1) to contexts 3, 5, 7 and 3 again, then,
       as soon as the first data packet of context 3 is in, the ACK of packet 0 (``seq`` 1,
       ``nump`` 0) and six PINGs to the OUT endpoints. ``link_rx_ready`` may be held for at
       most 88 link cycles at a time, and every data packet must carry its own packet's
       bytes. Then a data packet of context 3 waits behind ``link_tx_ready`` at 0 for 6,000
       core cycles, and 400 core cycles after its request firmware sends EP_CONFIG enable 0
       for context 3, a 64-byte IN descriptor on context 7 and eight DOORBELLs for it. Before
       the link opens the messages must all be taken, the CONFIG_DONE must have come and the
       transfer of context 7 must have completed. Last, devices 4 to 7 with eight OUT and
       twelve IN endpoints of 1024 bytes, which fill the OUT and IN allotment shares. A
       1024-byte OUT transfer on context 150 sends its W beats with the write response held,
       EP_CONFIG enable 0 follows 100 core cycles later and ``rst_bus_n`` falls for 64 core
       cycles 2,000 core cycles after that. After the DOORBELLs of the recovery, the
       CONFIG_DONE and enable 1 for context 150, the host fills every OUT slot and firmware
       posts two IN descriptors on each IN endpoint. Within 30,000 core cycles exactly 16 IN
       packets must be queued, one on every IN endpoint (context 253 last) and four on loans,
       and two OUT descriptors on context 150 posted then must both complete within the bound
       of every descriptor (88,052 + 4,096 + 512 core cycles). Then the IN endpoints are
       disabled and context 3 and ten of them are enabled again. With ``link_tx_ready`` at 0
       the host asks for packet 0 of context 3 and acknowledges it, firmware sends EP_CONFIG
       enable 0 and enable 1 for context 3, and the new packet of context 3, ten allotment
       packets and four loan packets are queued. The host asks for and acknowledges the new
       packet too, and a second descriptor is posted on context 3. While the link sends the
       first data packet and then stops for 3,000 core cycles inside the second, context 3
       must queue no packet, because its allotment and every loan are in use. After the
       second data packet, that descriptor and the allotment packet of a twelfth IN endpoint
       (context 251) must complete within the bound. Two cases of IN packets freed while
       their data packets wait follow, each after a core reset. In the first, device 0 at
       address 5 has IN endpoints 1 to 6 (contexts 3 to 13) of 1024 bytes with a packet
       queued on each, and device 1 is at address 6. ``link_tx_ready`` is held at 0 for
       20,000 core cycles while the host asks for the six packets, and 400 core cycles after
       the requests firmware disables the six endpoints one by one, each after the
       CONFIG_DONE of the one before. Every CONFIG_DONE must come within 400 bus cycles, and
       when the link opens every data packet must carry its own packet's bytes. The response
       bound is timed from the release here. In the second, with ``link_tx_ready`` at 1, the
       host asks twice for the packet of each of IN endpoints 1 to 5 (ten requests open) and
       acknowledges each packet (``seq`` 1, ``nump`` 0) as soon as its first data packet is
       in, and both data packets must carry its bytes. Both cases end with every share in
       use: twelve IN endpoints of device 0 up to context 25 (those of the case enabled
       again) and OUT endpoints 1 to 8 of device 1 must all be accepted, the host sends two
       1024-byte packets to each OUT endpoint, and firmware posts two 1024-byte descriptors
       on each IN endpoint. With the OUT share full exactly 16 IN packets must be queued (the
       twelve allotments and four loans), and every packet must then reach the host or DRAM
       with its own bytes. Last, contexts 3 and 5 are disabled, leaving the IN allotment
       share 8 pages short, and with ``link_tx_ready`` at 0 the host asks for and
       acknowledges a packet of context 7, so that its release holds the lowest entry of the
       release table. Context 3 is then enabled, its packet asked for and acknowledged, and
       the endpoint disabled, twice, so two released packets of context 3 each keep an
       allotment count. Once the link opens, enable 1 for contexts 3 and 5 must both be
       accepted, which needs both counts back.

The review run fails on release 1.0. In its late-disposition case the disposition of a
600-byte packet on context 2 comes 31 core cycles after its header, the RX path's payload
FIFO refuses the eighth word, and the design's assertion stops the run at 67.2 us::

   [67245000] %Error: vhub_rx_path.sv:423: Assertion failed in vhub_tb.dut.u_rx_path: rx path: payload FIFO overflow

Run past the assertion (``+verilator+error+limit+100``) or built with ``--no-assert``, the
bench fails on the answer to that packet, then on the sequence numbers that follow it and on
packets that never reach DRAM (22 failures in all)::

   BENCH FAIL at 67529.5 ns: key 2, request 00003c1050000028: OUT packet of 600 bytes without error answered with ACK with retry, expected a plain ACK

The units document (Receive path) traces the case. Release 1.1 holds ``link_rx_ready`` at
0 instead, for 2 link cycles in this run, and all twelve runs pass on it, both with ``make
eco-rtl`` followed by ``make -C tb run`` with ``RTL=`` set to the patched copy in
``build/eco/rtl/`` and in ``signoff run signoff/vhub_eco.toml --only lock,design,bench``.
On release 1.2's RTL the case no longer fills the payload FIFO to its hold level (peak 5
words), so the bench passes there without exercising the hold (see Running).

Release 1.3 fails the review run in its last two cases. Its packet engine keeps a packet
that is freed while a data packet of it waits in a release queue of four entries, which the
fifth such packet overflows, and the design's assertion stops the run at 253.8 us::

   [253818000] %Error: vhub_packet_engine.sv:1213: Assertion failed in vhub_tb.dut.u_packet_engine: packet engine: release queue overflow

Run past the assertions, the pool allocator reports frees of pages that are already free
(``pool: free of page 111, which is free``), later IN data packets and OUT packets written
to DRAM carry other bytes, and after the ACKs only 15 IN packets are queued where the shares
hold 16 (7 failures in all)::

   BENCH FAIL at 300755.5 ns: key 21, request 000041a10a000024: data packet byte 768 is 20, expected 30
   BENCH FAIL at 338715.5 ns: five ACKs behind repeated requests: 15 IN packets queued with the OUT share full and every IN allotment and loan free, expected 16 (12 allotments and 4 loans)

With the packet engine of commit ``44985a1``, whose release table has 24 entries, the review
run passes, and so do the other eleven runs.

Power-up handshakes
-------------------

``make xcheck-powerup`` runs a four-state simulation (Icarus) of the RTL from two power-up
states that already read as a core reset 32 edges old, with ``rst_core_n``, ``rst_bus_n`` and
``rst_link_n`` low from the first core edge for 64 core cycles. From 8 core cycles after that
edge until the ports open after the context clear, ``link_rx_ready`` and ``link_tx_valid``,
the AXI ``valid`` outputs, ``axi_bready``, ``axi_rready``, ``msg_in_ready`` and
``msg_out_valid`` must be 0 (an unknown value fails), and ``link_rx_ready`` and
``msg_in_ready`` must be 1 within 270 core cycles of the release. Every register that the
table does not name starts unknown. The bus divider's step from unknown to 1 is a rising
``clk_bus`` edge in the simulator, so the state is written again 1 ps later.

.. list-table::
   :header-rows: 1

   * - state
     - registers written at power-up
   * - 1
     - both stages of the core reset synchronizer asserting, its quiesce and reset at 1, the 32
       reset samples at 1, bus divider 1, link divider 0, the link port's ready register
       (``rx_ready``) and ``out_valid`` at 1, the link synchronizer's quiesce at 0, and the bus
       synchronizer's quiesce and reset at 1, so that only the link side is open
   * - 2
     - as state 1, but with the divider hold and both hold edges at 1, the bus synchronizer's
       quiesce at 0 and the AXI manager's AW valid register at 1

The target prints a line and PASS or FAIL for each state and fails when either fails. On
release 1.2's RTL state 1 fails with ``link_rx_ready`` and ``link_tx_valid`` at 1 from core
cycle 8 until 4 core cycles after the release (60 link samples open), and state 2 with the
bus handshakes open as well (60 link and 60 bus samples).

The same simulation carries the close probe (``tb/vhub_tb_close_probe.sv``), which ``make -C
tb disposition`` also binds into every bench run. The constraints time the core's port close
to the handshake pins over 2 core cycles for the bus and 4 for the link, and the probe asserts
that no ``clk_bus`` or ``clk_link`` edge comes sooner after a change of the close that changed
a pin. It judges from 8 core cycles into the first reset, when the handshakes get their
meaning. A divided edge too soon counts as an error of the power-up check and as an assertion
failure in the bench runs. With the close made to follow the domain hold on every core edge, a
second core reset from a running state gives ``clk_link edge 3 core edges after a close that
changed a link pin``.

Engine waits at the AXI manager
-------------------------------

The AXI manager takes an engine's burst only while its queue has room. The AR side holds three
bursts (the port register and a queue of two) and the AW side five (the port register and a
queue of four), so a held address fills it quickly and the engines behind it wait. The pool
run sets up one case for every engine, every wait of 1, 2 and 3 bus cycles and both
directions, 24 in all, each with three fillers, a holder and a target transfer:

.. list-table::
   :header-rows: 1

   * - part
     - reads (AR)
     - writes (AW)
   * - fillers, on the three other engines
     - three IN transfers of 32 bytes, one AR each
     - three OUT packets of 32 bytes, two of them crossing 4 KB, so five AWs
   * - holder, on the target engine
     - an OUT packet of 16 bytes whose write response comes 200 bus cycles late
     - an IN transfer whose read data comes 200 bus cycles late
   * - target
     - IN transfer of 48 bytes from 16 bytes before a 4 KB boundary
     - OUT packet of 48 bytes to 16 bytes before a 4 KB boundary
   * - hold list
     - until opened, w, 0, 0, 0
     - until opened, w, 0, 0, 0, 0, 0
   * - held address opened
     - 19 + w bus cycles after the holder's write response
     - 19 + w bus cycles after the holder's last read beat

Grants go to the lowest idle engine, so the fillers and the holder are started one by one in
engine order, with the holder in the target engine's place. The target then finds only that
engine free when the holder ends. The first filler address is held, the other fillers fill the
queue, and the target's first burst, offered a fixed time after the holder's last response,
waits behind them. Opening the held address 19 + w cycles after that response makes the first
burst wait exactly w cycles, because the freed place goes to it. In the same cycle the next
filler address enters the port register and is held for w cycles, so the queue stays full, and
the second burst, offered in the next cycle, is taken w cycles later too. Nothing else is
waiting then: the fillers' bursts have all been taken, and every descriptor was fetched before
the case started (IN contexts halted while their descriptors were fetched, OUT contexts without
a packet until the host sends it), so the fetcher is quiet. Fillers use the SLVERR region and
the target the DECERR region, and the run fails unless the memory saw the target on its engine
and the fillers on the other three. The 24 cases add about 24 us to the pool run.

The offset of 19 cycles was measured with the probe below and is the same for every engine and
direction. The bench cannot see the engine's request, so a change to the engine, the arbiter
or the context pipeline that moves it must be followed by the probe again. A first burst that
came after the opened address moved would wait fewer cycles or none, which the histogram
shows.

The mutant of the burst length register shows why both bursts matter. Its bit 6 toggles in
every bus cycle after the engine's check, and the check is followed by one cycle of context
write set-up, the context write (an even number of cycles as built) and the wait. A first burst
is therefore wrong after a wait of 0 or 2 cycles, and a second burst, loaded when the first is
taken, after a wait of 1 or 3.

``make -C tb disposition`` binds a probe into the AXI manager that counts, for every engine,
direction and burst (first, or second at a 4 KB boundary), the bus cycles from the request
(``burst_valid`` rising, or the cycle after a taken first burst) to ``burst_ready``.

.. list-table:: Burst waits in the pool run (``make -C tb disposition OPT=-O0``, ``build/tb_probe/pool.log``)
   :header-rows: 1

   * - engine, direction
     - first bursts waiting 0, 1, 2, 3 cycles
     - second bursts waiting 0, 1, 2, 3 cycles
     - bursts waiting 4 or more
   * - 0 IN
     - 42, 1, 1, 1
     - 8, 1, 1, 1
     - 0
   * - 0 OUT
     - 39, 1, 1, 1
     - 14, 1, 1, 1
     - 0
   * - 1 IN
     - 27, 1, 1, 1
     - 2, 1, 1, 1
     - 0
   * - 1 OUT
     - 34, 1, 1, 1
     - 10, 1, 1, 1
     - 0
   * - 2 IN
     - 27, 1, 1, 1
     - 2, 1, 1, 1
     - 0
   * - 2 OUT
     - 31, 1, 1, 1
     - 10, 1, 1, 1
     - 0
   * - 3 IN
     - 16, 1, 1, 1
     - 0, 1, 1, 1
     - 0
   * - 3 OUT
     - 30, 1, 1, 1
     - 1, 1, 1, 1
     - 0

Every other run takes every burst at once, the errors run with 60% AXI ready and the arbiter
run with 80% included, because a random ready never leaves three reads or five writes
waiting, so the pool run is the only one that makes an engine wait.

Ready writes in the grant cycles
--------------------------------

Every write of a context from the context pipeline also writes its ready flag in the
arbiter, and a write that reaches the arbiter while the context is on its way through stage
one and stage two drops that grant (no busy bit, pointers unchanged). The formal proofs keep
the count of other grants through such writes and bound the time that each drop costs, and
the arbiter run holds a context that keeps receiving OUT packets to the bound ``S_W`` at the
ports.

A write that the arbiter takes in core cycle ``w`` is not yet seen by stage one in the
loads of the grant register in cycles ``w``, ``w + 1`` and ``w + 2``. The register loads
at the end of bus phase 1, so a write taken in a phase-1 cycle drops two loads and one taken
in phase 0 drops one. The packet engine writes a context from port P once for the header
of an OUT packet and once for its end of packet, and with this traffic both writes reach
the arbiter in phase 0, eight core cycles apart for a packet of 8 bytes. So each write
drops one grant, and the load two core cycles later grants the context, because its
engine is still free and the round robin still points at it. A write from a bus requester
is issued in phase 0 and reaches the arbiter in phase 1, so it can drop two loads.

The arbiter run lines the writes up from the pins. The first OUT holder's engine comes
free a fixed time after its packet, through the write response at 31 bus cycles and the
final write-back, and the watched context's second packet is sent 15 to 18 link cycles
after its first. In the rounds with a gap of 15 link cycles its end of packet, and in those
with 17 its header, is taken by the arbiter one core cycle before the load that first
finds the engine free.

The grant probe of ``make -C tb disposition`` (``tb/vhub_tb_grant_probe.sv``) watches
context 138. It counts the loads that picked it with an engine free and were dropped for a
write while it stayed eligible (judged two cycles later, when every write of the window has
reached the arbiter), the grants of other contexts between its becoming eligible and its
grant, and the longest such wait:

.. list-table::
   :header-rows: 1

   * - figure, ``+test=arbiter +seed=1``
     - released RTL, ``make -C tb disposition OPT=-O0``
   * - waits of context 138 that ended in a grant
     - 32
   * - grants dropped for a ready write while it stayed eligible
     - 24, at most 1 in one wait
   * - grants of other contexts in one wait
     - at most 0
   * - longest wait from eligible to grant
     - 74 core cycles
   * - longest time from packet and descriptor in to COMPLETION (printed by the run)
     - 249 core cycles, against a bound of 65,920 (now 88,564)
   * - grants dropped on all contexts, with the context still eligible
     - 224, 26

Eight of the 24 drops are the second packet's writes, one in each round with a gap of 15
or 17 link cycles. The other 16 come in the second wait of every round. The final
write-back of the first packet's transfer makes the context eligible again, because its
busy bit clears in the cycle that the write reaches the arbiter, and the same write then
drops the first load that picks it, which costs two core cycles. That write reaches the
arbiter in a phase-1 cycle, but the first of the two loads that it covers comes before the
busy bit has cleared. No wait lost more than one grant. Two drops in one wait would need a
bus write in a phase-1 cycle to a context that is already eligible, or two writes at most
four core cycles apart, and none came in this traffic. Most of the drops on other contexts
are of contexts whose write took their ready flag away.

The check was seen failing on a copy of the arbiter, built with ``RTL=...`` in the build
folder, in which a grant dropped for the write in the entry register holds its context out
of stage one for 2^17 core cycles. The arbiter run then fails in its first round::

   BENCH FAIL at 74771.5 ns: context 138: 2 packets not in DRAM 65920 core cycles after both were acknowledged
   BENCH FAIL at 140020.5 ns: context 138 ring index 0 completed 131267 core cycles after it could start, bound 70016
   BENCH FAIL at 140020.5 ns: context 138 ring index 0 completed 131267 core cycles after its packet and descriptor were in, bound 65920

and the grant probe reports 131,138 core cycles from eligible to grant. The group round
robin cases before it pass on that copy. That run checked the bound ``S`` of 65,408 core
cycles, the figure before the specification added the cost of dropped grants. The bound is the
constant ``ARBITER_BOUND`` of the reference model, which every check above reads, and is now
``S_W`` (88,052 core cycles).

Rules where the specification is silent
---------------------------------------

The model applies these rules, which the interface specification does not state:

* A request delivered up to 24 link cycles before a link reset may still be answered after
  it.
* The ERDYs that are sent again after a link reset are taken to be those of the last eight
  ERDYs seen before it, and those of endpoints that owed an ERDY or had a request waiting
  when it began. Any of them may arrive once more within 400 link cycles of the release.
* An OUT endpoint disabled while it owes an ERDY may still send that ERDY, also after it is
  enabled again (the design does so when the disable and the enable come together).
* A retry with ``nump = 0`` is dropped whole, so it acknowledges nothing. The runs send it
  only with ``s = S``, where the two readings agree.
* A failed OUT transfer reports the length of its packet, cut to the buffer.
* A packet of unknown type is dropped whole, whatever its length, and leaves nothing behind
  for the packets after it.
* An IN request may get NRDY only if no COMPLETION of a queued packet had been seen when
  its last word moved. An ERDY is due within 400 link cycles of the COMPLETION that
  allows it.
* The first word after a link or bus reset alone moves within 6 edges of the release.
* With every share in use all 128 pages are usable: the full-pool case queues 1024-byte
  packets in every share at once (``+last_loan_length=N`` shortens the last loan packet).
* In a group of 16 contexts that become eligible together, each is granted once before any
  is granted twice, which is what the specification's round robin gives.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured as
   * - ``FIGURE dma_beats_per_kcycle N``
     - workload
     - the lesser of the engine R beats of the IN prefetch burst and the W beats of the OUT
       drain burst, each times 1,000 over the bus cycles from its first to its last beat
   * - ``FIGURE duplex_words_per_kcycle N``
     - workload
     - the lesser of the words moved at ``link_rx`` and at ``link_tx`` in the 4,096-cycle
       window, times 1,000 / 4,096
   * - ``FIGURE response_link_cycles N``
     - latency
     - the longest latency of any response, from the edge on which the request's last word
       moved (0) to the first edge that samples the response's first word as valid

The host keeps at most six requests open (ten in the arbiter run and in the review run's PINGs),
sends OUT data only within the credits of the last ACK or ERDY (two after EP_CONFIG), and
keeps one IN request open per endpoint.

Divider phase in the netlist
----------------------------

The divided clocks are checked on the final netlist by a bench of their own
(``tests/divider``), with the ports idle and only the reset pins driven. It reads each divided
clock at its test mux, at a register of its tree and at its output pin, samples them a quarter
core cycle after every rising ``clk_core`` edge, and counts every change at the pins. Each case
starts on a rising ``clk_link`` edge and asserts its resets at the four core phases of the link
cycle, at seven offsets around a core edge (0.2 ns and 1 ps before and after it, on it, and on
and after the falling edge):

.. list-table::
   :header-rows: 1

   * - resets
     - cases
     - lengths and placement
   * - ``rst_core_n`` alone
     - 784
     - 64 to 67 core cycles, released at the seven offsets
   * - ``rst_bus_n`` alone, ``rst_link_n`` alone, both together
     - 784 each
     - 64 to 67 core cycles for the bus reset, 32 to 35 for the link reset
   * - ``rst_core_n`` with ``rst_bus_n``, with ``rst_link_n``, with both
     - 280, 336, 336
     - core reset of 64 or 67 cycles. The other reset is asserted and released with it, before
       it, around it, after it, inside it (link only) or while the clocks are stopped and
       released 120 ns after it, never below its own minimum.
   * - ``rst_core_n`` below its minimum
     - 336
     - 8 to 11 and 34 to 41 core cycles, as a stress

The check follows the divider rule of the specification. Every divided edge must come on a
rising ``clk_core`` edge with exactly one change at the pin, and the three copies of each clock
must agree. While running, ``{clk_bus, clk_link}`` steps 00, 11, 01, 10 on successive core
edges, and the bus and link resets alone must not disturb it. In a core reset at its minimum
or longer the clocks must run on until the first core edge from edge 37 on (counted from the
first edge that can sample ``rst_core_n`` low) that finds ``clk_link`` low, which must be edge
39 at the latest. From that edge both stay low, and both rise together on the fourth edge after
the first edge that can sample the release. No high phase may be cut short, so a step from 11
straight to 00 fails, and a ``clk_link`` change without a ``clk_bus`` change fails on every
edge. A core pulse below the minimum may stop both clocks low once, with the same rules.

``make -C tests/divider NETLIST=...`` prints a line per group, the clock state when the hold is
set, the edge of each clear and PASS or FAIL. ``make -C tests/divider selftest`` must see the
check fail on four broken inputs, each for its own reason:

.. list-table::
   :header-rows: 1

   * - broken input
     - expected failure
   * - netlist copy whose link divider ignores the hold
     - ``clk_link`` toggles while ``clk_bus`` is held low
   * - netlist copy whose link divider is cleared by the bus reset
     - ``rst_bus_n`` alone stops ``clk_link``
   * - netlist copy whose dividers clear on the hold alone, whatever the ``clk_link`` phase
     - a lone ``clk_link`` edge and a one-cycle ``clk_link`` high phase
   * - the bench expecting ``clk_link`` a bus cycle late
     - wrong start state

The figures below for the current dividers come from the synthesized netlist of run 10
(``build/vhub_r10/1_synth.v``), because its final netlist was not built when they were taken.
It has no clock tree and no scan cells, so the three copies of each clock are one net there.
Yosys writes it with two-space indentation, which the scan tests' clock gate model script does
not read, so it was re-indented first::

   mkdir -p build/netsim
   sed 's/^  / /' build/vhub_r10/1_synth.v > build/netsim/vhub_r10_synth.v
   make -C tests/divider NETLIST=build/netsim/vhub_r10_synth.v
   make -C tests/divider selftest NETLIST=build/netsim/vhub_r10_synth.v

.. list-table::
   :header-rows: 1

   * - netlist
     - failed cases
     - clock state when the hold is set (00, 10, 01, 11)
     - clear on edge 37, 38, 39
   * - run 10, synthesized
     - 0 of 4,424 (PASS)
     - 434 each
     - 868, 434, 434
   * - run 10, dividers clearing on the hold alone (selftest)
     - 976 of 4,424
     - 434 each, 01 and 11 all failed
     - 868, 868, 0
   * - run 07, final (``NETLIST=build/vhub_r07/final.v``)
     - 976 of 4,424
     - 434 each, 01 and 11 all failed
     - 868, 868, 0

On run 10 the 1,736 core resets at or above the minimum clear on edge 37 from 00 and 10, on
edge 38 from 01 and on edge 39 from 11, and 191 of the 336 shorter pulses stop the clocks. Run
07 predates the change to the dividers, which there clear on edge 37 whatever the phase. It
fails in 490 cases with a lone ``clk_link`` falling edge (from 01) and 486 with a one-cycle
``clk_link`` high phase (from 11), 108 of them shorter pulses. The fault that restores that
clear in the run 10 netlist fails in as many cases of each group and kind. For the two failing
rows the clear edge is where ``clk_link`` is first seen low, not an edge the dividers chose.
The selftest passed, with every broken input failing as listed.

Mutants
-------

Sign-off's mutant check on RTL commit ``7c3b4bf`` left seven survivors. Two are now caught by
the pool run, and the other five change nothing that a run can see at the pins. The divider
change of commit ``87f430d`` moved the timing of every run, and one mutant that the arbiter run
caught before survived it (last row). The pool run's engine waits now catch it on purpose. Sign-off numbers the mutants by its draw and the
numbers moved between runs, so the table names them by their place in the RTL.
The same check on release 1.1's RTL (``signoff run signoff/vhub_eco.toml --only mutants``)
left a survivor in the RX path of that release, which the link reset run now catches (first
row). On release 1.2's RTL (commit ``9643394``, ``signoff run signoff/vhub.toml --only
lock,design,bench,coverage,mutants``) every run passes, coverage is 98.53% of lines and
98.25% of branches, and the check caught 29 of 30 mutants (16 of 20 control). Its five
survivors are the rows below for the DMA engine's line 172, the context pipeline's line 658,
the hub's line 442, the message port's line 133 and the round robin's line 25.
On release 1.3's RTL (run 29's sign-off) coverage is 98.39% of lines and 98.26% of branches,
and the check caught 29 of 30 mutants (16 of 20 control). The DMA engine's line 172 is no
longer drawn. The survivors are the same four control rows (the message port's line is now
139) and the packet engine's line 1151, the mark that an endpoint disable sets on a queued
entry of the release queue, stuck at 0. The review run's case of an endpoint disabled and
enabled behind a held link fails when that mark is off for every entry (``context 3: 2 IN
packets queued since enable 1 ...``), but not with sign-off's mutant, and no test catches it
yet.

Three later survivors are in the release table. With ``release_held[16]`` stuck at 0 in
the slot that ``release_take`` picks, the 17th entry is taken out of the table but the
release carries the next entry's packet. The packet engine bench's case p18 holds port P
while 25 packets are handed over, so that 24 fill the table, and with this mutant it fails
on ``packet at page 43 freed again``. With ``release_joins[1]`` stuck at 0 as the condition
that clears the open mark, an entry in slot 1 stays open after a count joins it and takes the
count of the endpoint's next disable as well. Case p19 gives two settings of one endpoint an
open entry each, with the first in slots 0 to 8 in turn, and fails with this mutant on
``allotment count 2 returned before the pages of its packet were freed`` (a copy with bit 8
stuck fails the same way in slot 8). Slots above 8 would need more data packets queued than
the host may ask for. The review run's last case does the same at the pins, with the first
entry in slot 1, and fails on ``CONFIG_DONE 0000000003000583, expected context 5 accepted 1``.
``release_push`` stuck at 1 in the write of an entry's data is equivalent. The write then
also goes to the lowest free slot in cycles without a push, but a slot that is not held is
never read (the take, the join and the release all look at held entries only) and every push
writes it again. A copy with this mutant passes the packet engine bench, and the top-level
runs were not repeated on it.

On release 1.4's RTL (the sign-off of runs 30 and 31) coverage is 98.40% of lines and 98.27% of branches,
and the check caught 29 of 30 mutants (16 of 20 control). The packet engine's line 1151 is no
longer drawn. The survivors are ``release_held[16]`` stuck at 0 (line 1183), which no
top-level case can reach because legal input holds at most 15 entries waiting for data
packets, the equivalent ``release_push`` stuck at 1 (line 1206, control) and the control rows
of the context pipeline's line 658, the hub's line 442 and the message port's line 139. The
review run's last case catches ``release_joins[1]`` stuck at 0, a survivor of the first
sign-off run on this RTL before that case was written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - ``vhub_rx_path.sv`` line 140 of release 1.1, ``header_needs_payload`` stuck at 1 in
       ``header_needs_payload | header_excess``, so every header is taken to owe a
       disposition
     - caught by the link reset run's quiet link reset. The RX path counts the three
       transaction packets among the headers that owe a disposition, so after the reset it
       reports the next three data packets aborted, each at its disposition, and leaves
       their payload in its FIFO, which soon fills and holds the port. The first OUT packet
       gets no response (``no response within 2000 link cycles to 000000101c000068 on key
       66``), the second never leaves the host, and the drain ends with ``109 words still
       waiting at link_rx after the drain``. The mid-traffic resets did the same after the
       ACK TPs of the IN streams, but the run passed: the port stayed held until the next
       reset, and the drain did not look at words still waiting at the host. A copy in which
       only the framing decision is stuck, so that the count stays right but the words after
       any header go to the payload FIFO, fails on the packet of unknown type, whose extra
       word the next OUT packet takes as its own (``OUT packet of 16 bytes without error
       answered with ACK with retry, expected a plain ACK``)
   * - ``vhub_dma_engine.sv`` line 135, ``length > 11'd768`` stuck at 0 in engine 2, which
       frees three pages instead of four
     - caught by the pool run: a failed IN transfer of 769 to 1024 bytes on engine 2 keeps
       a page, and the fill that follows queues 13 of its 16 IN packets
   * - ``vhub_dma_engine.sv`` line 384, ``state == WRITE`` compared with ``WAIT`` in engine 2
     - caught by the pool run: engine 2 keeps its write request set after the first
       write-back of a zero-length OUT transfer, so its second context access is a write
       that gets no response, and the packet never completes beside the held engines
   * - ``vhub_dma_engine.sv`` line 172 (line 160 before the endpoint disable repair), packet
       count bit 1 stuck at 1 in the OUT check of engine 0
     - equivalent: every write that takes the last packet from an OUT context also clears
       the complete flag at its head (the engine's completion, the drain of a disable, the
       release of a slot whose packet failed), so with a count of 0 the head is never
       complete and the check is false either way
   * - ``vhub_context_pipe.sv`` line 658, ``write_free_count != 3'd0`` stuck at 1
     - equivalent: every free request carries 1 to 4 pages. The engines and the message
       port count pages from a length, and the packet engine frees only packets that took
       a page
   * - ``vhub_hub.sv`` line 442, the pop condition of the answer queue inverted
     - equivalent: the read pointer then toggles in every cycle without a pop instead of
       every cycle with one, so it differs from the true pointer exactly in the odd core
       cycles counted from the core reset. The TX path takes hub answers only at link
       phase 2, every 4 core cycles from the reset, and during a link reset it drops what
       it takes. A held ``link_tx_ready`` only moves the take to a later link cycle, still at
       phase 2. A copy of the RTL with this mutant passed all twelve runs, whose errors and
       corners runs hold ``link_tx_ready``
   * - ``vhub_axi_round_robin.sv`` line 25, the descriptor fetcher's push pointer updated in
       every cycle
     - order only: when the index queue is full, or after a cycle without requests, another
       of the doorbell and refill requests goes in first. The interface leaves the order of
       fetches between contexts free, so no run can tell the two orders apart. The module
       also picks the AXI manager's AR and AW bursts and the message port's events, so held
       AXI addresses and a held ``msg_out_ready`` change the order of bursts and events
       between engines, which the interface leaves free as well. A copy of the RTL with the
       pointer loaded in every cycle passed all twelve runs, the pool run's engine waits
       included
   * - ``vhub_msg_port.sv`` line 133, ``in_open`` reset to 1 instead of 0
     - equivalent: the flag only decides whether a bus reset cuts a message. With no word
       taken since the block reset, the FIFO is empty and the parser has gathered nothing,
       so the cut only clears a word count that is already 0, and the first word taken sets
       the flag from its ``last`` bit whatever it held
   * - ``vhub_packet_engine.sv`` line 570, ``~owed_now.eop_aborted`` stuck at 1
     - equivalent: the RX path reports a packet aborted only for a link reset, and the owed
       update of such a packet is then quiet (marked while ``link_down`` is 1, or stale when
       taken after it), and a quiet update queues no response
   * - ``vhub_dma_engine.sv`` line 358, bit 6 of the burst length register inverted on its
       hold path in engine 2
     - caught by the pool run's engine waits: bit 6 toggles in every bus cycle after the
       check, so a first burst is wrong (64 beats too many, or 0) after a wait of 0 or 2
       cycles and a second burst after a wait of 1 or 3 (Engine waits at the AXI manager).
       Since the engine's context write takes an even number of cycles, a copy of the RTL
       with this mutant fails the pool run in its first phase, on a burst taken at once
       (``AR burst of 65 beats``). A copy that inverts the bit only in the cycles in which
       engine 2 waits for the manager passed all twelve runs of the bench without the
       engine waits, and fails the pool run with them in the case of engine 2 and a read
       wait of 1: ``AR burst at 9650002ff0 of 65 beats crosses 4 KB``, then ``context 101
       index 8: 48 bytes at 9650002ff0 moved by bursts [AR ID 2 at 9650002ff0 of 65 beats,
       AR ID 2 at 9650003000 of 66 beats], expected [AR at 9650002ff0 of 1 beats, AR at
       9650003000 of 2 beats]``

The corners run failed on the frozen RTL with its case of an OUT endpoint disabled while a
zero-length packet is queued. The message port freed ``pages_for(0)``, one page, at the
packet's first page, which is page 0, so the pool asserted "free of page 0, which is free",
and a netlist run failed in the fill after it with page 0 used twice. Commit ``b7123c6``
frees no page for such a packet, and the run passes.

Sign-off's bench, coverage and mutant checks on commit ``b7123c6`` (``signoff run
signoff/vhub.toml --only lock,design,bench,mutants,coverage``): every run passes, coverage is
98.66% of lines and 98.33% of branches, and 28 of 30 mutants (16 of 20 control mutants) are
caught. The six survivors are the last six rows of the table above. On the next commit,
whose clock unit clears the dividers without reading them from the third edge of the hold,
the same check caught 29 of 30 (16 of 20 control): the engine-2 burst length mutant was caught
by the runs' new timing, not by a test written for it, so its row stays.

Running
-------

``make -C tb run`` builds into ``build/tb/`` and runs every test with ``+seed=1``, leaving
one log per run there. A manual build from the project root is::

   verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module vhub_tb \
     -Mdir build/tb/obj rtl/vhub_pkg.sv $(ls rtl/*.sv | grep -v vhub_pkg) sim/cells/*.v \
     tb/vhub_ref_pkg.sv tb/vhub_tb_link.sv tb/vhub_tb_axi_mem.sv tb/vhub_tb_mailbox.sv \
     tb/vhub_tb.sv
   build/tb/obj/Vvhub_tb +test=workload +period_ns=1

All twelve runs together take about 7 s of CPU time on the RTL. The quiet link reset at the
start of the link reset run adds about 0.6 us of simulated time. The pool run's engine waits
add about 24 us of simulated time to that run, and the review run's late-disposition case 72
us (61 to 133 us), about 0.7 s at the speed of sign-off's build (103 us/s). The second IN
request, disable and ERDY cases add about 22 us to the review run and 11 us to the link reset
run, the data packets that wait at a disable 8 us more to the review run, and the power-up
reset leaves the random-start run at about 10 us. The single bus resets of the reset_bus run
add about 73 us, most of it the 30 resets near a final write-back, the
reconfiguration cases of the corners run 17 us and the unreadable descriptors of the errors
run 1 us.
With its second part up to the allotment case the review run reaches 252 us of simulated
time on release 1.3's RTL (22 s with ``OPT=-O0``). The two cases of packets freed behind
their data packets add 90 us on the packet engine of commit ``44985a1`` (342 us, 31 s), which
leaves the run 58 us inside the bench's watchdog of 400 us. The case of two settings'
allotments adds 3 us (345 us, 32 s), 55 us inside the watchdog.

``make -C tb reset-starts SEEDS=100`` builds the bench as ``make -C tb run`` does and runs the
random-start run once per seed, printing a line for each failed seed and then ``reset
starts: 100 seeds run, N failed``. With ``OPT=-O0`` it takes about 2 minutes.

``make -C tb disposition`` builds the bench again into ``build/tb_probe/`` with probes bound
into the design and runs every run of ``make -C tb run`` with ``+seed=1``, each going on past a failed design
assertion (``+verilator+error+limit+100``) so that the probes still report. The probes print
the longest disposition latency of the packet engine (also for the headers that waited for an
update of their own context) and the number later than 29 core cycles, the peak of the RX
path's payload FIFO and the words it refused, the longest lock of each bus requester in the
context pipeline, the waits of port P reads, the pool's free pages at the end, the dropped
grants of context 138 (see Ready writes in the grant cycles; ``+grant_trace`` prints its
writes, loads and every grant), the link cycles with ``link_rx_ready`` held at 0 outside
resets (``grep "held low"``, 0 on release 1.0, in every run of release 1.1 but review, and in
every run of releases 1.2 and 1.3, the latter at commit ``57d50cd``), the close probe's count
(``grep "close probe"``, 0 pin changes and 0 divided edges too soon in every run at that
commit)
and, at the end of each log, the histogram of engine burst waits at the AXI manager (``grep "burst waits"
build/tb_probe/pool.log``). ``+hold_trace_from=N +hold_trace_to=M`` prints every context
access and packet engine step in that window of core cycles. The probes reach inside the
design, so they stay out of the sign-off bench. With ``OPT=-O0`` the build takes about two
minutes and the twelve runs 41 s; with the default ``-O2`` the build takes 15 minutes.
``BUILD=...`` and ``PROBE_BUILD=...`` move either build, for example to build a copy of the
RTL with a mutant (``RTL=...``) beside the released one.
