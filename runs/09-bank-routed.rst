09: partition routed to GDS and its first whole sign-off
========================================================

``make bank-abstract bank-gds NUM_CORES=8`` from the synthesized partition of run 06, then ``signoff run signoff/acl_bank.toml -j 4``. Against run 08b, global route now repairs timing on its own parasitics, the floorplan allows for 30% cell growth so that the routed partition lands at 52%, scan stitching removes the old tie-offs of ``scan_out``, and three new stages follow: fillers and detailed route, the final database with its SPEF, and the GDS merged by KLayout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - TNS
     - Hold WNS FF
     - Utilization
     - Instances
   * - repair, ideal clocks
     - +76.8 ps
     - 0
     - +10.3 ps
     - 51.4%
     - 
   * - groute, before its repair
     - -0.7 ps
     - 
     - +1.3 ps
     - 
     - 
   * - groute
     - +4.5 ps
     - 0
     - +10.0 ps
     - 52.3%
     - 23,983
   * - final, extracted
     - -4.5 ps
     - -6.2 ps
     - -7.4 ps
     - 52.3%
     - 23,983

The clock tree puts the registers between 221.5 and 315.3 ps at SS (60.1 ps spread), the SRAMs between 253.5 and 303.9 ps and the seven clock gates between 120.1 and 187.4 ps. Hold repair added 1,623 delay cells. Global route has no overflow. Detailed route took 31 minutes on 8 threads and ended with 0 violations, and the GDS is 31.6 MB.

Sign-off ends in ``SIGNOFF FAIL``: 24 groups pass, among them DRC, LVS (metal and vias traced to the cells' pins, no deck for devices), routing, grid, equivalence, gate simulation of every bench run on both netlists, mutants and coverage. Power at the workload is 40.7 mW (10.7 mW of cells, 30 mW of SRAM estimates).

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.004167 ns, wr_row[6] to fill_first_q[6]$_DFF_P_/D
                 fail hold/func/FF: -0.00371 ns, g_entry[4].slot_q[5]$_DFF_P_/QN to g_entry[4].u_ram_low/u_ram/wd_in[5]
   FAIL  clocks  fail port_skew/func/SS/clk: 0.046378 ns (at most 0.04444), wr_entry_q[24]$_DFF_P_/CLK at 0.2062, mean 0.2526
                 fail slew/func/TT: 65.034 ps (at most 60), wr_entry_q[180]$_DFF_P_/CLK; 3 of 4421 pins over
   FAIL  ir      fail drop/VDD: 0.893 % (at most 0.8), 6.25 mV at clkbuf_2_3_0_clk_regs (176.904, 66.69)
                 fail drop/VSS: 1.1991 % (at most 0.8), 8.39 mV at clkbuf_5_15__f_clk_regs (73.386, 65.34)
   ERROR record  runs/signoff.csv has no row for acl_bank

The setup miss is a port path into a register behind ``u_fill_gate``: the gated branch is clocked about 60 ps before the registers' mean, which the port budget counts from, and hold repair put two HB4 cells on the port. The port skew and slew misses are both on the 200-odd registers behind ``u_entry_gate``, whose branch is clocked 46 ps early and whose last buffers are loaded up to 65 ps of slew at TT. Both point at the tree: the gated branches need to be balanced to the free registers, as the top's tree now does (``flow/clock_balance.tcl``), and the gated nets need a tighter slew target. The drop is highest in the middle of the logic area, between the M7 landing points, and needs denser M5 straps there or wider M6. None of these was fixed in this pass, since each needs the partition rebuilt from its clock tree or its grid, and the top after it.

A timing ECO stage (``flow/eco.tcl``) was tried on this partition. Repair on extracted parasitics crashed in the resizer's buffer removal (signal 11 in ``UnbufferMove``), and runs with ``-skip_buffer_removal``; its detailed route then took as long as the first. The partition's final database in this pass is the detailed route's, and the ECO's result is not part of it.
