Integration notes
=================

These notes are for the chip team that places ``vhub`` beside the link layer, the fabric and
the management CPU's mailbox. The ports and their behaviour are in the interface
specification.

Clocks
------

``clk_core`` comes from the SoC PLL at 1.0 GHz. ``vhub`` divides it by 2 and by 4 and sends
the results out on ``clk_bus_out`` (to the fabric's AXI4 subordinate port and the mailbox)
and ``clk_link_out`` (to the link layer's port registers). Every port of the bus side is timed
against ``clk_bus_out`` and every port of the link side against ``clk_link_out`` at the pin,
with the budgets below. The neighbors clock their port registers from these pins and nowhere
else.

.. list-table::
   :header-rows: 1

   * - interface
     - clock pin
     - outside delay, input and output
   * - ``link_rx_*``, ``link_tx_*``
     - ``clk_link_out``
     - 2.6 ns of 4.0 ns
   * - ``axi_*``
     - ``clk_bus_out``
     - 0.9 ns of 2.0 ns
   * - ``msg_*``
     - ``clk_bus_out``
     - 0.8 ns of 2.0 ns
   * - ``scan_*``, ``test_mode``
     - ``scan_clk`` in shift
     - 4.0 ns of 10 ns

The arrival of each clock output pin is measured on the routed layout by the clock check.
In run 07 at the slow corner it is 516.6 ps after ``clk_core`` at ``clk_bus_out`` and 351.1
ps at ``clk_link_out``, with 13.7 and 14.9 ps of slew. The trees do not meet their limits yet,
so these figures will move.

Resets
------

The three reset pins are asynchronous and active low. The fabric's AXI4 subordinate port and
the mailbox must be held in reset whenever the bus domain of ``vhub`` is, that is whenever
``rst_bus_n`` or ``rst_core_n`` is low, because AXI resets both ends of an interface together
and ``vhub`` forgets every transfer in flight. The minimum low times are 64 ``clk_core``
cycles for ``rst_core_n``, 32 ``clk_bus`` cycles for ``rst_bus_n`` and 8 ``clk_link`` cycles for
``rst_link_n``. After ``rst_core_n`` the ports open at most 270 core cycles later, and the
neighbors wait for ``ready``.

AXI4 constants
--------------

``vhub`` drives these AXI4 signals as constants, so they are not ports. The fabric ties them.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``AxSIZE``
     - 4 (16 bytes)
   * - ``AxBURST``
     - INCR
   * - ``AxCACHE``
     - 0011
   * - ``AxPROT``
     - 000
   * - ``AxLOCK``, ``AxQOS``
     - 0

IDs 0 to 3 are the four DMA engines and ID 15 the descriptor fetcher. A burst never crosses a
4 KB boundary and has at most 64 beats.

Link layer
----------

The link layer must keep at most 10 requests open that wait for a response, counting those to
the hub. ``link_rx_ready`` is 1 whenever the link domain is out of reset: the block never
stalls receive for lack of buffer space.

Power
-----

The grid has M8 and M9 straps at 25 um pitch, with the block's supply pins on M9 (VDD
straps centered at x = 9.36 um plus multiples of 25 um, VSS at x = 6.16 um plus multiples of
25 um). The chip's upper grid must land a 16 um pad on these straps in the following
pattern, which is the one that sign-off's IR check is fed at (``signoff/vhub_power.toml``,
written by ``make pad-sources``):

* on every other strap of each rail (the first, third and so on from the west edge), one pad
  every 50 um along the strap, centered at y = 25 um plus multiples of 50 um for VDD and at
  y = 50 um plus multiples of 50 um for VSS;
* over the SRAM block (x from 14.7 to 196.2 um, y from 15.3 to 208.7 um) also on the
  remaining straps, and one more pad halfway between each pair along every strap.

That is 64 VDD and 57 VSS pads. With it the static drop reads 3.19% on VDD, over the 3% limit
in the pool's read channel, and under 3% on VSS (run 06 database, 114 mW).
