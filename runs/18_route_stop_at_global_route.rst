Run 18: the global-route stop of run 09, and the route stage without it
=======================================================================

Run 09 stopped in setup repair at global route with an edge usage that no design produces:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (179, 72) usage=65535 limit=3300

We routed run 09's tree-stage database (``4_cts.odb``) globally again, with the settings of
its route stage (commit ``c848fb9``). The grid has 392 by 392 gcells of 0.57 um, so gcell
(179, 72) lies at x 102.0 to 102.6 um and y 41.0 to 41.6 um, in the 16 um channel between
pool banks 0 low and 0 high, 4.3 um west of the second one. Nothing stands out there. No
macro pin, blockage or strap crosses the edge, the 108 cells around it fill 68% of their
rows with a share of hold buffers (21%) close to the design's (18%), and the global route
had no overflow anywhere. Exactly three nets crossed that edge (``_040811_`` and ``net5535``
on M4, ``_056247_`` on M2).

The router keeps edge usage in a 16-bit count, so 65535 is 0 minus 1: the edge lost one more
wire than it had. The route stage opened incremental global routing ahead of
``repair_design`` and ``repair_timing``, and the resizer reroutes the nets that it changes
by itself when it works on global-route parasitics, so two incremental routings ran nested.
The stop repeated on the same database with 4 threads, at the same point of the setup
repair. With incremental mode opened only around the ``detailed_placement`` after the
repair, the same script repaired setup and hold and closed the incremental route without a
stop. The closest public report is OpenROAD pull request 10876, where the same message
comes from an underflow in the rip-up of nets with non-default rules; ``vhub`` has no such
rule, so that fix does not cover this case, and the underflow itself was not traced in the
router's source.

The route stage now opens incremental mode only around the legalization after the repair
(commit ``66fdbbd``). Run 18 ran it from run 17's tree-stage database: its ``5_route.odb``
is byte for byte run 17's, and so were the four ECO stages' databases that followed, so
the change moves nothing on this design. The run was stopped in the ECO's last stage, since
it could only repeat run 17.
