19: the top's ECO stage on run 17's routed database
===================================================

Run 17's sign-off of the top missed four groups that a change on the routed database can reach: hold at FF (-8.6 ps, 21 endpoints in the update core's pair 1), clock slew (101.8 ps at TT on 5 pins, limit 60), slew (40 pins, worst 343.9 ps against 320) and the top's share of the drop (3.00% on VDD and 2.75% on VSS, limit 1.6%). ``make top-gds`` at 8 threads ran the new ECO stage (``flow/acl_engine/eco.tcl``) on run 17's ``droute.odb``; every stage before it was up to date by content, so the top's placement, tree and route are run 17's.

Causes
------

Clock slew. The pending clock of pair 1 drives ``pending_row`` and ``pending_bank`` registers that the placer put over 100 um from the leaf buffers that the tree builder gave them. Two leaves spanned 134 and 107 um, with 110.6 ps of clock slew at SS already after the tree. The tree's own leaf split skips leaves with fewer than four registers and measures the slew after the split, but these leaves were left long.

.. code-block:: text

   clknet_4_14__leaf_..._pending_clk   driver at x = 627.0 um   registers at 598.5, 731.4, 732.7 um
   clknet_4_15__leaf_..._pending_clk   driver at x = 626.3 um   registers at 730.5, 732.3, 733.5 um

Slew. One select net of the update core, ``u_update/u_core/net15308``, fans out to 104 pins over 30 um from a ``BUFx10``. The repair before global route met its limit on estimated wires, and the extracted net has 344 ps at SS.

Drop. To find where the top's drop lies, sign-off's own drop script was run by hand on copies of run 17's final database with the grid laid again by pdngen (the result below M8 was compared shape by shape with the routed database and is identical), each with the sources that ``scripts/bump_sources.tcl`` writes for that grid:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD drop
     - VSS drop
   * - pair of 1.6 um every 25 um (run 17)
     - 3.00%
     - 2.75%
   * - pair of 2 um every 10 um
     - 1.98%
     - 1.90%
   * - pair of 2 um every 6.25 um
     - 1.70%
     - 1.63%
   * - run 17's straps, ideal sources on every M7 VDD strap every 10 um
     - 0.99%
     -

So about 2% of run 17's 3% lay in M9, M8 and the cuts between the bumps and M7, and about 1% lies below M7 in the spine centre, where the indirection tables' clock buffers and the merge registers stand (worst cell ``clk_hang13_0`` at (594.7, 35.9) um).

Fix
---

The ECO stage lays M8 and M9 again with a VDD and a VSS strap of 2 um (the widest the rules allow) in every 6.25 um, centred on the bump rows and columns as before. M8 and M9 carry no signal, so no wire moves. ``signoff/acl_engine.sources.toml`` is written again from the final grid, and ``make supply-probe`` and ``make grid-drop`` now read the final database.

The first version of the stage (``730b381``, ``45e87cc``) also split every clock leaf over the 45 ps leaf limit whose buffer and registers span more than a cluster (40 um), repaired slew with a 10% margin and hold with the 10 ps margin, legalised the new cells with every other cell locked, took the wires off the 319 changed nets and routed them again. On run 17's database it split three leaves, cleared the 40 slew pins and brought hold at FF to +10.0 ps on the estimates (setup +8.4 ps), with 161 new, resized or moved cells. The detailed router then went over the whole die in every pass, as in the full route: pass 0 took 38 minutes and left 795 violations, pass 1 38 minutes and 365, and in pass 2 it stopped on a pin of an untouched register that it could no longer reach:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge/p1_res_action\[7\]$_DFF_P_/D does not have access point
   stage acl_engine/eco: failed with status 1 after 98.4 min

The stage was meant to take the wires off the nets of a blocked cell and route again, but the pin's name goes to the log and not into the error that the script catches, so it stopped instead. A second attempt would have cost the same 100 minutes or more and left no time for the top's sign-off in this session, so the stage now changes threshold voltage flavours only, as the partition's does: it slows the launching register of each hold path under the 10 ps margin at FF, then the path's data cells, one flavour a pass, where setup through the cell keeps 5 ps at SS, and speeds up the driver of each pin over its slew limit where hold through it keeps its margin. It fails if a wire of a swapped cell changes, if setup goes negative, or if hold gets worse. The clock leaves cannot be mended this way and stay as run 17 left them.

Result
------

