Run 24: a new layout of release 1.1's RTL
==========================================

Release 1.2 is laid out from its RTL, not as an ECO, so the receive hold of release 1.1
went into ``rtl/`` (commit ``dfb425d``). Before the repairs of release 1.2 were ready, that RTL
was laid out from an empty build folder with the flow as release 1.0 left it, to see how the
flow takes a new synthesis:

.. code-block:: sh

   make signoff THREADS=8

It shared the machine with the benches of the repairs, so its stage times are long
(placement 715 s, routing 1,792 s, the ECO's detailed route 3,142 s).

The swap stage crashed
----------------------

The Vt swap stage stopped with a segmentation fault after its hold views:

.. code-block:: text

   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
    3# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

It found 10 failing endpoints (setup -8.0 ps at SS after the ECO's route). The stage kept the path ends that it had found
before its swaps and read them after a swap, when the timer had freed them. It now keeps the
endpoint pins and finds each path again (commit ``94c257c``). With the corrected stage copied
in, the same ``make signoff`` went on from that stage: 10 cells swapped in one pass, setup
-8.0 to +12.6 ps.

Results
-------

Sign-off failed on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _112660__clone18/SE 0.3204 ns (at most 0.32), _112672__clone18/SE 0.3204 ns (at most 0.32)
   SIGNOFF FAIL vhub (not signed off): 28 passed; failed: electrical

Both pins hang on one branch of the ``scan_en`` fanout tree, a BUFx6f with 63 loads after the
tree stage cloned the clock gates behind it. The first ECO stage is the only one that repairs
slew, with 10 ps to spare, and the FF stages' hold buffers and the ECO's route came after it.
The margin is now 20 ps (commit ``b42b7cc``).

``make check-clocks`` failed 2 of its 66 items: ``clk_core`` insertion at SS, 352.0 ps in func
and 350.5 ps in shift, against 350 (latest sink ``u_pool.staged_data[58]``). At the tree
stage a descriptor RAM's clock pin had been the latest sink at 352.1 ps. The tree stage padded
the core trunk by a fixed estimate of 12 ps per buffer, where each buffer cost 13.6 to 18.6 ps,
and the three SRAMs that the bus tree writes hung on a BUFx8 that takes 35 ps into their
clock pins, where their neighbors' leaf buffers take 21 to 23 ps. The tree stage now times
the trunk after each pad buffer and takes the last back when the latest sink passes its 335
ps cap, and gives those SRAMs a BUFx12f in the balance passes (commit ``d700d4c``). On run 24's
placement the tree stage's latest ``clk_core`` sink went from 352.1 to 334.0 ps at SS (func),
with the core ahead of the bus tree by 37 ps instead of 24.

The other own checks passed: scan shift through all eight chains, the divider check (0 of
4,424 cases) and ``make check-cells`` (SLVT 9.65%).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run 24)
     - value
   * - setup slack, func, SS / TT / FF
     - +12.6 / +277.4 / +320.5 ps
   * - hold slack, func / shift, SS / TT / FF
     - +29.6 / +14.0 / +5.0 ps; +29.6 / +14.6 / +3.6 ps
   * - crossing skew (own check, func, SS)
     - bus to core 42.6, core to bus 40.1, core to link 43.7 ps
   * - static IR drop
     - 1.19%
   * - power at TT, workload
     - 118.2 mW
   * - cells: synthesis / placed
     - 65,643 / 77,153; utilization 56.16%
   * - router violations
     - 0

Not run on this layout: the crossing check's hold on clock-gate enables (the check of
``dfb425d`` lists them only), and the hand-off views. The figures are of release 1.1's RTL
and are not release 1.2's.
