13: why the top misses setup at global route
============================================

The global-routed top of run 11 (``build/acl_engine/groute.odb``) was timed again at SS on global-route parasitics, its 819 failing endpoints were grouped by path, and fixes were tried on copies of the databases in separate OpenROAD sessions at one to three threads. No stage script was changed for these runs, and none was carried through the clock tree or detailed route, so every figure below is a global-route or placement estimate.

A plain second global route of the same database gives -278.6 ps and -46.1 ns TNS (799 endpoints), 8.4 ns better in TNS than the route that the stage stored. The stage routes twice in one session, and the second route probably starts from the first one's usage; that was not checked. The fresh route is the reference for the experiments.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - WNS (ps)
     - TNS (ns)
     - Cause
   * - Address legs to ``u_act0`` and ``u_act1`` (edge 12)
     - 10
     - -278.6
     - -1.4
     - Placement put the leg's inverter and buffers on the straight line over ``u_bank0``, legalisation pushed them into the channels at x = 324 and 60 um, and every later repair buffered only the two ends. The 265 um between them is one unrepeated net on M2 and M3 along the die's north edge (59.8 fF, 332 ps of wire).
   * - Merge compare (edge 11)
     - 50
     - -145.1
     - -3.1
     - The ``action_address`` registers of ``u_act2`` and ``u_act3`` sit at the east end (x = 1,080 um), so the compare carries a 500 um leg.
   * - Action decode (edge 13)
     - 8
     - -118.3
     - -0.5
     - ``sram_read``, ``sram_good``, ``sram_bad`` and ``sram_fixed`` were pulled to the centre (x = 519 to 858 um), away from their SRAMs, so the read and decode are followed by a 450 to 500 um leg.
   * - Result leg (edge 14)
     - 64
     - -165.2
     - -6.9
     - The 525 um leg that the floorplan forces, with the clock term below.
   * - Update writes to the partitions
     - 201
     - -181.9
     - -17.0
     - ``bank_entry``, ``bank_row`` and the fill controls are one register each, broadcast to pins 140 to 1,113 um apart; no position is within 480 um of both ends.
   * - Handshake commands into the update core
     - 385
     - -149.8
     - -22.7
     - The ``command_*`` registers and their clock gate sit at the west end beside the AHB half, 450 um from their loads.
   * - Key legs to the partitions (edge 4), other
     - 101
     - -104.6
     - -3.0
     - The planned partition legs, with the clock term.

Two causes are common to every group. Long spine nets are routed on M2 (46 ohm/um against 20 on M4 and 12 on M6), so repeated wire runs at about 0.97 ps/um against the plan's 0.6. The launch clocks of the failing paths are 930 to 966 ps and the captures 810 to 845 ps: on an insertion of about 870 ps with up to nine pads on a leaf, only 216 to 490 ps of the tree is common, and 5% OCV on the rest costs 40 to 67 ps a path. The repair at the global-route stage, on placement parasitics, saw 58 endpoints at -69.7 ps and so never worked on these paths.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ns)
     - Failing
   * - Fresh global route, nothing else
     - -278.6
     - -46.1
     - 799
   * - ``global_route -resistance_aware``
     - -149.2
     - -14.1
     - 415
   * - ``global_route -critical_nets_percentage 20``
     - -278.6
     - -52.9
     - 821
   * - Resistance-aware route, after ``repair_timing -setup -setup_margin 100`` on placement parasitics
     - -23.3
     - -0.54
     - 50
   * - The same with a margin of 150 ps
     - -30.5
     - -0.92
     - 77
   * - One fixed buffer per action SRAM input at the foot of its pin channel
     - group cleared
     -
     - 0 of 10

The resistance-aware route also moved hold at FF from -31.5 to -5.4 ps, and its overflow stayed 0. The margin repair made 1,639 Vt swaps, 393 upsizes and 116 buffers in 261 s at one thread, leaving SLVT at 17.2% of the cells.

Register placement was tested from the power grid database, with ideal clocks and ``repair_design`` only: the merge and handshake registers were fixed at target positions during global placement and released before legalisation. With the edge 11 registers 150 um from the centre toward their SRAM, the edge 12 and 13 registers 150 um from their SRAM toward the centre, and the command registers at the update core, WNS went from -101.2 to +33.2 ps on placement parasitics and from -61.5 to -5.3 ps on a resistance-aware global route, against the same flow without the fixed registers. Moving the registers after the tree, or by incremental placement, left their logic behind and made timing worse (-549.5 and -538.3 ps).

Changes for the next top run
----------------------------

In order of gain, none yet in the flow:

1. Route globally with ``-resistance_aware`` (``flow/groute.tcl``, and the ECO stage's incremental route).
2. Repair setup on placement parasitics with a margin of 100 ps before the route, so that the repair sees the paths that the route will fail.
3. Fix the merge and handshake registers at positions derived from the macros during global placement (``flow/place.tcl``, positions from ``flow/acl_engine/settings.tcl``).
4. Anchor each action SRAM input with a fixed buffer at the foot of its pin channel before global placement.
5. Build a shorter top tree with fewer pads, and clock the partitions' pins about 40 ps later (not tested).
6. Only if the partition writes still fail: a copy of the write registers for each pair of partitions, loaded one cycle later. This moves every partition write by a cycle and must be checked against the update protocol's drain and slot counts.

The spare latency cycle is not needed on this evidence.

Not checked
-----------

No experiment went through the clock tree or detailed route, changes 2 and 3 were not combined, and the margin repair was not followed by hold repair (hold at FF read -27.2 ps). Part of the resistance-aware gain is in the clock, whose launch medians fell by about 80 ps, which also moves the partitions' balance. The partition's abstract leaves 1.22 um along its north edge open on M1 to M6; closing it changed WNS by 2.6 ps, but the top's router can route inside the outline there. The SRAM figures rest on the kit's typical-only models with a 10% derate.