``make top-gds`` ran the stage of ``5954163`` in 19.1 minutes, then the final stage and the GDS. The stage report (``build/acl_engine/eco.rpt``, flow's extraction before and after):

.. code-block:: text

   setup WNS slow   15.5 -> 15.3 ps
   hold WNS fast    -10.1 -> -0.3 ps
   hold WNS slow    -0.9 -> 26.5 ps
   slew pins at SS  40 -> 37
   clock slew SS    110.2 -> 108.7 ps
   cells slowed     259     (233 registers SDFHx1 from LVT to RVT, 26 data cells from SLVT to LVT)
   clock leaves     2       (one leaf buffer to RVT at a launching group, one to SLVT at a capturing group)
   cells sped up    2       (the BUFx10 driving the 104-pin select net to SLVT; it stays over the limit)

The report prints its counts with the unit "ps" after them, which is a fault of the report's format and not of the figures. The wires of all 263 swapped cells' nets are as routed.

Sign-off and the project's checks
---------------------------------

The whole sign-off of the final database ran with ``--record -j 8`` at ``8c2ffe6`` (``signoff run signoff/acl_engine.toml``), with the sources written again from the final grid. Its groups, in the order they ended:

.. code-block:: text

   PASS  slack        setup +15.3 ps at SS, hold +1.1 ps at FF, +12.3 ps at TT, +26.5 ps at SS, both modes
                      (the group fails only on its pending row, which no longer has a miss under it)
   OPEN  electrical   37 pins over their slew limit at SS and TT, 57 at FF, worst 335.5 ps at SS (limit 320)
   OPEN  clocks       clock slew 100.35 ps at TT on 5 of 3,202 pins (limit 60); port skew passes
   OPEN  ir           drop/VDD 1.6869 % at clk_hang11_0 (595.08, 35.91); drop/VSS 1.62 % (limit 1.6)
   PASS  lvs, routing, grid, macros, placement, power, parasitics, equiv, corners, crossings, sdc,
         constrained, exceptions, structure, size, design, rtl, bench, gatesim, coverage
   PASS  drc          on 504 of 2,520 windows, 5,269 s; the stock blocks' 18 rules aside
   PASS  mutants      30 of 30, control 19 of 20
   PASS  levels, goals
   FAIL  record       18 figures written to runs/signoff.csv; fails only on its pending row
   SIGNOFF FAIL acl_engine (not signed off): 25 passed; failed: slack, record; open: ir, clocks, electrical

Both pending rows that failed (``acl_engine:slack`` and ``acl_engine:record``) are removed. ``signoff run --only slack`` without the row, with its own output folder, ends ``PASS slack 36 of 36 items passed`` (setup +15.3 ps, hold +1.1 ps).

The project's checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 19
   * - ``make flat-timing``, func at SS
     - setup -27.9 ps, hold -0.9 ps
     - setup -28.8 ps on 33 paths into the partitions (TNS -350.4 ps), hold +24.1 ps
   * - ``make flat-timing``, func at FF, shift at SS and FF
     - hold -8.6 ps at FF, -0.9 ps at SS
     - pass
   * - ``make flat-skew``
     - 188.6 ps at SS, 128.5 ps at FF
     - 182.9 ps at SS, 124.6 ps at FF (limit 100)
   * - ``make flat-ir``, 1.25 times the virus
     - not measured (vectorless)
     - 5.47% VDD, 4.79% VSS at (573.1, 18.1) um; partitions 1.76% and 1.83% (limit 3%)
   * - ``make scan-shift``, ``make reset-x``, ``make check-top-final``
     - not run
     - pass (4 and 20 chains, 8 of 8 outputs known, 3,202 of 3,202 scan registers on a chain)
   * - ``make supply-probe``, ``make supply-probe-bad``
     - pass on the grid stage's straps
     - pass on the final grid; the probe fails on both bad inputs

``make scan-shift`` first stopped before simulating anything, because ``build/checks_scan`` did not exist in this build; the target now makes its folder (``d5783f9``). ``make flat-ir`` read sign-off's power tables of both levels (218.5 mW). Its figure in the spine centre is about 2.6 times sign-off's at the same place: the flat check takes the platform's layer resistances, and sign-off the kit's. The cause of the difference was not traced further, so neither figure is known to be the right one for the flat limit.

Not done
--------

The hand-off views and ``make handoff-check`` were not built again on run 19. The top's flat setup miss into the partitions, the clock leaves, the select net's slew and the spine centre's grid below M7 need a rebuild of the top, and the bump straps of the ECO belong in the grid stage at that rebuild.
