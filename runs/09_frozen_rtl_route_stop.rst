Run 09: the frozen RTL, stopped in setup repair at global route
===============================================================

The frozen RTL (commit ``7c3b4bf``) was taken from run 08's placement through the tree stages
with one tie cell for each constant load (37 TIELO and 3 TIEHI cells added) and otherwise the
flow of run 07. After the tree, at SS with placement parasitics: core mean 354.8 ps, maximum
405.9, spread 83.4; bus 407.1, 436.5, 57.5; link 409.6, 423.1, 31.5; setup +23.7 ps. Hold
repair inserted 15,771 buffers at FF and stopped with -193.7 ps left on core (RSZ-0064, TNS
-2.97 ns), then 856 at TT and none at SS, where hold is clean.

Global route had no overflow, but read -575.5 ps of setup on core and -194.9 ps on bus before
repair (TNS -41 ns; run 07 read -292.9 and +187.6). In the first pass of setup repair at global
route the router stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (179, 72) usage=65535 limit=3300

So this run has no routed database. The global-route estimate of the trees is again far
slower than the placement estimate, which points the same way as run 07: the clock wires'
estimate, not the builder's settings, has to be made realistic first.
