28: the top with the trials merged, on run 24's partition
========================================================

Run 28 builds the main line's flow at ``6b9d477`` to the top's final database. It takes the three
trials at once: partition views with an 80 ps input edge and the ECO's slew guard (run 23), cloned
clock gates with the balancing pads legalised before each round (run 27), and the merge's entry
error flags on the core reset. It also adds a slew repair on global-route parasitics, because run
24's ECO spent 120 minutes routing the one net that placement parasitics had left under its limit.

Its ``build/`` was started with a copy of run 24's partition and kit, so it is not a build from
empty. The partition's global route ran again for the changed stage script and wrote the same
database, so every later partition stage was kept by content, and only the partition's views were
redone. The top ran from synthesis at the pinned 8 threads, beside run 24's sign-off and checks
for its first hour.

.. code-block:: text

   stage     minutes  run 24  result                                             run 24
   cts           4.0     5.3  setup -28.2 ps (TNS 31.4), hold +9.8 ps             -45.3 ps, +9.2 ps
                              register spread 30.1 ps at SS, 63.9 ps at FF        112.2 ps, 66.7 ps
                              174 pads, 1,269 hold cells                          209, 1,588
   groute       33.8    22.7  setup -28.6 ps (TNS 1,202.3), hold +1.6 ps, 0       -22.1 ps (TNS 369.4),
                              overflow; 76 buffers on 70 nets from the slew        +2.6 ps
                              repair on global-route parasitics
   droute      104.9   143.3  0 violations
   eco           7.6   129.0  0 nets buffered; setup -32.0 -> +6.1 ps,            -19.6 -> +5.5 ps,
                              hold at FF -11.3 -> -1.1 ps, 0 slew pins            -9.8 -> +0.5 ps

The slew repair after the global route kept every net under its limit once extracted, so the ECO
needed no buffer and no detailed route, and the top went from global route to its final database
in under two hours. The register spread at the tree stage is 30.1 ps at SS and 63.9 ps at FF (run 24: 112.2 and 66.7 ps). At FF it stays wide
because the balancing rounds work at SS.

Project checks on the final databases
-------------------------------------

.. code-block:: text

   flat func slow    PASS  setup +7.3 ps, hold +24.1 ps       run 24: setup -31.5 ps
   flat func fast    PASS  setup +214.5 ps, hold +5.3 ps
   flat shift slow   PASS
   flat shift fast   PASS

   flat-skew         FAIL  177.8 ps at SS, 119.3 ps at FF   run 24: 180.9 and 108.2 ps

Flat timing passes in the functional mode at both corners, where run 24 missed setup by 31.5 ps at
SS on 32 paths into the partitions.

The cloned clock gates did not carry through to flat skew. On the final databases the top's 3,112
registers arrive from 457.1 to 570.4 ps at SS, against 538.4 to 568.5 ps on the tree stage's
placement parasitics, and the action SRAMs' clock pins from 425.3 ps. The earliest register
moved by 81 ps between the two, which has not been traced.

.. code-block:: text

   group at SS        run 28 final        run 24 final
   top registers      457.1 to 570.4 ps   450.9 to 622.4 ps
   top SRAM pins      425.3 to 565.1 ps   441.5 to 597.7 ps
   u_bank0 to 3       535.6 to 603.1 ps   546.6 to 603.3 ps

The top's final database, drawn as ``runs/acl_engine_run28.png`` by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``:

.. image:: acl_engine_run28.png

What is open
------------

The ECO leaves hold at FF at -1.1 ps on the flow's own timing, from ``u_ind1/probe[0]`` into
``u_bank2``, a partition input timed through the partition's view. Its third hold pass found 15
paths under 10 ps and slowed no cell, so flavour swaps alone cannot mend it. Flat timing, which
times the partition's own cells, reads +5.3 ps on hold at FF, so the view is pessimistic on that
input. No sign-off, hand-off or other project check has been run on this build.

The view stage's slow-edge check after run 28
---------------------------------------------

CI's early flow writes the partition's views from its placed database, and there the check that
stopped a view whose setup arc is shorter at the 80 ps edge than at an ideal one failed on
``scan_in[1]`` (-369.3 against -363.8 ps). On that database 250 setup arcs need less setup at the
slow edge, by up to 32.0 ps, because a cell can switch sooner after the midpoint of a slow edge. Such
an arc now keeps the ideal edge's margin at both points of its table, which the view already did,
and the stage lists them. It stops instead when no setup arc is longer at the slow edge, which is
what an edge that never reached the inputs gives: with the edge set to 0 ps it stopped with
``no setup arc is longer at a 0.0 ps edge``. The final databases of run 28 had no such arc, so their
views do not change.
