22: make signoff with the ECO's buffer session, stopped
=======================================================

``make signoff NUM_CORES=8`` was started from a clean clone of ``4c4ee09`` with an empty
``build/``. It was the first clean run with the top ECO's buffer session (``32a21b3``), which
buffers a net whose loads are over their slew limit on the extracted parasitics and routes it again
before the threshold voltage swaps.

.. code-block:: text

   level  stage     minutes  result
   bank   droute       14.7  0 violations
   bank   eco           0.9  setup -7.1 -> +5.7 ps
   top    groute       10.5  setup -22.1 ps at SS, hold +2.6 ps at FF, overflow 0 (report equal to run 21's)
   top    droute       57.1  0 violations
   top    eco          44.1  u_merge/net17202 buffered (32 of its 64 loads); setup -19.6 -> +5.5 ps,
                             hold -9.8 -> +0.5 ps at FF (+25.9 at SS), 0 slew pins, clock slew 40.9 ps
   top    final         1.4  40,957 instances, SLVT 15.4%, utilization 66.9%

Every stage up to the top's detailed route gave run 21's figures. The ECO slowed 488 cells and 6
clock leaves for hold.

Results
-------

The partition's sign-off ended ``SIGNOFF PASS acl_bank: 29 passed``. The top's sign-off passed lock,
size, structure, placement, design, equivalence, crossings, parasitics, slack (36 of 36 corner and
mode checks), corners, grid, bench and coverage, and failed electrical for one reason only: ``nothing
fails under the pending row acl_engine:electrical: remove the row``. The 9 slew pins of run 21 were
gone, and the row in ``signoff/pending`` had outlived them.

The run was stopped during the top's sign-off, the row was removed (``3f039d2``), and ``make
signoff`` was started again on the same ``build/``. Every flow stage was up to date by content. The
machine stopped during the partition's sign-off of that second start, so no full top sign-off,
project check or release came from this run. Run 24 repeats it from an empty ``build/``.
