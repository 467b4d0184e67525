Integration
===========

The engine is delivered as one hard block, ``acl_engine``, which you place four times in the switch, once for each pipe pair. The block contains its four bank partitions, its SRAMs, its own clock trees and its power grid up to M9, and it has no parameters. E is fixed at synthesis (5), and the ``ID`` register reports it. Ports, registers and the behaviour at the ports are specified in "Interface", and the outline and grid in "Floorplan".

Each figure on this page names its run (``runs/``). Release 1.0 carries the hand-off views of run 24, which built both levels from an empty ``build/`` at ``bd4887c`` and passed sign-off at both. Most figures on this page were measured on run 21, an earlier build from empty whose flow differs from run 24's only in the top's ECO stage, which in run 24 buffered one select net in the merge. On run 24 the pin table (``make handoff-pins``) came out unchanged, and the hand-off check, the scan chains, the virus power and the drop gave run 21's figures within 0.2 ps and 0.1 mW, as ``runs/24-make-signoff.rst`` lists. The clock insertion and the derate raises of the timing views were not compared between the two runs. A few figures are older still, because they have not been measured on the build of run 21:

- The offset between the partitions' registers and the top's, the comparison of the SPEF with sign-off's extraction and the comparison of the flow's own top views with flat timing come from run 14.

The block is not signed off yet, and "Open items" at the end lists what that means for you.

Instantiation
-------------

Each instance serves two pipes. Connect the lower pipe of the pair to ``p0`` and the upper to ``p1``. Every instance has its own AHB-Lite slave port, with 4 KB of address space decoded on ``ahb_haddr[11:0]``. The example shows the first pair.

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

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Pins
----

The pin order was recorded at RTL freeze ("Specification", RTL freeze). Both pipes' key and result buses stand on the south edge in M5 around the centre. From west to east they are pipe 0's key valid, key bits 0 to 111, result valid, hit, error and action bits 0 to 31, then ``clk`` and ``rst_n``, then pipe 1 in the same order. ``hclk``, ``hresetn``, the AHB-Lite port and the test ports stand on the west edge in M4, from ``hclk`` in the north to ``scan_out[19]`` in the south. The south pins skip the M5 tracks under the spine's supply straps, so their pitch varies.

The table below is generated from the block's hand-off LEF of run 21 by ``make handoff-pins``. Every pin is 0.192 um long, and the LEF gives its exact shape.

.. include:: acl_engine_pins.inc

Clocks
------

You provide two clocks, each to its own pin:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - everything but the AHB-Lite slave, the partitions included
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - the AHB-Lite slave and its half of the handshake

The two clocks are asynchronous to each other, and every path between them passes the handshake's synchronizers. Each clock reaches the block's registers through the block's own tree. The insertion from the pin to the registers' clock pins, measured in the functional mode on the top of run 21 with the sign-off derates, is:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 20 20 20

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 3,112
     - 558.5
     - 450.8
     - 622.3
   * - ``clk``
     - TT
     - 3,112
     - 415.0
     - 348.7
     - 466.0
   * - ``clk``
     - FF
     - 3,112
     - 332.3
     - 289.2
     - 376.8
   * - ``hclk``
     - SS
     - 90
     - 277.2
     - 254.4
     - 295.2
   * - ``hclk``
     - TT
     - 90
     - 208.7
     - 196.9
     - 218.4
   * - ``hclk``
     - FF
     - 90
     - 170.4
     - 164.4
     - 175.6

These are the top's own registers. Each register's figure is the mean of its early and late arrival, as the port budgets count it, and the hand-off writes the same table to ``acl_engine_insertion.txt`` for every build. The partitions' registers are clocked from the same pin through the top's tree and their own. ``acl_bank_insertion.txt`` gives the partition's own share, from its clock pin to its 4,421 registers, as 283.7 ps at SS, 210.6 ps at TT and 169.7 ps at FF (means, run 21). In run 14 the partitions' registers came out 60 to 100 ps before the top's at SS. That offset has not been measured on the clock tree of run 21, and the skew across the hierarchy is listed under "Open items".

