Run 14: scan ports against their chain's clock, and the first working ECO
==========================================================================

The RTL of commit ``16af825`` laid out from synthesis with the flow of commit ``54c3d11``: the
SDC times each scan chain's ``scan_in`` and ``scan_out`` against the clock of its tree (run
13 lost the core-to-bus skew in hold on ``scan_in[6]``, -13.6 ps at FF). Synthesis to route
took 57 minutes on 8 threads, with 2,755 hold buffers at FF in func and 1,895 in shift in the
tree stages, no overflow at global route, and 0 violations after detailed routing.

The routed database then went through the first ECO stages that work (flow commit
``18001c4``): SS func (slew, setup, hold), FF func (hold) and FF shift (hold), the last one
routing all their nets in one detailed route. Developed on run 13's database, the ECO had
stopped twice before that. Extraction in the ECO's own session drops the router's patches,
and the detailed router then read 1.07 million violations at 30% of its first pass, also on
a plain ``extract_parasitics`` and ``detailed_route`` with no edit. With the extraction in a
session of its own, run 13's database at SS took 14 slew buffers and 17 Vt swaps, setup went
from -11.7 to +2.1 ps, the router ended with 0 violations, and 75,520 of 75,574 routed nets
kept their wires (54 rerouted, 14 new). On run 14 the router stopped once on a pin without an
access point (``DRT-1231`` on ``bus_resp_context[54]/SE``, a net that the ECO had not
touched), so it now runs in a session of its own and takes such a net out and runs again.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before
     - cells added
     - nets routed again
   * - SS func
     - setup -25.7 ps, 245 endpoints
     - 4 (26 resized)
     - 164
   * - FF func
     - hold -35.3 ps, 593 endpoints
     - 394
     - 1,598
   * - FF shift, then the detailed route
     - hold -14.6 ps
     - 141
     - 495; 0 violations after the route, hold +5.1 ps on the ECO's extraction

Whole sign-off (``signoff run signoff/vhub.toml --record``): SIGNOFF FAIL, 25 checks pass.
Electrical fails only on its pending row, which nothing fails under any more.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 13
     - run 14
   * - setup, func, SS
     - -11.7 ps, 2 endpoints
     - -11.1 ps, 30 endpoints
   * - hold, func, SS / TT / FF
     - -4.7 / -8.7 / -13.6 ps
     - +21.5 / +9.5 / -7.5 ps (2 endpoints)
   * - hold, shift, SS / TT / FF
     - -4.8 / -3.0 / -7.5 ps
     - -31.2 / -13.2 / -19.0 ps (3 / 5 / 452 endpoints)
   * - slew over the limit, SS
     - 5 pins
     - none
   * - register next states unproved (rtl)
     - 3,473
     - 2,926
   * - IR drop, VDD / VSS
     - 1.15% / 1.28%
     - 1.15% / 1.21%
   * - power (TT, workload)
     - 119.4 mW
     - 117.9 mW

Three causes came out of the sign-off. The SS setup repair read the nets that it changed with
no wire at all, and the 535 hold buffers placed at FF afterwards were never timed at SS, so
setup ended at -11.1 ps. The kit's clock gates pass no edge in OpenSTA when SE is held at 1,
so in the flow's shift sessions the registers behind them were untimed, while sign-off times
them: that is the 452 misses at FF in shift (worst ``bus_resp_context[122]`` to
``bus_req_context[506]``, a core-to-bus path into a gated register). And no stage repairs
shift at SS, where ``scan_in[6]`` into the clk_bus chain misses by 31.2 ps, because the port
delay counts from the mean arrival and the bus tree is later. The ECO now has five stages
(SS and FF in func, FF and SS in shift, SS in func again, then the route), reads the clock
gates without that condition, and keeps a 10 ps setup margin (flow commit ``3048c85``).

Routed clock arrivals at SS (stage report of the first ECO stage): clk_core 308.0 to 355.3
ps, clk_bus 374.9 to 410.9, clk_link 332.5 to 346.8; sign-off's clocks check passes
(clock-pin slew 28.7 ps at TT).
