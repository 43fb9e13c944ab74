Run 23: release 1.1 from a clean checkout
=========================================

Run 22 put the ECO on run 21's build. Run 23 builds release 1.1 the way a user of the
repository would: a clean checkout of commit ``83b40f0`` into an empty build folder, and

.. code-block:: sh

   make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record

The commit has the ECO's patch, stage, make rules and sign-off configuration as release 1.1
has them. Its bench lacks the reset_link run's quiet link reset, and the ECO's patch has the
older comment in the link port, neither of which changes a database.

The run shared the machine with the recorded and the release sign-off of run 22 and with
``make ci``, so its stage times are long (placement 795 s, routing 2,673 s, the last ECO stage
3,159 s). Every database from placement through 1.0's swap stage is byte for byte run 21's:
``3_place``, the tree and hold stages, ``5_route``, the five ECO stages and
``5_5_eco_swap``.

The ECO stage then ran as in run 22: three cells, 21 nets routed again, the same stop of the
first detailed route on ``pool_rd_data[5]``'s scan enable pin (DRT-1231) and 0 violations
after the second (1,557 s). Its routed database (``build/eco/5_5_eco_swap.odb``) and, after
1.0's finish stage, ``build/eco/final.odb``, ``6_final.odb`` and ``final.v`` are byte for byte
run 22's, which run 22's recorded and release sign-off runs passed.

The run was stopped in the ECO's GDS step, so its own sign-off run and own checks did not run:
the session's time for landing had come. Its results stand on run 22's sign-off through the
equal databases, and the GDS and SPEF, which were not compared, are the only views of release
1.1 that this run did not rebuild and check itself. A full ``make signoff-eco`` from a clean
checkout to its sign-off verdict remains to be run.