The port budgets below count from the mean. Your tree should therefore deliver the edge to the block's ``clk`` pin one mean insertion before it reaches your own registers on the pipe buses, and likewise for ``hclk``.

Resets
------

Each reset has its own pin and may be asserted without the other. Both pass through two-flop synchronizers inside the block, which ``test_mode`` bypasses.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What a reset of this domain alone does
     - First transfer taken after it
   * - ``rst_n``, at least three ``clk`` cycles low, asserted and released at any time
     - Discards every lookup in flight and drops keys while it lasts. Stops every fill, aborts every command, returns every register to its reset value (``LOOKUP_ENABLE`` to 0) and keeps the contents of every SRAM. Every AHB transfer that reaches the core meanwhile ends with ERROR and no effect.
     - If ``rst_n`` is sampled high at ``clk`` edge n and stays high, the first key accepted is the one sampled at edge n + 2. Its result has hit 0 and error 1 until software sets ``LOOKUP_ENABLE`` again. An AHB transfer that reaches the core while it leaves reset ends either with ERROR and no effect or with OKAY and its effect.
   * - ``hresetn``, at least three ``hclk`` cycles low, asserted at any time and released synchronously to ``hclk``
     - Returns both halves of the update handshake to idle and changes no register. A command that the core had already accepted finishes without an answer.
     - A transfer whose address phase is sampled at the first ``hclk`` edge with ``hresetn`` high is captured, held with ``ahb_hreadyout`` low until the slave's reset synchronizer and 6 more ``hclk`` cycles have passed, and then executed.

``hresetn`` must be released synchronously because the slave's data-phase registers take it directly, and the constraints time it like an AHB-Lite input. After a core reset, software restores the registers, commits again any bucket whose commit the reset interrupted, and then sets ``LOOKUP_ENABLE``. "Interface", Resets, gives the whole behaviour, and the bench runs ``reset_core`` and ``reset_ahb`` test each reset alone in mid-traffic.

Port budgets and timing exceptions
----------------------------------

The block meets these budgets at its pins in the functional mode. Each delay counts from the mean clock arrival at the block's registers (the insertion above), so the skew between your registers and the block's is yours. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Min
   * - ``p0_key*``, ``p1_key*`` (keys and their valid)
     - ``clk``
     - 400 ps
     -
     - 0
   * - ``p0_res*``, ``p1_res*`` (results)
     - ``clk``
     -
     - 445 ps
     - 0
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 800 ps
     -
     - 0
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 800 ps
     - 0

In shift mode the same budgets apply against the 10 ns clocks. The scan pins of chains 0 to 18 then get 400 ps in and 445 ps out against ``clk``, those of chain 19 get 800 ps each way against ``hclk``, and ``scan_en`` and ``test_mode`` are timed against both clocks. Measured at the pins, with T the period and L the mean insertion at a corner, an input of budget B may change from L to B + L after an edge at the block's clock pin. An output of budget B is held until L after the edge that launches it and is valid by T + L - B after that edge. ``acl_engine_integration.sdc`` in the hand-off states exactly that for each corner.

Every exception of the constraints, with its reason:

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Exception
     - Mode
     - Reason
   * - ``rst_n``: a bound of one clock period (888.8 ps, 10 ns in shift) without clock latency, and no hold check
     - both
     - The core reset is asynchronous to ``clk`` up to its synchronizer. The bound only keeps its wire short. In shift, ``test_mode`` bypasses the synchronizer and the pin reaches every register, within one shift period.
   * - Paths between ``clk`` and ``hclk``: a bound of 888.8 ps (10 ns in shift) without clock latency, and no hold check
     - both
     - The handshake holds its address and data while the request or the answer is high, and the far side samples them only after two synchronizer stages. The bound lets each bit settle before the synchronized level uses it. The clocks are asynchronous, so a hold check between them has no meaning.
   * - ``scan_en`` and ``test_mode`` held at 0
     - func
     - Held by case analysis, because functional operation has no shift and no test mode.
   * - ``scan_en`` and ``test_mode`` held at 1
     - shift
     - Held by case analysis, so that every register shifts, every clock gate passes the clock and the reset synchronizers are bypassed.
   * - No path from ``scan_in`` or to ``scan_out``
     - func
     - The scan data pins carry data only in shift, which times them at 10 ns. The partitions' timing views keep their scan arcs, which ``scan_en`` = 0 would otherwise cut.
   * - SRAM arcs derated by 10% early and late, instead of 5%
     - both
     - The SRAM models have a typical view only.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that the scan paths and the registers behind clock gates get hold repair, and drop only the setup checks of the test pins. The hand-off's constraints are those of sign-off, with the test pins held as above. Sign-off also lists eight AHB-Lite inputs that the slave ignores by design (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``) and the partitions' scan inputs in the functional mode, both with their reasons in ``signoff/acl_engine.toml``.

