12: bank partition closure, gated branches and channel straps
==============================================================

``make bank-gds NUM_CORES=4`` from the synthesized partition of run 09, then ``signoff run signoff/acl_bank.toml -j 3 --out build/so_full``. Every stage ran on 4 threads and sign-off on 3, on a machine shared with other runs. The outline, the pins, the M6 straps and the RTL are those of run 09. The M6 straps and pins of the new grid were compared shape by shape with run 09's and are identical.

Run 09 left three items open: port skew and clock slew on the registers behind ``u_entry_gate``, the static drop, and a few picoseconds of setup and hold. The first and the last have a common cause in the tree. The tree builder clocks every clock gate from the first two levels of its tree, and the registers behind a gate came out 46 to 60 ps before the rest, so hold into the SRAMs and setup from the ports into those registers lost that much.

The drop is not spread over the logic area. Every node over 3 mV in run 09's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` lies in the channels between the two SRAMs of entries 1 and 3, beside the SRAM clock buffers and tree buffers at the channel edges. The core grid's M5 straps stop at the SRAM halos, so a 9.7 um channel keeps one or two M5 pairs, and the rail from a buffer at the channel edge runs up to 5.3 um on 0.018 um M1 and M2 to the nearest pair. The logic area below the SRAM row stays under 2.7 mV on both nets.

.. code-block:: text

   VDD  6.25 mV  clkbuf_2_3_0_clk_regs        M1 (176.904, 66.690)   channel of entry 3
   VSS  8.39 mV  clkbuf_5_15__f_clk_regs      M1 ( 73.386, 65.340)   channel of entry 1
   VSS  current flows along the M2 rail at y = 65.34 from x = 73.3 to the M5 pair at x = 78.0

Fixes
-----

``flow/cts.tcl`` now balances the tree with the procedures that the top uses (``flow/clock_balance.tcl``). Each clock gate gets a leaf buffer of its own, and every leaf of the free tree is padded with BUFx4 cells at its input until its registers' mean reaches the latest leaf's. The SRAM taps are chosen after that, against the balanced mean. The tree builder's leaves now hold at most 16 registers within 40 um, and a leaf whose registers see more than 45 ps of clock slew at SS on placement parasitics is split in two (``split_leaves``, added to ``flow/clock_balance.tcl`` and not called by the top). The new half is driven from the leaf's own input, so both halves keep the leaf's delay. The repairs after the tree and at global route aim at 10 ps of setup margin (``setup_margin`` in the settings, 0 where a level does not set it), since run 09 lost 9 ps of setup from global route to extraction.

``flow/acl_bank/pdn.tcl`` adds an M5 pair just inside each edge of every channel between SRAMs, eight pairs in all (two channel edges already had a core pair within 0.7 um). Each pair is moved inward between two south pins, so the pin band keeps every pin track free and ``make bank-check`` passes ``pin-tracks``. A first version covered five pin tracks, which a check of the same rule found before routing. The pairs run the full core height and take about 60 of the 5,300 M5 tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 12
   * - register skew at SS, tree stage
     - 60.1 ps
     - 37.4 ps
   * - gated registers against the register mean at SS, tree stage
     - -46 and -60 ps (``u_entry_gate``, ``u_fill_gate``)
     - -8.8 to +11.0 ps
   * - clock slew at register pins, SS, tree stage
     - 58.9 ps
     - 44.2 ps
   * - pad and hold cells added at the tree stage
     - 0 and 1,623
     - 220 and 1,510
   * - setup / hold WNS, tree stage
     - +7.1 / +9.6 ps
     - +12.2 / +9.2 ps
   * - setup / hold WNS, global route
     - +4.5 / +10.0 ps
     - +9.6 / +3.8 ps
   * - setup / hold WNS, final, flow extraction
     - -4.5 / -7.4 ps
     - +11.6 / -9.3 ps
   * - clock slew at TT, final, flow extraction
     - 65.0 ps
     - 39.1 ps
   * - router violations, utilization
     - 0, 52.3%
     - 0, 52.2%
   * - detailed route
     - 31 min on 8 threads
     - 82 min on 4 threads
   * - sign-off setup / hold WNS
     - -4.2 / -3.7 ps
     - +11.3 / -5.9 ps
   * - sign-off port skew, clock slew at TT
     - 46.4 ps, 65.0 ps
     - 21.5 ps, 39.1 ps
   * - sign-off drop on VDD / VSS
     - 0.893% / 1.199%
     - 0.335% / 0.300%
   * - sign-off electrical
     - pass
     - 1 pin 0.4 ps over its slew limit

