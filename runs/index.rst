Run records
===========

Each row is a run that decided something, failed runs included. Timing is setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold at FF, from the flow's own stage report (``build/LEVEL/STAGE.rpt``): with ideal clocks and placement parasitics up to repair, propagated clocks after the tree, global-route parasitics at global route, and extracted parasitics at the final stage. DRC counts are the detailed router's and sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 12 10 10 10 8 8 10

   * - Run
     - Level
     - Stage reached
     - E, latency
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances, utilization
   * - 01
     - acl_bank
     - synthesis
     - 3, 4, 5
     - 
     - 
     - 
     - 
     - 
     - 8,779 / 11,250 / 13,842 cells
   * - 02
     - acl_bank
     - power grid
     - 4
     - 
     - 
     - 
     - 
     - 
     - grid failed, then connected
   * - 03
     - acl_bank
     - repair
     - 4, 13
     - +2.1
     - 0
     - +4.7
     - 
     - 
     - 17,042, 53.2%
   * - 04
     - acl_bank
     - early sign-off
     - 4, 13
     - 
     - 
     - 
     - 
     - 
     - failed: 112 unconstrained inputs
   * - 05
     - acl_engine
     - repair
     - 5, 13
     - -141.5
     - -4,890
     - +10.0
     - 
     - 
     - 38,283, 66.1%
   * - 06
     - acl_bank
     - repair
     - 5, 14
     - +88.7
     - 0
     - +10.3
     - 
     - 
     - 21,450, 54.0%
   * - 07
     - acl_engine
     - repair
     - 5, 14
     - -14.8
     - -15.8
     - +10.1
     - 
     - 
     - 38,315, 66.1%
   * - 08
     - acl_bank
     - global route
     - 5, 14
     - -7.9
     - -7.9
     - +1.9
     - 0
     - 
     - 25,328, 55.4%
   * - 08b
     - acl_bank
     - global route, a buffer for each SRAM clock
     - 5, 14
     - -8.8
     - -8.8
     - +2.8
     - 0
     - 
     - 23,825, 55.0%
   * - 09
     - acl_bank
     - GDS and whole sign-off
     - 5, 14
     - -4.5 (sign-off -4.2)
     - -6.2
     - -7.4 (sign-off -3.7)
     - 0
     - 0 router, DRC clean
     - 23,983, 52.3%
   * - 10
     - acl_engine
     - clock tree
     - 5, 14
     - -69.7
     - -750.7
     - +7.8
     - 
     - 
     - 43,221, 67.0%
   * - 11
     - acl_engine
     - global route
     - 5, 14
     - -278.6
     - -54,557
     - -55.0
     - 0
     - 
     - 43,252, 67.0%
   * - 12
     - acl_bank
     - GDS, sign-off
     - 5, 14
     - +11.6
     - 0
     - -9.3
     - 0
     - 0
     - 52.2%, all stages at 4 threads
   * - 13
     - acl_engine
     - global route, experiments
     - 5, 14
     - -23.3
     - -538
     - 
     - 0
     - 
     - best of the experiments on copies of run 11
   * - 14
     - acl_engine
     - GDS, sign-off
     - 5, 14
     - -433.9
     - -61,841
     - -71.2
     - 0
     - 0 (504 of 2,520 windows)
     - 43,252, 67.0%
   * - 15
     - acl_bank
     - GDS, sign-off
     - 5, 14
     - -7.1
     - -8.4
     - +7.7
     - 0
     - 0
     - 26,661, 53.1%
   * - 17
     - acl_engine
     - global route, run 14's tree
     - 5, 14
     - -34.5
     - -269.8
     - +3.8
     - 0
     - 
     - 43,090, 67.1%
   * - 17
     - acl_engine
     - global route, trunk tree
     - 5, 14
     - -16.4
     - -81.1
     - +6.6
     - 0
     - 
     - 41,092, 67.0%
   * - 17
     - acl_engine
     - GDS, trunk tree
     - 5, 14
     - +15.5
     - 0
     - -10.1
     - 0
     - 0
     - 41,092, 67.0%
   * - 18
     - acl_engine
     - drop analysis of the placed grid
     - 5, 14
     - 
     - 
     - 
     - 
     - 
     - VSS median drop 7.31% to 1.51% with the sources at the strap crossings
   * - 19
     - acl_engine
     - ECO on run 17's route, final, sign-off
     - 5, 14
     - +15.3
     - 0
     - +1.1 (sign-off)
     - 
     - 0, clean
     - 41,092, 67.0%; drop 1.687% VDD, 1.620% VSS
   * - 20
     - both
     - rebuilt from an empty build/, ECO, final, sign-off (partition PASS, top FAIL on 9 slew pins)
     - 5, 14
     - top +5.7 (flow), partition +5.9 (sign-off)
     - 0
     - top +0.3 (flow), partition +10.3 (sign-off)
     - 0
     - 0, clean
     - not read; drop 1.53% VDD, 1.37% VSS
   * - 21
     - both
     - make signoff from an empty build/ (partition PASS, top OPEN on 9 slew pins; flat timing and skew fail)
     - 5, 14
     - top +5.7, partition +5.9 (sign-off)
     - 0
     - top +1.5, partition +10.3 (sign-off)
     - 0
     - 0, clean
     - top 40,956, 66.9%; partition 26,661, 53.1%
   * - 22
     - both
     - make signoff from an empty build/, stopped in the top's sign-off (partition PASS; top failed only on a stale pending row)
     - 5, 14
     - top +5.5 (flow), partition +5.9 (sign-off)
     - 0
     - top +0.5 (flow), partition +10.3 (sign-off)
     - 0
     - 0, clean
     - top 40,957, 66.9%; partition 26,661, 53.1%
   * - 23
     - acl_engine
     - trial: partition views with an 80 ps input edge, top rebuilt to final on run 21's partition (flat timing passes, 5 slew pins)
     - 5, 14
     - +5.4 (flow), flat +9.7
     - 0
     - +0.8 (flow)
     - 0
     - 0
     - 
   * - 24
     - both
     - make signoff from an empty build/ at bd4887c, finished in a second session on the same build/ (both levels SIGNOFF PASS; flat timing, flat skew and the hand-off check fail)
     - 5, 14
     - top +5.5, partition +5.9 (sign-off)
     - 0
     - top +1.1, partition +10.3 (sign-off)
     - 0
     - 0, clean
     - top 40,957, 66.9%; partition 26,661, 53.1%
   * - 25
     - both
     - trial branch rebuilt from an empty build/ at 4 threads, stopped in the top's detailed route
     - 5, 14
     - top -36.6 (groute), partition +5.7
     - top -2,419.8
     - top +0.4, partition +7.7
     - 0
     - partition 0
     - top 43,287
   * - 26
     - both
     - tests for the three mutant survivors: bench, coverage and mutants on the RTL (30 of 30 and 20 of 20 at both levels), partition gate-level runs on run 24's netlist
     - 5, 14
     - 
     - 
     - 
     - 
     - 
     - 
   * - 27
     - acl_engine
     - trial: clock gates cloned across a 60 um gap and balance rounds timed after legalisation, tree stage and global route at 4 threads (register spread at SS 112.2 -> 37.3 ps)
     - 5, 14
     - -6.1 (groute; tree stage -30.6)
     - -11.7
     - +9.9
     - 0
     - 
     - 
   * - 28
     - acl_engine
     - trials merged (80 ps view edge, cloned clock gates, merge flag reset) and a slew repair on global-route parasitics, top to final on run 24's partition; flat timing passes, hold -1.1 ps at FF on a partition input
     - 5, 14
     - +6.1 (flow), flat +7.3
     - 0
     - -1.1 (flow), flat +5.3
     - 0
     - 0
     - 
   * - 29
     - acl_engine
     - grid-drop check against sign-off's drop analysis on run 24's final top, trials by hand
     - 5, 14
     - 
     - 
     - 
     - 
     - 
     - drop 2.268% VDD, 1.838% VSS -> 1.535%, 1.363% (sign-off 1.535%, 1.366%)
   * - 30
     - both
     - make signoff from an empty build/ at dbe7a38 (started at 2699802, stopped in the top's global route and started again); partition SIGNOFF PASS, top passes every check but record; flat timing passes, flat skew and the hand-off check fail
     - 5, 14
     - +6.1 (sign-off), flat +7.3
     - 0
     - +2.8 (sign-off), flat +5.3
     - 0
     - 0
     - 43,187, 66.9%
   * - 31
     - acl_engine
     - clock arrivals of run 30's top traced from the tree stage to the final database; trial of balancing on a global route stopped after one round
     - 5, 14
     - 
     - 
     - 
     - 
     - 
     - registers and SRAMs 538.4 to 568.5 ps at the tree stage, 425.3 to 570.4 ps extracted
   * - 32
     - both
     - make signoff from an empty build/ at 5dfac4e, started again at d1e14de after a stray kill in the top's detailed route; top's tree estimated as a clear routed M6 trunk with three times the spacing on its nets; SIGNOFF PASS at both levels, every project check passes (flat skew 72.0 ps at SS)
     - 5, 14
     - +5.0 (sign-off), flat +8.9
     - 0
     - +6.0 (sign-off), flat +9.2
     - 0
     - 0
     - 43,147, 66.9%
   * - 33
     - both
     - make signoff from an empty build/ at bfe5ac1 as one command, without a stop; SIGNOFF PASS at both levels and every project check passes, every figure equal to run 32's
     - 5, 14
     - +5.0 (sign-off), flat +8.9
     - 0
     - +6.0 (sign-off), flat +9.2
     - 0
     - 0
     - 43,147, 66.9%
   * - 34
     - both
     - make signoff at 5c470af (AHB slave's reset through its synchronizer alone), partition stages kept by content from run 33; both sign-offs fail the record alone on figures the RTL change moves, rows renewed, partition SIGNOFF PASS on them; every project check and the hand-off check pass
     - 5, 14
     - +5.1 (sign-off), flat +8.5
     - 0
     - +8.1 (sign-off), flat +8.1
     - 0
     - 0
     - 43,148, 66.9%
   * - 35
     - both
     - make signoff at 260e06e (ahb_hreadyout high while hresetn is low), partition stages kept by content from run 34, sign-off at 53066e1; SIGNOFF PASS at both levels and every project check but the hand-off check passes; the hand-off check fails at SS (25.6 ps on the new hresetn to ahb_hreadyout path, 8 to 14 ps on the other hclk ports)
     - 5, 14
     - +0.4 (sign-off), flat +0.4
     - 0
     - +2.8 (sign-off), flat +2.8
     - 0
     - 0
     - 43,062, 66.9%
   * - 36
     - both
     - make signoff from an empty build/ at 0b86ee7 as one command, without a stop (hand-off views with each arc from its own path and the driver's edge at the clock pins); SIGNOFF PASS at both levels, every project check and the hand-off check pass, layout byte for byte run 35's
     - 5, 14
     - +0.4 (sign-off), flat +0.4
     - 0
     - +2.8 (sign-off), flat +2.8
     - 0
     - 0
     - 43,062, 66.9%
   * - 16
     - acl_bank
     - ECO, GDS, sign-off PASS
     - 5, 14
     - +5.7
     - 0
     - +7.7
     - 0
     - 0
     - 26,661, 53.1%

Records:

.. toctree::

   01-bank-synthesis
   02-bank-grid
   03-bank-placement
   04-bank-early
   05-top-merge-leg
   06-top-latency-14
   07-bench-basic
   08-bank-cts-groute
   09-bank-routed
   10-top-clock-tree
   11-top-route
   12-bank-closure
   13-top-timing-study
   14-top-routed
   15-bank-rebuilt
   16-bank-eco
   17-top-trunk-tree
   18-top-supply-sources
   19-top-eco
   20-top-rebuild
   21-make-signoff
   22-make-signoff-stopped
   23-view-input-edge
   24-make-signoff
   25-view-input-edge-rebuild
   26-mutant-survivors
   27-top-gate-clone
   28-top-merged-trials
   29-grid-drop-trace
   30-make-signoff
   31-top-clock-trace
   32-make-signoff
   33-make-signoff
   34-ahb-reset
   35-hreadyout-in-reset
   36-make-signoff

The layout pictures are ``acl_bank_repair.png`` and ``acl_engine_repair.png``, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` from the repaired databases of runs 06 and 07, ``acl_bank_final.png`` from the partition's final database of run 32 (byte for byte that of runs 21, 24 and 30) and ``acl_engine_final.png`` from the top's final database of run 36, one colour for each unit, grey for the SRAMs and light grey for fillers. The drop maps ``ir_*.png`` and the excerpts ``virus-*.txt`` are run 36's, from ``make virus-activity virus-power virus-ir`` on its databases after its sign-off.
