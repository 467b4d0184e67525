27: top clock tree with cloned gates and legalised balance rounds (trial)
=========================================================================

Run 24's clock tree spread the top's registers over 112.2 ps at SS. Eight ``pending_row``
registers of pair 1's ``pending_clk`` gate stood 131 um east of the gate's other 161 registers,
and after the leaf split each hung on a leaf of its own, 35.7 ps after any other register
(run 24's record). The balancing rounds set each gate's mean arrival, not its spread, so they could
not reach those eight.

On branch ``clock-gate-clone`` (``8e0e9cd``), ``flow/acl_engine/cts.tcl`` looks at each clock gate's
registers along x before the trees are built. Where two neighbours leave a gap of more than
``gate_clone_gap`` (60 um), the smaller side moves to a clone of the gate, placed at its registers'
centre, with the same enable and scan enable nets. The clone is hung on the register trunk and
balanced like every other gate. The functional logic is unchanged, since both gates take the same
enable.

The clock tree stage was run by hand at 4 threads on a copy of run 24's repaired top and partition
views, each time from the same database. It cloned one gate, ``u_update/u_core/g_pair[1].u_pair/u_pending_gate`` (8 of 169 registers,
gap 131.3 um).

.. code-block:: text

                                    run 24   clone
   register spread at SS (ps)        112.2    69.0   (527.6 to 596.6)
   register spread at FF (ps)         66.7    50.2
   clock gates                          38      39
   setup WNS at SS (ps)              -45.3   -45.7   (the stage's own report)
   hold WNS at FF (ps)                +9.2    +9.3
   clock pad cells                     209     191
   clock leaves split                   15       2
   hold cells added                  1,588   1,585

The early end was then the 39 write-data registers of the merge's ``g_sram[0]`` gate, at 527.6
to 533.4 ps. The balance rounds had timed them at a mean of 544.7 ps. A probe after each later
step of the stage found the 14 ps lost at the first timing after the tree's legalisation, because
the rounds time the pads where ``insert_buffer`` put them and the legaliser then moves them. A
second commit on the branch (``67c42e3``) legalises before each round's timing.

.. code-block:: text

                                    run 24   clone   clone and legalised rounds
   register spread at SS (ps)        112.2    69.0    37.3   (540.2 to 577.5)
   register spread at FF (ps)         66.7    50.2    53.2
   all clk sinks at FF (ps)           66.7    60.1    61.3
   mean register insertion, SS (ps)  573.8   572.2   556.2
   setup WNS at SS (ps)              -45.3   -45.7   -30.6  (TNS -87.7, -87.7, -39.0)
   hold WNS at FF (ps)                +9.2    +9.3   +10.0
   clock pad cells                     209     191     168
   hold cells added                  1,588   1,585   1,458

The rounds balance at SS only, so the spread at FF did not fall with it.

Global route (``flow/groute.tcl`` by hand at 4 threads on that tree) gave setup -6.1 ps at SS (TNS
11.7 ps) and hold +9.9 ps at FF with 0 overflow, against run 24's -22.1 ps (TNS 369.4 ps) and
+2.6 ps from its own tree.

Not run
-------

The trial stopped at global route, and global route at 4 threads is not the flow's pinned 8. Detailed routing, flat skew and sign-off were not run on
it, so its effect on the 180.8 ps of flat skew at SS is not known. It is not in the flow of ``bd4887c``,
which run 24 builds, because any change to the tree stage would rebuild the top below it.