The clock tree stage reports each gate's registers against the free ones (``build/acl_bank/cts.rpt``):

.. code-block:: text

   clock slow behind g_entry[3].u_slot_gate  pins  246  insertion  273.8 to  318.4 ps  skew   3.1 ps  mean  316.6 ps
   clock slow behind u_entry_gate            pins  246  insertion  275.6 to  327.9 ps  skew  11.5 ps  mean  321.0 ps
   clock slow behind u_fill_gate             pins   17  insertion  284.7 to  325.9 ps  skew   0.4 ps  mean  325.8 ps
   clock slow free                           pins 2928  insertion  274.1 to  349.6 ps  skew  37.4 ps  mean  324.5 ps
   clock fast behind u_entry_gate            pins  246  insertion  156.9 to  189.7 ps  skew  11.2 ps  mean  183.4 ps
   clock fast free                           pins 2928  insertion  157.7 to  215.6 ps  skew  36.7 ps  mean  191.2 ps
   clock slew register pins 4421   15.2 to  44.2 ps

After extraction the register mean at SS is 303 ps instead of 325, and the gated branches no longer sit on it: their SS means range from 287 ps (``u_entry_gate``) to 319 ps (the slot gates of entries 0 and 2). Why the placement estimate holds for the free tree better than for the gated subtrees was not measured.

Sign-off
--------

The whole run (``build/so_full``) took 46 minutes on 3 cores and ended in ``SIGNOFF FAIL``: 24 groups pass, among them DRC, LVS, routing, gate simulation and mutants. Clocks and drop meet every limit and failed only on their pending rows (below), setup passes at every corner (+11.3 ps at SS), and two items remain:

.. code-block:: text

   PASS  ir           drop/VDD 0.33 % (2.34 mV), drop/VSS 0.30 % (2.10 mV) at 40.5 mW
   OPEN  slack        fail hold/func/FF: -0.005904 ns (at least 0), g_entry[4].slot_q[101]$_DFF_P_/QN to
                      g_entry[4].u_ram_low/u_ram/wd_in[101]; 19 of 10179 endpoints miss, by 0.07029 ns in all
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst place2120/A 0.3204 ns (at most 0.32)

The clocks check failed only on its pending row, which nothing failed under any more. With the ``clocks`` and ``ir`` rows removed from ``signoff/pending``, ``signoff run signoff/acl_bank.toml --only clocks --out build/so_clocks`` passes all ten items: port skew at most 21.5 ps (limit 44.4 ps, ``wr_entry_q[76]`` at every corner) and clock slew 39.1 ps at TT (limit 60 ps, ``wr_entry_q[167]``). The registers' mean arrival from the clock pin is 283.1 ps at SS, 210.2 ps at TT and 169.4 ps at FF, within 2 ps of run 09's, so the top's allowance for the partition's insertion delay still holds. The ``ir`` row was removed for the same reason after the whole run, and that check was not run again.

The hold misses are mostly SRAM write data. In the flow's extraction (``build/acl_bank/final.rpt``, -9.3 ps) 21 of 22 failing endpoints are SRAM inputs, 18 of them on ``g_entry[4].u_ram_low``, whose clock pin comes out at 188.9 ps at FF against a register mean of 176.4 ps, while its write data starts from the slot registers of ``g_entry[4].u_slot_gate`` at 151 ps (early, with the derate). At the tree stage the same SRAM was clocked 10 ps before the mean at SS (313.4 against 323.8 ps). The slew miss is the net ``wr_entry_q[118]``, driven by ``_3523_`` (INVx2, RVT) to three slot registers and ``place2120``, 0.4 ps over the SDC's 320 ps. Both are small enough for the ECO stage, a few hold cells on the SRAM inputs of entry 4 and a stronger or faster flavour of ``_3523_``, and neither was attempted here.

Not checked
-----------

The drop was estimated before routing with a scratch OpenROAD script that feeds the grid at the sign-off sources and takes each instance's power from run 09's workload. It gave 6.22 and 8.39 mV on run 09's database, against sign-off's 6.25 and 8.39 mV, and 2.31 and 2.24 mV on the new tree stage. The script is not part of the flow. ``make bank-check`` passes on the new repair database. ``flow/clock_balance.tcl`` was not among the clock tree stage's inputs in ``mk/flow.mk`` for this run, so a change to it alone would not have run that stage again; it is now. The top was not rebuilt on the new partition.
