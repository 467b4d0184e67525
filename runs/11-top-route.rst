11: the top's global and detailed route
=======================================

Global route on the clock tree of run 10, then fillers and detailed route, from the stages as committed in ``b79bc91``.

Global route failed twice before it ran through. In the first try, repair put a long-wire repeater (``u_act1/wire26182``) over an action SRAM, and the placer's window of 500 sites by 100 rows (27 um) could not move it off (DPL-0036); the stage now retries with a window of 2,000 by 400. In the second, setup repair on global-route parasitics started at -220.7 ps over 865 endpoints and made no progress in 25 minutes, and the next try crashed the router while legalising inside an incremental route (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The stage now repairs on placement parasitics, legalises, and routes again from scratch.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS SS
     - TNS
     - Hold WNS FF
   * - clock tree stage, placement parasitics
     - -69.7 ps
     - -750.7 ps
     - +7.8 ps
   * - global route, before its repair
     - -286.1 ps
     - 
     - -35.3 ps
   * - global route, after repair on placement parasitics
     - -278.6 ps
     - -54,557 ps
     - -55.0 ps

Global route has no overflow (10.6% of the capacity used). The repair on placement parasitics saw 58 failing endpoints at -69.7 ps and left 0 hold misses with 51 cells, so it cannot see what global route shows. The worst path on global-route parasitics is the address leg to ``u_act0``: the repair's repeater ``u_act0/wire26180`` drives 59.8 fF of wire, which takes 508 ps. A repeater moved off the SRAM by the wider window is the likely cause; its placement was not measured. The edge 13 decode behind each action SRAM (run 10) and the address and write-data legs to the action SRAMs make up most of the rest. The fix is in the flow, not the RTL: no repeater on a macro (a placement blockage that repair respects, or a second repair after legalising), and repair on routed parasitics in passes short enough to finish.

Detailed route was still running when the pass ended: iteration 0 took 47 minutes on 8 threads and left 6,083 violations, and iteration 1 stood at 4,613 at 40% after a further 24 minutes, so the route converges slowly. No final database, GDS or whole sign-off of the top exists yet.

The project's own checks were run on the global-routed top with the partition's final netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py``, top flat with four partitions
     - PASS: 20 chains, lengths 1,105 or 1,106 through each partition, 1,036 on the top's three ``clk`` chains, 90 on ``hclk``
   * - ``scripts/reset_x.py``
     - PASS: 8 control outputs known after reset
   * - ``scripts/flat_skew.tcl``, top with placement estimates, partition with its SPEF
     - FAIL: 141.2 ps at SS, 107.2 ps at FF; the partitions' registers are about 40 ps before the top's (top mean 819.1 ps, partitions 774.5 to 785.4 ps at SS)

The partitions read earlier flat than the top's tree assumed. Two causes are likely and neither was measured apart: the insertion delay in ``flow/acl_engine/settings.tcl`` (285 ps) was taken from the partition's clock tree stage, before its route, and the flat script takes the midpoint of early and late arrival where the tree used the late one. The top's pads should be sized from a flat measurement on the final views.
