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

Not done: detailed routing, extraction and any sign-off check.
