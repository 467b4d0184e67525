Integration
===========

The engine is delivered as one hard block, ``acl_engine``, which you place four times in the switch, once for each pipe pair. The block contains its four bank partitions, its SRAMs and its own clock trees and power grid up to M9. It has no parameters. E is fixed at synthesis, and the ``ID`` register reports it. Ports, registers and reset behaviour are given in "Interface", and the outline, grid and port budgets in "Floorplan".

Hand-off views
--------------

``make handoff`` runs every flow stage that is out of date and writes the views to ``build/handoff/``. Nothing under ``build/`` is committed, so you rebuild the views with the same command.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - File
   * - Layout
     - ``acl_engine.gds``
   * - Abstract
     - ``acl_engine.lef``
   * - Timing model at SS (0.63 V, 100 C)
     - ``acl_engine_ss.lib``
   * - Timing model at FF (0.77 V, 0 C)
     - ``acl_engine_ff.lib``
   * - Timing model at TT (0.7 V, 25 C)
     - ``acl_engine_tt.lib``
   * - Netlists of the top and the partition
     - ``acl_engine.v``, ``acl_bank.v``
   * - Parasitics of the top and the partition
     - ``acl_engine.spef``, ``acl_bank.spef``
   * - Constraints by mode
     - ``acl_engine_func.sdc``, ``acl_engine_shift.sdc``

The timing models and parasitics include the kit's fake SRAM models, so SRAM access, setup and power in them are estimates.

Instantiation
-------------

Each instance serves two pipes. Connect the lower pipe of the pair to ``p0`` and the upper to ``p1``. Every instance has its own AHB-Lite slave port, 4 KB of address space decoded on ``ahb_haddr[11:0]``. The example shows the first pair.

.. code-block:: systemverilog

   acl_engine u_acl_pair0 (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
     .p0_key_valid   (pipe0_key_valid),
     .p0_key         (pipe0_key),
     .p0_res_valid   (pipe0_acl_valid),
     .p0_res_hit     (pipe0_acl_hit),
     .p0_res_error   (pipe0_acl_error),
     .p0_res_action  (pipe0_acl_action),
     .p1_key_valid   (pipe1_key_valid),
     .p1_key         (pipe1_key),
     .p1_res_valid   (pipe1_acl_valid),
     .p1_res_hit     (pipe1_acl_hit),
     .p1_res_error   (pipe1_acl_error),
     .p1_res_action  (pipe1_acl_action),
     .hclk           (fabric_hclk),
     .hresetn        (fabric_hresetn),
     .ahb_hsel       (acl0_hsel),
     .ahb_haddr      (fabric_haddr[11:0]),
     .ahb_htrans     (fabric_htrans),
     .ahb_hwrite     (fabric_hwrite),
     .ahb_hsize      (fabric_hsize),
     .ahb_hburst     (fabric_hburst),
     .ahb_hprot      (fabric_hprot),
     .ahb_hwdata     (fabric_hwdata),
     .ahb_hready     (fabric_hready),
     .ahb_hrdata     (acl0_hrdata),
     .ahb_hreadyout  (acl0_hreadyout),
     .ahb_hresp      (acl0_hresp),
     .scan_en        (scan_en),
     .test_mode      (test_mode),
     .scan_in        (acl0_scan_in),
     .scan_out       (acl0_scan_out)
   );

Clocks and resets
-----------------

You provide two clocks:

- ``clk`` at 888.8 ps (1.125 GHz), the clock of the pipes' key and result buses.
- ``hclk`` at 2.0 ns, the AHB-Lite fabric clock, asynchronous to ``clk``.

In scan shift both clocks run at 10 ns. The block's insertion delay from each clock port is given in its timing models.

``rst_n`` may be asserted and released at any time, because it is synchronized inside. ``hresetn`` may be asserted at any time but must be released synchronously to ``hclk``, because the AHB-Lite address-phase capture takes it directly and the constraints time it as an ``hclk`` input. Neither reset needs the other. After a core reset, software restores the registers and sets ``LOOKUP_ENABLE``, as described in "Interface". Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Pins
----

Both pipes' key and result buses are on the south edge around the centre, in the pipes' pin order, which "Specification" records under RTL freeze: pipe 0's key valid, key bits 0 to 111, result valid, hit, error and action bits 0 to 31, then ``clk`` and ``rst_n``, then pipe 1 in the same order, west to east. ``clk`` and ``rst_n`` enter at the south centre. The AHB-Lite port, ``hclk``, ``hresetn`` and the scan ports are on the west edge. Pin coordinates are in the LEF.

Scan chains
-----------

The block has 20 scan chains, numbered on ``scan_in[19:0]`` and ``scan_out[19:0]`` as given in "Interface". Every chain holds flops of one clock and at most 1,500 of them, and every flop inverts its bit. In shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Chains
     - Clock
     - Length in flops
   * - 0 to 15, four in each partition
     - ``clk``
     - 1,105, 1,105, 1,105 and 1,106 in each partition
   * - 16 to 18, top
     - ``clk``
     - 1,017 each
   * - 19, top
     - ``hclk``
     - 90

The lengths are those of the placed databases of the current trial runs (``runs/``). They will be recorded again from the final netlists, and no scan shift simulation has been run yet.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its power pins are its M9 straps, described with the grid in "Floorplan". The top's M8 and M9 straps feed M7 straps that land on the partitions' M6 straps. The block's IR drop is to be analysed with VDD and VSS bumps in a checkerboard on a 50 um pitch landing on the M9 straps, so your bumps, or a chip grid no weaker than that, must cover the whole block.

The block takes the whole static IR-drop limit from its power pins to its cells. At 1.25 times the power-virus current that is 3% on each rail, and at the virus current it is 2.4%, of which 1.6% is in the top's grid and 0.8% in a partition. The analysis treats the bumps as ideal sources. Any drop before the block's pins, in the package, the bumps or a chip grid, adds to the block's own and must come out of the chip's budget. The virus current will be recorded with the power analysis in ``runs/``; no power or IR-drop analysis has been run yet.

Known limitations
-----------------

The SRAM timing and power figures rest on the kit's fake SRAM models and are estimates. The block is not signed off. Both levels reach GDS and a whole sign-off run in the first pass, and every miss stands in ``signoff/pending`` with its figure; the README lists what is open. The views that ``make handoff`` writes come from that pass and are not fit for chip timing until the misses are closed.
