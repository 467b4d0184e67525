Run records
===========

Each row is a run that decided something, failed runs included. Timing is setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold at FF, from the flow's own stage report (``build/LEVEL/STAGE.rpt``) with ideal clocks and placement parasitics. Only run 08 has a clock tree and a global route, and no run has reached detailed routing, so no DRC count exists.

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

The layout pictures are ``acl_bank_repair.png`` and ``acl_engine_repair.png``, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` from the repaired databases of runs 06 and 07, one colour for each unit and grey for the SRAMs.