Scan
----

The block has 20 scan chains. Hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10 ns to shift them. Every chain holds registers of one clock only, at most 1,500 of them, and every scan flop (``SDFHx1``) inverts its bit, so a chain of odd length inverts the data.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 14 14

   * - Chains
     - Ports
     - Clock
     - Length
     - Data out
   * - 0 to 15, chain c of ``u_bank``\ b is 4b + c
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 1,105 (c = 0 to 2), 1,106 (c = 3)
     - inverted (c = 0 to 2), as is (c = 3)
   * - 16 and 17, the top's
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk``
     - 1,037 each
     - inverted
   * - 18, the top's
     - ``scan_in[18]``, ``scan_out[18]``
     - ``clk``
     - 1,038
     - as is
   * - 19, the top's
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 90
     - as is

The lengths are traced in the hand-off netlists of run 21 (``acl_engine.v`` and ``acl_bank.v``), in which the partition holds 4,421 scan registers and the top 3,202 of its own. They agree with the chains that the placement stage of both levels reported when it stitched them. ``make scan-shift`` shifts a pattern through every chain in simulation. The stock ASAP7 clock gate passes no clock in OpenSTA while ``test_mode`` holds its test enable at 1, so if you time shift mode in OpenSTA, mend its enabled fall arc as ``scripts/flat_timing.tcl`` does, or the registers behind the gates go untimed.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The power pins in the LEF are the block's M7, M8 and M9 supply straps where they reach the die edge. The grid inside the block is built for package bumps in a checkerboard on a 50 um pitch directly above it:

- The M9 straps run north to south, 2 um wide, in VDD and VSS pairs every 6.25 um. VDD lies on x = 26.5 + 6.25k um and VSS on x = 23.5 + 6.25k um.
- The M8 straps run west to east in the same pairs, VDD on y = 26.5 + 6.25k um and VSS on y = 23.5 + 6.25k um.
- The bumps stand on a 50 um grid starting 25 um from the lower left corner, VDD and VSS alternating in each row and column. In the row at y = 25 um the VDD bumps lie on x = 25, 125, 225 um and so on, and VSS on x = 75, 175 um and so on. The next row swaps them. Each bump lands on the M9 strap of its net beside it, 48 bumps for each net.

Your bumps, or a chip grid no weaker than them, must cover the whole block in this pattern. Sign-off's drop analysis of the block takes these 96 bumps as ideal sources (``signoff/acl_engine.sources.toml``).

