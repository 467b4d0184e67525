17: top on the signed-off partition, two clock trees, routed
============================================================

``make top-groute`` at 8 threads with the stages of ``18df9b6`` on the partition views of run 16, then the trunk tree of ``ba2a9db`` on a copy of the same repaired database, its clock tree and global route run at 3 threads by hand. Both trees start from one database, so the difference below is the tree's. The flow carries every fix that run 13 justified: fixed buffers at the foot of each action SRAM's pin channel and along the spine (``flow/acl_engine/anchors.tcl``, 52 inputs buffered at each), 241 merge, edge and handshake registers fixed by their macros during global placement, a resistance-aware global route, and a setup margin of 100 ps in the repair before it.

The repair on placement parasitics ended at +78.5 ps setup and +9.9 ps hold, against -433.9 ps at sign-off in run 14.

Clock tree
----------

The tree of run 14's flow builds the registers' tree with the tree builder, then pads each leaf and each partition clock pin to the latest arrival. Its partitions' registers reach their clock at 808 to 893 ps at SS, and the top's at 759 to 932 ps, through 987 pads. The trunk tree drives a root buffer at the ``clk`` port, a trunk along the partition row to each partition's clock pin, and a trunk along the spine with taps for eight register groups, 38 clock gates and the SRAMs. It reads each partition's own insertion from its timing view (259.4 ps at SS, 158.4 ps at FF) and pads at points on the trunks, parents first.

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - Run 14's tree
     - Trunk tree
   * - Register insertion at SS
     - 759 to 932 ps, mean 885
     - 538 to 602 ps, mean 570
   * - Partition registers at SS (pin and view)
     - 808 to 893 ps
     - 551 to 554 ps
   * - Spread of all ``clk`` sinks at SS, FF
     - about 170 ps
     - 64.1 ps, 53.8 ps
   * - Pads, hold cells
     - 987, 2,738
     - 183, 1,574
   * - Worst register clock slew at SS
     - 150.1 ps
     - 110.6 ps
   * - Setup, hold after the tree's repair
     - -27.4 ps, +8.6 ps
     - -90.1 ps, +8.0 ps
   * - Setup, hold at global route before its repair
     - -88.9 ps, +0.4 ps
     - -95.0 ps, -3.9 ps
   * - Setup (TNS), hold at global route
     - -34.5 ps (-269.8), +3.8 ps
     - -16.4 ps (-81.1), +6.6 ps
   * - Overflow
     - 0
     - 0

The trunk tree is the flow's tree from ``ba2a9db``. Its worst path at global route is a broadcast write register of the update core into ``u_bank3``, whose leg runs about 500 um through six buffers (607 ps of data):

.. code-block:: text

   u_update/u_core/bank_entry[165]/CLK            617.5   (9 pads at the register root, then the entry gate's tree)
   u_bank3/wr_entry[165]                         1234.2
   u_bank3/clk                                   1139.1   (six trunk buffers from the root)
   library setup time of the view                 103.4
   slack                                          -16.4

With run 14's tree the same class of path misses by 34.5 ps, and its partition pins carry chains of up to eight pads.

Detailed route and final database
---------------------------------

``make top-droute`` and then ``make top-gds`` at 8 threads from ``ba2a9db`` rebuilt the tree and the global route with the same figures and routed the trunk tree's top in 101.9 minutes, against 148 in run 14, with 0 violations at the end:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 27.5 min
     - 8,360
   * - 1
     - 38.8 min
     - 1,363
   * - 2
     - 16.0 min
     - 840
   * - 3
     - 9.8 min
     - 41
   * - 4 to 7
     - about 9 min
     - 2, 1, 1, 0

The first pass's violations are mostly end-of-line keep-outs (2,422, of which 1,401 on M2 and 686 on M4), rechecks (2,104), shorts (1,648: 533 on M4, 366 on M2, 359 on M6), metal spacing (1,246), cut spacing (486) and end-of-line spacing (454). The route has 775 mm of wire.

The final stage's extracted timing, from the flow's own report:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS SS
     - TNS
     - Hold WNS FF
   * - global route, trunk tree
     - -16.4 ps
     - -81.1 ps
     - +6.6 ps
   * - final, extracted
     - +15.5 ps
     - 0
     - -10.1 ps
   * - run 14, final, extracted
     - -433.9 ps
     - -61.8 ns
     - -71.2 ps

Setup is met at SS on the flow's extraction, the worst path being the broadcast ``bank_entry[143]`` into ``u_bank3``. Hold misses by 10.1 ps at FF from ``pending_actions[126]`` to ``upcoming_word[30]`` in the update core's pair 1, whose pending clock has the two leaves of the highest clock slew. The layout picture ``acl_engine_final.png`` comes from this final database.

Sign-off without DRC
--------------------

``signoff run signoff/acl_engine.toml -j 6 --only lock,placement,grid,macros,routing,lvs,parasitics,slack,corners,clocks,electrical,power,ir,levels,goals,sdc,constrained,exceptions,structure,size`` at ``b05f19e`` on this final database ended ``SIGNOFF FAIL`` with 14 groups passed, routing and LVS among them. ``goals`` could not read the bench figures that the groups left out measure, and ``levels`` asked for the pending row that no longer fails to be removed:

.. code-block:: text

   slack      setup met at SS, TT and FF
              hold/func/FF -0.008599 ns, pending_actions[126] to upcoming_word[30] in u_core pair 1; 21 of 8393 endpoints
              hold/func/SS -0.000866 ns (2 endpoints), hold/func/TT -0.003188 ns (7 endpoints)
   clocks     slew/func/TT 101.81 ps (at most 60), pair 1 pending_row[3]/CLK; 5 of 3202 pins over
   electrical slew/func/SS 40 pins over; worst u_update/u_core/_4036_/B 0.3439 ns (at most 0.32)
   ir         drop/VDD 2.9963 % (at most 1.6) at (594.7, 35.9); drop/VSS 2.7507 % at (593.5, 65.3)
   power      218.5 mW on test=workload at TT

``make flat-timing`` on both final netlists: func -27.9 ps setup and -0.9 ps hold at SS, -8.6 ps hold at FF; shift -0.9 ps and -8.6 ps hold. ``make flat-skew``: 188.6 ps at SS and 128.5 ps at FF over 20,844 pins (limit 100 ps), with the group means of the top, the four partitions and the SRAMs within 29.6 ps and 56.5 ps, so the remaining spread lies within the groups.

Early views
-----------

A first try of both trees on views written from the placed partition (``BANK_VIEW_SOURCE=place``) gave meaningless results: that view's clock pin carries the whole partition clock net without a tree (2,171 fF), and its clock tree paths read 2.4 ns. The trunk tree there reached the partitions 1.3 ns after the port and missed setup by 2.9 ns. Trees must be judged on views of a partition with its own tree.

Not checked
-----------

The trunk tree's figures come from one run at 3 threads. ``make top-droute`` at 8 threads from ``ba2a9db`` built the tree again and gave the same stage report, every figure equal. The worst clock slew at SS (110.6 ps) is on 5 pins of two leaves of the update core's pair 1 pending clock (``pending_row[2,3,5,6,7]``); no other register clock pin is over 60 ps at SS on placement parasitics. Those leaves may break sign-off's 60 ps at TT once routed, and the tree's 7 split leaves did not cover them. DRC, the function groups and a whole run with ``--record`` were not made on this top, and flat drop was not run here. The hold miss needs buffers, which the flavour-swap ECO stage does not add.
