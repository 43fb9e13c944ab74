Run 16: placement estimate for the ECO's unrouted nets
======================================================

Run 15's routed database (``5_route.odb`` and everything before it, copied with their stamps)
went through the ECO stages of commit ``d349ae3``: the stages after the first read the nets
that earlier stages left without wires with the placement estimate under the extraction,
``repair_design`` runs only in the first stage, and each stage reports its slack right after
the repairs. The aim was run 15's setup miss, a path whose driver's net had grown six hold
buffers that the last SS stage read as having no wire.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before
     - after the repairs
     - cells added
   * - SS func
     - setup -11.1 ps
     - setup +11.4 ps
     - 14
   * - FF func
     - hold -27.3 ps
     - hold +5.0 ps
     - 841 (run 15: 917)
   * - FF shift
     - hold -51.8 ps
     - hold +5.0 ps
     - 810 (run 15: 1,260)
   * - SS shift
     - hold -52.2 ps
     - hold +7.8 ps
     - 13
   * - SS func, then the detailed route
     - setup +18.8 ps, hold -20.6 ps
     - hold +5.0 ps
     - 0

The last stage saw no setup miss, and its hold repair moved the worst hold slack from
-20.6 to +5.0 ps without adding or resizing a cell, which says that the resizer's view of the
parasitics changed under it; this was not looked into further. The detailed route ended with
0 violations, and the stage read -19.8 ps of setup and +23.7 ps of hold at SS on the routed
extraction.

Sign-off of slack, electrical and clocks only (``signoff run signoff/vhub.toml --only
slack,electrical,clocks``): setup -19.8 ps at one endpoint (``bus_resp_context[5]`` to
``u_context_pipe.u_pages.state[2]``), every hold item in func and shift at SS, TT and FF
passes, electrical passes, and the clocks check passes (16 of 16 items). The whole sign-off, the own checks and the hand-off views were not
run on this layout, so run 15 stays the recorded run; the flow keeps this ECO, which left the
same endpoint 7.9 ps closer.