The block takes the whole static drop limit from its bumps to its cells. That limit is 3% on each rail at 1.25 times the power-virus current, or 2.4% at the virus current itself, of which 1.6% is in the top's grid and 0.8% in a partition. Any drop ahead of the bumps, in the package, the bumps or a chip grid, adds to the block's own and must come out of the chip's budget, so you must deliver the supply at the bumps without drop. In run 21 the virus draws 219.0 mW by sign-off's power analysis (132.0 mW of it the SRAM estimates). Sign-off reads 1.535% on VDD and 1.366% on VSS in the top's grid at that current, within its 1.6%, and the project's flat analysis of both levels together reads 1.784% and 1.540% at 1.25 times it, within the 3%, worst at the top's clock root in the spine centre. The partition, fed where the top's M7 straps land on it, drops 0.441% on VDD and 0.416% on VSS at its own virus current (46.6 mW) in sign-off's analysis. In the flat analysis a partition's cells see up to 1.14% at 1.25 times the current, the top's grid included.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if they are out of date and then writes the views to ``build/handoff/``, one folder for the top and one for the partition as placed in it. ``make handoff-views`` writes them from the final databases already built. Nothing under ``build/`` is committed, so you rebuild the views with the same command. The files of ``acl_engine/`` are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - How it is made
   * - ``acl_engine.gds``
     - The final layout, with the partition's layout merged in.
   * - ``acl_engine.lef``
     - The abstract of the final database (``write_abstract_lef``, occupied layers bloated).
   * - ``acl_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in an OpenROAD session that has loaded that corner alone, from the final database and its parasitics, with the functional constraints as sign-off reads them. The port drivers are left out, because ``write_timing_model`` would add a driver's delay to every arc.
   * - ``acl_engine.v``
     - The final netlist, fillers, decaps and taps removed. It instantiates ``acl_bank`` four times.
   * - ``acl_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The parasitics of the final database. The kit has one set of extraction rules, so the three files are the same extraction under three names. They equal what sign-off extracts for each of its corners apart from the hierarchy divider (compared on run 14).
   * - ``acl_engine_func.sdc``, ``acl_engine_shift.sdc``
     - The constraints of each mode as sign-off reads them on the final database, written by the timer. Every port budget names the register whose clock arrival lies nearest the mean, so these files go with the netlist and parasitics.
   * - ``acl_engine_integration.sdc``
     - The functional budgets at the pins, for the timing views. These are the same constraints with every budget moved from that register to the clock pin by the mean insertion of the corner whose view is loaded. It takes the corner from the view's library name, or from ``acl_engine_corner`` if you set it. It also gives the view's cell its own early derate at that corner.
   * - ``acl_engine_insertion.txt``
     - The clock insertion table above, in the functional mode.

``acl_bank/`` holds the same files for the partition, except the integration constraints. The timing views carry only the functional mode. Time the shift mode on the netlists and parasitics with the shift constraints.

``write_timing_model`` gives every arc the delays without the 5% derates. Its delay arcs are kept as written, because your own derates reach them. Its setup and hold arcs are not reached by derates, so the hand-off replaces each of them by the margin of the worst path into the block with the derates, from the same session. Before it does so, the same paths without derates must reproduce the written arcs within 0.5 ps. In run 21 they matched within 0.00 ps, as the logs round it, in every view of both levels. The derates raised the setup and hold arcs of the views of run 21 by these amounts (``build/handoff/logs/``):

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 20 20

   * - View
     - Arcs raised
     - SS
     - TT
     - FF
   * - ``acl_engine``
     - 1,114
     - 17.5 to 44.1 ps
     - 13.1 to 31.2 ps
     - 10.5 to 24.0 ps
   * - ``acl_bank``
     - 1,584
     - 8.1 to 24.8 ps
     - 6.2 to 17.5 ps
     - 5.1 to 13.4 ps

The flow's own partition views, on which the top of run 21 is built, carry the same derates (1,588 arcs raised by 8.1 to 24.8 ps at SS), so the top's own timing of the partition ports includes them.

Each clock-to-output arc of the view holds the late arrival, in which every pin inside the block is taken at the high end of its capacitance range. An early path takes the low end, so at SS it is about 8% faster than the late arrival, not the 5% that the early derate gives. The integration constraints therefore set an early cell derate on the view's cell at each corner, and it replaces your own early derate on that cell. It is the early arrival with derates over the late arrival without them, averaged over the rising and falling edges at the 104 clocked outputs, and ``make handoff-views`` prints it. On the databases of run 30 it is 0.9195 at SS (0.9146 to 0.9227 by edge), 0.9219 at TT and 0.9245 at FF.

Each data input's setup arc is a table over the transition at that input, from an ideal edge to 80 ps, and every data input carries ``max_transition : 80.0``. Drive each input with an edge of 80 ps or faster at its pin, so that the view's setup figure holds there. Hold arcs are taken at the ideal edge, where data arrives earliest. In the partition views of run 23, an 80 ps edge lengthened the setup arcs by 16.9 to 31.0 ps at SS, 13.0 to 30.1 ps at TT and 9.6 to 27.6 ps at FF. Before this, the views held one setup figure taken at the ideal edge, and the top of run 21 drove partition inputs at up to 409 ps, so flat timing missed setup by 31.3 ps where the top's own timing on the views passed.

