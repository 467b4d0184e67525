08: first partition clock tree and global route
===============================================

``make bank-cts bank-groute NUM_CORES=8`` on the repaired partition of run 06. The tree is built with BUFx12 from the ``clk`` pin, the ten SRAM clock pins are taken off ``clk`` before it and hung on the nearest leaf of the ungated register tree after it, and setup and hold are repaired with propagated clocks and the port budgets read again from the mean clock arrival. Global route uses adjustments of 0.5 on M2, 0.35 on M3 and 0.15 on M4 to M6.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS SS
     - TNS
     - Hold WNS FF
     - Utilization
     - Instances
   * - repair.odb, ideal clocks
     - +88.7 ps
     - 0
     - +10.3 ps
     - 54.0%
     - 21,450
   * - tree built, before repair
     - +4.3 ps
     - 0
     - -75.5 ps (1,823 endpoints)
     - 
     - 
   * - cts.odb
     - +4.3 ps
     - 0
     - +9.7 ps
     - 55.4%
     - 25,328
   * - groute.odb
     - -7.9 ps
     - -7.9 ps
     - +1.9 ps
     - 55.4%
     - 25,328

Clock arrival at SS: registers 234 to 321 ps (52 ps spread), SRAMs 286 to 364 ps, clock gates 118 to 184 ps. Global route overflow is 0 on every layer (use 15.9% on M2, 20.3% on M3, 12.5% on M4, 8.9% on M5, 17.5% on M6).

The SRAM clock pins sit at the north end of each SRAM, 52 to 59 um from their leaf buffers, so the SRAMs are clocked about 50 ps after the registers. Hold repair then added 3,212 delay cells, mostly on SRAM write data and address pins. In a separate session the slew at those clock pins read 114 to 133 ps at SS, against sign-off's 60 ps at the typical corner, so the clocks check is expected to fail until each SRAM clock pin gets a buffer of its own beside it. The one setup miss at global route is the ``wr_load`` port driving the enable of ``u_entry_gate`` directly: the clock gate is clocked about 170 ps before the registers that the port budget counts from, and its gating setup is 92 ps.

A second run gave each SRAM clock pin a buffer of its own beside the pin, driven by a second buffer beside the tree net that it taps, chosen so that the SRAM's arrival matches the registers' mean arrival (282.7 ps at SS). Both runs are from the same commit's stages before and after this change to ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - After the tree
     - SRAM arrival SS
     - SRAM clock slew SS
     - Hold cells
     - Setup WNS SS at global route
     - Hold WNS FF at global route
     - Overflow
   * - SRAMs on the nearest leaf
     - 286 to 364 ps
     - up to 109 ps (one pin measured)
     - 3,212
     - -7.9 ps
     - +1.9 ps
     - 0
   * - A buffer for each SRAM
     - 248.5 to 292.4 ps
     - 27.9 to 29.7 ps
     - 1,689
     - -8.8 ps
     - +2.8 ps
     - 0

At TT the SRAM clock pins see 19.9 to 21.6 ps of slew and the registers 10.7 to 36.5 ps, inside the 60 ps limit; these TT figures come from a separate timing session on ``cts.odb`` with placement parasitics. The register skew at SS is 45.7 ps. The remaining setup miss is still the ``wr_load`` port driving ``u_entry_gate``'s enable.

Not done: detailed routing, extraction and any sign-off check.
