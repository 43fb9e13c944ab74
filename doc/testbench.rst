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
them. A bus reset sets both counts to zero, and an endpoint that was configured before it no
longer holds share, so disabling it afterwards returns nothing. EP_CONFIG on an enabled
endpoint, or with a maximum packet of 0 or above 1024, is predicted refused, and a HALT on an
unconfigured context is refused and changes nothing.

IN payloads are taken from DRAM when the descriptor is posted. OUT payloads are compared
with DRAM at the COMPLETION, together with the bytes after the packet up to one beat past
its end (``wstrb``), and a buffer word written more than once fails the run.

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
       on a context. It can log the context of every engine write burst in AW order, and
       add latency to the read data (``extra_latency``) or to the write responses
       (``write_extra_latency``) of the bursts accepted while it is set.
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
design's own assertions are switched off until then as well.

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
  periods are 2 and 4 core periods, and both clocks are low from 40 core cycles into a
  core reset.
* Every request that needs a response gets it within 2,000 link cycles, an owed ERDY comes
  within 400 link cycles of the event that allows it, and CONFIG_DONE within 400 bus
  cycles of its message.
* Every descriptor completes within the arbiter bound ``S`` (65,408 core cycles) plus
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
       EP_CONFIG refused when a share is full and accepted after a release. AXI ready,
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
       again on context 130, each followed by 1,000 link cycles of 64-byte packets, and six
       OUT transfers on context 210 (device 6) come before the loan case, which must still
       find its loans.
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
   * - ``+test=arbiter``
     - first, round robin in one group of 16, for the groups of contexts 112 to 127 and 240
       to 255 in turn: seven OUT endpoints of the group (members 0 to 12) each hold two
       packets of 64 bytes, and their descriptors are fetched while every engine waits 600
       bus cycles for a write response, so all seven are eligible together. The first seven
       write bursts must go to seven different contexts. Then 24 IN endpoints of 256 bytes and 8 OUT endpoints of 512 bytes on 8 devices, random
       lengths, 80% AXI ready, 5,000 link cycles with every completion held to the bound,
       then the host stops reading and every IN context must still get its allotted packet
       within the bound.
   * - ``+test=pool``
     - 8 devices. Eight IN completions and a CONFIG_DONE held together at ``msg_out`` for
       600 bus cycles, then all must arrive. SETUP and data packets queued on endpoint 0
       of every device before their descriptors, in both orders, with write responses
       200 bus cycles late so that every engine is used; each completion must carry its
       own setup bit. Zero-length OUT packets on eight endpoints. Then the pool is filled
       whole, twice: two OUT packets of 1024 bytes on each of eight endpoints (64 pages),
       an IN packet of 1024 bytes on each of twelve endpoints and four more on loans, and
       exactly 16 IN packets must be queued. The first OUT endpoint is drained, every IN
       packet is read while eight more IN descriptors take the freed pages, and the other
       OUT packets are drained (through every engine) and compared last.
   * - ``+test=reset_link``
     - ``rst_link_n`` alone for 8 link cycles in mid-traffic (two OUT and two IN
       endpoints), four times, asserted a quarter core cycle after each of the four core
       edges of a link cycle. A PING waits at the port through the reset and must move
       within 6 link edges of release. Delivered requests must have taken effect: the next
       sequence numbers, the DRAM contents and the IN data order show it.
   * - ``+test=reset_bus``
     - ``rst_bus_n`` alone for 32 bus cycles, at the same four phases, each asserted while
       an engine read and an engine write are under way. Doorbells are sent
       again in the first bus cycle after release and must move within 6 bus edges.
       Interrupted transfers run again: every accepted OUT packet reaches DRAM once in
       order, and the IN data keeps its order with no packet lost. Then every share of the
       pool is filled as in the pool run, on eight OUT and twelve IN endpoints configured
       after the resets, so a page that a reset lost shows as an IN packet that never
       completes.
   * - ``+test=reset_core``
     - ``rst_core_n`` alone for 64 core cycles, at the same four phases. The divided clocks
       stop low and restart in phase. A hub request waiting at the link port through the
       reset, and a PORT_CONNECT sent in the first bus cycle after release, must each move
       on the first edge on which its port is open, and the hub request is answered. The
       block is then configured again from scratch.
   * - ``+test=reset_all +verilator+rand+reset+2 +verilator+seed+7``
     - starts from a random state with the reset pins high and the inputs idle, then the
       three resets together at the core's minimum length, four times at the four phases,
       with the checks of the core reset run.
   * - ``+test=corners``
     - received lengths that differ from the header's (a header with length and no payload,
       words beyond the length, a last word too long, a payload word after a header of length
       0), each answered with ACK with retry; zero-length SETUP and OUT packets; the hub's
       status-change bitmap asked again; HALT and DOORBELL on unconfigured contexts, EP_CONFIG
       on an enabled endpoint or with a maximum of 0 or 1025, an unknown message; events held
       at ``msg_out``; endpoints disabled with two packets queued; 16 ERDYs held back by
       ``link_tx_ready``; HALT 16 to 63 bus cycles after a DOORBELL; a bus reset, after which
       the shares and the pool are filled exactly, so that a lost page or loan shows.

Rules where the specification is silent
---------------------------------------

The model applies these rules, which the interface specification does not state:

* A request delivered up to 24 link cycles before a link reset may still be answered after
  it.
* The ERDYs that are sent again after a link reset are taken to be those of the last eight
  ERDYs seen before it, and those of endpoints that owed an ERDY or had a request waiting
  when it began. Any of them may arrive once more within 400 link cycles of the release.
* A retry with ``nump = 0`` is dropped whole, so it acknowledges nothing. The runs send it
  only with ``s = S``, where the two readings agree.
* A failed OUT transfer reports the length of its packet, cut to the buffer.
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

The host keeps at most six requests open (ten in the arbiter run),
sends OUT data only within the credits of the last ACK or ERDY (two after EP_CONFIG), and
keeps one IN request open per endpoint.

Running
-------

``make -C tb run`` builds into ``build/tb/`` and runs every test with ``+seed=1``, leaving
one log per run there. A manual build from the project root is::

   verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module vhub_tb \
     -Mdir build/tb/obj rtl/vhub_pkg.sv $(ls rtl/*.sv | grep -v vhub_pkg) sim/cells/*.v \
     tb/vhub_ref_pkg.sv tb/vhub_tb_link.sv tb/vhub_tb_axi_mem.sv tb/vhub_tb_mailbox.sv \
     tb/vhub_tb.sv
   build/tb/obj/Vvhub_tb +test=workload +period_ns=1

All twelve runs together take about 5 s of CPU time on the RTL.