``make handoff-check`` times the top's ports from ``acl_engine_ss.lib`` and ``acl_engine_ff.lib`` with the integration constraints, each in a fresh OpenSTA session, and compares every port's worst setup and hold slack with the flat routed top (both levels' final netlists and parasitics, read as ``make flat-timing`` reads them). The flat figures are first put on the view's footing. They are taken without reconvergence credit, which the view cannot carry to your launch clock, and each budget is moved from the flat session's reference register to the mean insertion. The tolerance is 10 ps at every port. ``make handoff-check-wrong-view`` gives the check the FF view in place of the SS one and passes only if the check then fails on the port figures.

The check on the databases of run 30 gives, as the largest difference of view slack minus flat slack at any port of the group (positive where the view is optimistic):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``p0_key*`` (113)
     - -4.7 ps
     - 2.2 ps
     - -2.2 ps
     - 1.1 ps
   * - ``p1_key*`` (113)
     - -4.7 ps
     - 2.9 ps
     - -2.3 ps
     - 1.1 ps
   * - ``p0_res*`` (35)
     - 6.3 ps
     - -4.6 ps
     - 2.8 ps
     - -1.9 ps
   * - ``p1_res*`` (35)
     - 6.3 ps
     - -7.3 ps
     - 2.8 ps
     - -3.1 ps
   * - AHB-Lite inputs and ``hresetn`` (52 with a path)
     - -6.2 ps
     - 4.1 ps
     - -2.6 ps
     - 1.6 ps
   * - AHB-Lite outputs (34)
     - 8.0 ps
     - -8.1 ps
     - 3.2 ps
     - -3.7 ps

Every figure is within the tolerance, so ``make handoff-check`` passes. With the global early derate of 0.95 on the view's cell, the same databases gave the result outputs' hold 19.1 ps of optimism at SS and 9.5 ps at FF, and the check failed at SS. Two smaller differences remain at the outputs. The view's arcs are taken at an ideal edge on the clock pin, while flat timing has the driving buffer's edge there, so the view is up to 8.0 ps optimistic on setup and about 4 to 5 ps pessimistic on hold at SS. One derate also serves outputs whose own ratios differ by up to 0.9%, which is about 3 ps either way at SS. ``rst_n`` is not compared, because its bound is a path delay and not a budget. Given the FF view in place of the SS one, the check fails in all twelve groups, by 91.2 to 380.1 ps, so ``make handoff-check-wrong-view`` passes.

Compared the same way at SS in run 14, the views that the flow itself writes for the top (``make top-abstract``) were up to 57.1 ps optimistic on the key inputs, because they had no derates in their setup and hold arcs, and 253.5 ps pessimistic on ``hresetn``, because they are written with the test pins free and so include the path through the reset synchronizer's test bypass. The flow's top views of run 21 carry the derates, and this comparison has not been repeated on them.

Open items
----------

Both levels pass sign-off in run 24, but the views are not fit for chip timing of the paths below until these misses are closed. Every miss stands in ``signoff/pending`` with its figure, and the README lists what is open. The figures below come from run 24, the build that the hand-off carries, unless a line names run 21.

- Timing inside the block: sign-off meets setup and hold at SS, TT and FF, but flat timing of both levels misses setup by 31.5 ps at SS on 32 paths into the partitions, and the skew across the hierarchy is 180.9 ps at SS and 108.2 ps at FF against 100 ps.
- The LEF's power pins (run 21) are only the straps' ends at the die edge. The M9 straps under the bumps are in the layout but not pins along their length, so a router that connects to pins alone reaches only their ends.
- The result outputs' hold is up to 20.0 ps optimistic in the timing views at SS and 10.0 ps at FF (runs 21 and 24), as "Hand-off views" describes.
- SRAM timing and power in every view rest on the kit's fake SRAM models, which have a typical view only, and are estimates.
