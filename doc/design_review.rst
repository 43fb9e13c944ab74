Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only
the requirements and the plan. Each finding below came with a failing case worked through
the plan. The table gives the fix that went into the plan and the test or run that covers
it. Rows S1 and S2 come from a second reading of the plan, row E1 from a review of release
1.1's receive hold by a reviewer who had no part in it, and rows D1 to D11 from a review of
release 1.2's repairs (the bus reset that keeps the contexts, endpoint disables against
arriving packets and running transfers, the IN ACK that waits for its data packet, and the
power-up reset), again by a reviewer who saw only the requirements and the documents. Rows
marked open are not repaired in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An OUT context is granted and its ready bit cleared. Before the engine's first
       context read, the end-of-packet write-back of the next packet sets ready again and a
       second engine takes the same context, so two packets complete out of order.
     - serious
     - Busy vector in the arbiter, set by the grant and cleared only by the engine's final
       write-back. Eligible means ready and not busy. Ready bits are levels.
     - bench run ``test=review``: back-to-back OUT packets on one endpoint with every engine
       busy, completion order and one engine per context checked; arbiter unit bench and
       formal proof
   * - R2
     - The packet engine holds a context from the header to the end of a 1024-byte payload.
       The DMA write-back for the previous packet waits behind it and the whole pipeline,
       with the fetcher and the link, stops.
     - serious
     - Write-backs have priority and never wait on the lock table. A read of a locked index
       is parked and replayed without blocking other indices. The packet engine writes back
       at the header and makes a short second update at the end of the packet.
     - bench run ``test=review`` (sustained back-to-back OUT on one endpoint while its DMA
       completes); context pipeline model
   * - R3
     - A network IN endpoint whose host interface is down fills the IN share with prefetched
       packets that are never acknowledged, so every other IN endpoint gets NRDY and engines
       parked on IN grants stop the OUT drain.
     - serious
     - Each IN endpoint has a reserved allotment of one packet and may take one loan from a
       shared region. An IN context is ready only with room for a packet.
     - bench run ``test=review``: an IN endpoint never read while another IN endpoint and an
       OUT endpoint keep moving
   * - R4
     - A DMA window opened at the first AR includes the read latency, and in steady duplex the
       DMA is a quarter busy, so the figure could never reach its limit.
     - serious
     - The figure counts R beats of an IN prefetch burst and W beats of an OUT drain burst,
       first beat to last over at least 512 beats, and takes the lesser.
     - bench run ``test=workload`` (``dma_beats_per_kcycle``)
   * - R5
     - GET_STATUS on a hub port needs a 4-byte data stage, but the hub is not a pool
       requestor and the TX path read payload only from the pool.
     - moderate
     - A second payload source in the TX path for short payloads from the hub (port status,
       the firmware-loaded hub descriptor, the status change bitmap).
     - bench runs ``test=latency`` and ``test=hub``
   * - R6
     - With the synchronizer's asynchronous assertion gating ``link_rx_ready``, a reset within
       the link cycle dropped ready after the neighbor had sampled it, so a counted word was
       lost, and the neighbor's flop could go metastable.
     - serious
     - Reset assertion and release are synchronous. Each synchronizer gives a registered
       ``quiesce`` one edge ahead of ``reset``, and only ``quiesce`` closes the handshakes.
     - bench runs ``test=reset_link``, ``test=reset_bus``, ``test=reset_core`` and
       ``test=reset_all``: each reset asserted at several core phases of a transfer, delivered
       words checked, handshakes closed while in reset
   * - R7
     - A bus reset in the middle of an AXI burst made the manager forget it while the fabric
       still owed and expected beats, so stale beats reached a new transfer.
     - serious
     - The interface reset is shared by both ends. The fabric's subordinate port and the
       mailbox are held in reset whenever the bus domain is.
     - bench run ``test=reset_bus``: the memory and mailbox models reset with the bus domain,
       and no beat crosses a reset
   * - R8
     - Yosys ties an inferred clock gate's test enable low, so in shift a register bank behind
       it holds and its chain loses bits.
     - serious
     - The scan script connects every clock gate's test enable to ``scan_en``, and the
       floorplan and scan check fails on any that is not.
     - floorplan and scan check (every clock gate's test enable on ``scan_en``, in CI); scan
       shift simulation of the final netlist through all eight chains, with registers behind
       inferred and cloned clock gates probed (``make -C tests/scan``, in ``make signoff``)
   * - R9
     - ``rst_core_n`` falling just before a core edge reached the divider inside its setup
       window, so the dividers could emit a runt edge, and a crossing flag sampled an
       unsynchronized edge.
     - moderate
     - All reset assertion is synchronous. The core's synchronized reset drives the bus and
       link synchronizers as a timed path, and the dividers are cleared only after the divided
       domains have seen their reset.
     - bench runs ``test=reset_core`` and ``test=reset_all`` (clocks stop low and restart in
       phase, on the RTL); netlist simulation of the divider phase with ``rst_core_n``,
       ``rst_bus_n`` and ``rst_link_n`` alone and together at seven offsets in each core
       cycle of a link period, which fails on a ``clk_link`` edge without a ``clk_bus`` edge
       or a shortened phase (``make -C tests/divider``, in ``make signoff``). It failed 490 of
       4,424 cases on run 07's netlist (a clear from ``clk_link`` high), the dividers now
       clear only while ``clk_link`` is low, and run 12 passes all 4,424
   * - R10
     - In shift the bus and link muxes took ``scan_clk`` straight into their trees, skipping
       the root mux and the divider, so crossing pairs saw about 100 ps of skew.
     - serious
     - The bus and link test inputs come from the core root through a delay cell matched to
       the divider. The divided insertion is planned at 380 to 410 ps and the core at 330 to
       350 ps.
     - clock script ``make check-clocks``: insertion and skew per domain and on every
       crossing, clock-gate enables included, both modes, both corners, on the routed layout
       (in ``make signoff``). Run 29, release 1.3's layout, passes all 78 items: shift
       insertion 341.9 / 391.4 / 300.5 ps and shift crossings 67.9 / 67.1 ps (bus to core,
       core to bus) at SS
   * - R11
     - Arbiter stage two at 800 ps plus clearing the granted bit in the same cycle needs about
       1,023 ps at the slow corner, before skew.
     - serious
     - 650 ps of logic per stage. The grant is registered and the busy bit is set from it in
       the next cycle, when stage two skips the granted group.
     - named-path report at placement (run 03: stage one +101.0 ps, stage two +149.1 ps);
       arbiter standalone timing
   * - R12
     - The link port budget left out the setup uncertainty: 4.0 - 2.6 - 0.12 is 1.28 ns.
     - moderate
     - The plan states 1.28 ns.
     - port budgets in the SDC, checked by sign-off's sdc check; port timing on the routed
       layout in sign-off's slack check. Run 21 passes both: output setup +388.5 ps and output
       hold +23.9 ps (``axi_wdata[117]``) at the worst corners in func
   * - R13
     - The unit table adds up to 51,800 cells at eight engines, so seven would come nearer
       50,000.
     - moderate
     - 32,600 plus 2,400 per engine, and the first synthesis's count picks the engine count.
     - first synthesis (runs table)
   * - R14
     - With one feed point per pad every 50 um, the pool region reads 3.3 to 3.5% of IR drop.
     - moderate
     - Each 16 um pad feeds along the strap under it, and the pool region is checked first,
       with the pad pitch halved over the macros if it reads over 2.5%.
     - sign-off's IR check fed at the pads' points (``make pad-sources``). The plain pattern
       read 4.8% on VDD and 3.0% on VSS (run 06), so the pitch is halved over the SRAM block.
       The rows beside the SRAMs then still lacked rail vias (the grid's macro halo was wider
       than the keep-out; 4.9% in run 10); with the halo equal to the keep-out and M8 straps
       at 12.5 um, run 12 reads 1.15% on VDD and 1.28% on VSS
   * - S1
     - Eight IN endpoints each hold an unread packet filling their allotment. The shared
       region has room for one packet, so all eight are ready, and with nothing debited at the
       grant all eight are granted. Seven engines then wait for pages that only a host ACK can
       free.
     - serious
     - A grant that needs a loan takes it in the grant cycle, or is dropped without setting
       busy. The context stays ready and is granted when a loan comes back.
     - arbiter unit bench and formal proof; bench run ``test=review`` (eight unread IN
       endpoints)
   * - S2
     - Only context 5 is ready and two engines are free. Stage one selects 5 again in the cycle
       when the grant register holds it and busy is not yet set, and stage two grants the stale
       selection a cycle later, so two engines work on one context.
     - serious
     - While the grant register is valid, its one-hot bit is masked out of stage one's
       eligible vector, and stage two still skips the granted group.
     - arbiter unit bench (directed case) and formal proof (no grant while busy or in flight)
   * - E1
     - The link port's comment on the receive hold says that the RX path's thresholds allow
       for a hold seen a link cycle late. That holds for a fall only: a rise seen late would
       let three words follow a payload count of 5, and an eighth word that is not the
       packet's last would be refused. Rises come only from pushes at the end of link phase 0
       or 1, so none is late, and no failing case exists in the design.
     - minor (comment)
     - The comment in ``eco/rx_hold.patch`` states the rise and fall timing. The review's
       cycle-by-cycle checks of both FIFOs, of deadlock, of the resets, of the crossing and of
       the database logic against the patched RTL found no fault.
     - review run and reset runs of the bench on release 1.1; sign-off's rtl and equiv checks of
       the ECO's netlist
   * - D1
     - Every share is in use and the pool has no free page. EP_CONFIG with enable 0 arrives
       while an IN transfer of that endpoint runs on 4 pages; the allotment count is returned
       at once, an enable 1 on another IN endpoint is accepted on it, and that endpoint's
       transfer waits for pages at its start read. The dropped transfer's end needs a
       context read, which the waiting allocation blocks, so the bus side stops.
     - serious
     - The message port keeps one bit per engine, set with ``transfer_dropped`` and cleared
       when that engine's ``transfer_running`` is 0, and holds the CONFIG_DONE of the enable
       0, and with it every later message, while any bit is set. A bus reset ends the
       transfers and so the wait, and the CONFIG_DONE is then sent once after it.
     - bench run ``test=corners`` holds the CONFIG_DONE to the end of an OUT and an IN
       transfer; the full pool of the failing case itself has no bench case
   * - D2
     - An OUT transfer runs, enable 0 leaves its packet to it and returns the count, and
       ``rst_bus_n`` falls before the transfer's final write. The clean-up frees only IN
       allocations, the context no longer lists the packet, and its pages are lost until a
       core reset.
     - serious
     - The per-engine record also holds the OUT chain that a transfer's start walk finds at
       the head of its queue. A context write that no longer lists that packet marks the
       record, and ``bus_down`` frees a marked chain, while an unmarked one is left to the
       transfer that runs again.
     - context pipeline unit bench (disable before, on and after the ``bus_down`` edge,
       packet still queued, final write on the edge); bench run ``test=review``, second part
       (pages after a disable and a bus reset, every share in use)
   * - D3
     - An IN data packet waits behind ``link_tx_ready`` or is being sent when EP_CONFIG with
       enable 0 frees its packet. The pages go to a new IN transfer, which writes them while
       the TX path still reads them, and the host takes mixed bytes with a good CRC.
     - serious
     - Enable 0 and the IN ACK take effect when they arrive. A packet that they free while a
       data packet of it is queued or being sent goes to a release table in the packet
       engine, which gives its pages and its loan back once that data packet has been sent.
       The table holds the most entries that legal input can give (units document, Release
       of dropped packets).
     - bench run ``test=review``, data packet held behind ``link_tx_ready`` at an endpoint
       disable, and its second part (ACK behind a repeated request, enable 0 and DOORBELLs
       behind a held link, six disables behind a held link, five ACKs behind repeated
       requests); packet engine and bus unit benches
   * - D4
     - A dropped OUT transfer keeps writing DRAM after the CONFIG_DONE of its enable 0, and
       no event tells firmware when the old buffer is free again.
     - serious
     - As D1: the CONFIG_DONE of the enable 0 waits until every transfer that it dropped has
       made its final write, which comes after its last AXI write response.
     - bench run ``test=corners``, endpoint disables during delayed write responses and read
       beats
   * - D5
     - A power-up state with the core synchronizer, ``core_reset`` and all 32 reset samples
       at 1 sets the hold on edge 0, so no divided edge comes during the reset and the bus
       and link handshakes keep their power-up values up to the first divided edge after
       the release.
     - moderate
     - The clock unit's close registers force the bus and link handshake outputs to 0 from
       every core edge that clears the dividers until the domain's own quiesce holds them.
     - ``make xcheck-powerup``, four-state from this state and from one that opens the bus
       side, with the close probe; bench run ``test=reset_all`` and ``make -C tb
       reset-starts`` for random states
   * - D6
     - A grant issued before an enable 0 whose start read is served after the following
       enable 1 reads the fresh context. ``transfer_dropped`` is pulsed only for transfers
       past their start write, so nothing marks this one.
     - moderate (open)
     - Mark the grant from the grant edge, or carry a configuration generation in the
       context.
     - none yet
   * - D7
     - A DOORBELL queued in the fetcher behind other entries is reached after an enable 0.
       The fetch of the old ring's index 0 is issued after the disable, so it is not marked
       stale, and after an enable 1 it passes the position check of the fresh ring.
     - moderate (open)
     - Let the fetcher skip a context that is not configured, or mark every fetch of the
       context in flight at an enable 1 stale.
     - none yet
   * - D8
     - The documents do not say whether an enable 1 keeps an ERDY that the endpoint owed, so
       a host waiting for it after an NRDY may wait for ever.
     - moderate (open)
     - State the rule and keep the owed ERDY through a disable and enable.
     - none yet
   * - D9
     - A data packet refused at its header (no slot, ``s != S``, above the maximum) whose
       endpoint is disabled and enabled again before its end is answered as decided at its
       header, where the Protocol rules' sentence reads as STALL.
     - minor
     - The interface specification (Protocol rules) says that a packet refused at its header
       keeps that answer, which is what the design does.
     - no bench case
   * - D10
     - A HUB_DESCRIPTOR cut by a bus reset is dropped without an event, and the recovery's
       DOORBELLs do not send it again. A message taken whole before the reset may be applied
       long after it, and firmware cannot tell it from a cut one.
     - moderate (open)
     - Answer a cut message with an ERROR event, and mark the end of the messages taken
       before the reset with an event.
     - none yet
   * - D11
     - The documents do not give the outcome of EP_CONFIG with enable 0 on a context that is
       not configured, nor say that the returned count is taken from the context.
     - minor (open)
     - State that the count comes from the context and that such a message changes nothing.
     - none yet
