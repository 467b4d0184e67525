Specification
=============

The ACL lookup engine classifies packets for a switch with eight pipes. The switch has four engines, one for each pipe pair. Each pipe sends a 112-bit key, the two pipes of a pair in alternate cycles, and the engine returns the 32-bit action of the matching rule with the lowest priority value on that pipe's result port 14 cycles later. The engine needs no TCAM. Rules live in SRAM buckets. Each key is hashed twice, and each hash picks a logical bucket in one of two bank pairs. An indirection table maps each logical bucket to a physical row, so you rewrite a bucket in a free row and switch it in with one pointer write. Software programs the rules through an AHB-Lite slave.

The ports, registers, commands, results and resets are specified in "Interface".

Sizes
-----

An entry holds a 112-bit value, a 112-bit mask, a 12-bit priority and a valid bit. These 237 bits take 9 SEC-DED check bits, which gives a 246-bit code word. Entry e of a row is stored across bank SRAMs 2e and 2e+1, whose 256 bits leave 10 bits unused and written 0. A row holds E entries and is one bucket.

E is ``ENTRIES_PER_ROW`` in ``acl_pkg``. It is set once, from the trial synthesis cell counts, to a value from 3 to 5, so that the four partitions and the top together come nearest the planned 108,000 cells. Capacity, macro count and outlines follow from E. Throughput and latency do not.

The trial synthesis (ORFS with the project's settings, slow corner, before scan and placement) gave these counts. The top was counted at E = 4, with the partitions and SRAMs as black boxes; its own logic grows by a few hundred cells at E = 5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - E = 3
     - E = 4
     - E = 5
   * - One partition
     - 8,779
     - 11,250
     - 13,842
   * - Four partitions and the top (15,358 at E = 4)
     - 50,474
     - 60,358
     - about 71,000

Every setting stays below the plan's 108,000, because the partitions synthesize to about half of the planned 24,000 cells. E = 5 comes nearest, so E is 5. No logic is added to reach a size.

Each bank has 2E ``fakeram_256x128`` SRAMs of 256 rows. A bank pair has 512 physical rows, one indirection table and one action store. A table holds 256 logical buckets, so only 256 rows of a pair are live at once and the others are shadow rows for updates. The engine therefore has 1,024E physical rule slots, of which 512E are live. An action is 32 bits with 7 check bits, stored in one ``fakeram7_2048x39`` word for each physical slot {bank, row, entry}. A pair has 512E slots, so at E = 5 it needs two action SRAMs. The engine gives each bank partition its own action SRAM: ``u_act``\ N holds the actions of ``u_bank``\ N at address {row, entry}, with a 3-bit entry field (256 x 8 = 2,048 words, entries 0 to E-1 used). Pair A uses ``u_act0`` and ``u_act1``, pair B ``u_act2`` and ``u_act3``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - E = 3
     - E = 4
     - E = 5
   * - Bank SRAMs (``fakeram_256x128``)
     - 24
     - 32
     - 40
   * - Indirection tables (``fakeregfile_128x64``)
     - 2
     - 2
     - 2
   * - Action SRAMs (``fakeram7_2048x39``)
     - 2
     - 2
     - 4
   * - Macros in all
     - 28
     - 36
     - 46
   * - Physical rule slots
     - 3,072
     - 4,096
     - 5,120
   * - Live rules
     - 1,536
     - 2,048
     - 2,560
   * - Row buffer flops in each partition (E x 246)
     - 738
     - 984
     - 1,230
   * - SRAM power under the virus (estimate)
     - 80 mW
     - 104 mW
     - 132 mW

At E = 4 the plan counts 24,000 cells in each partition and 12,000 in the top, 108,000 in all, at synthesis. The spine's repeaters, about 3,000 to 4,000, are counted separately at placement.

Units and pipeline
------------------

The engine has two levels. ``acl_bank`` is one bank with its SRAMs, row buffer, ECC correction, ternary compare and priority select. It is hardened once and placed four times as ``u_bank0`` to ``u_bank3``. ``acl_engine`` is the top. Its front end masks and hashes each key, its indirection tables ``u_ind0`` and ``u_ind1`` map buckets to rows, its merge picks the winner and reads the action from the winning partition's action SRAM (``u_act0`` to ``u_act3``), and its update engine serves the AHB-Lite port. Pair A is ``u_bank0`` and ``u_bank1`` with table 0 and ``u_act0`` and ``u_act1``. Pair B is ``u_bank2`` and ``u_bank3`` with table 1 and ``u_act2`` and ``u_act3``.

One key enters in each cycle and probes one bank of each pair. The pipeline registers it at these clock edges:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Place
     - Work
   * - 1
     - Front end, spine centre
     - Key and valid registered at the ports
   * - 2
     - Front end
     - Key ANDed with each table's hash mask and hashed by two CRCs. The low 8 bits of each CRC are a logical bucket, and each indirection table samples its row address
   * - 3
     - Indirection tables
     - Pointer half selected, corrected and registered
   * - 4
     - Partition input
     - Key, row and lookup valid registered at the spine edge of the probed bank of each pair
   * - 5
     - Partition
     - Bank chooses between lookup and update write, and its SRAMs sample the address
   * - 6
     - Partition
     - Read row registered beside the SRAMs
   * - 7
     - Partition
     - Syndrome of every entry
   * - 8
     - Partition
     - Entries corrected and compared with the key
   * - 9
     - Partition output
     - Priority select, hit, priority and entry registered at the ports
   * - 10
     - Merge input, spine centre
     - Partition results registered as they arrive from the partition leg
   * - 11
     - Merge, spine centre
     - Probed bank of each pair taken, the pair winners compared, the action address registered
   * - 12
     - Action SRAM
     - The winning partition's action SRAM samples the address
   * - 13
     - Merge, beside the action SRAM
     - Action corrected and registered
   * - 14
     - Merge, result ports
     - Result registered at the ports

The latency is 14 cycles, and the limit is 15. The plan started at 13 cycles with two spare cycles kept for repair after layout. The first placement of the top at E = 5 missed setup by 141.5 ps at the merge compare, because the partition legs grew to about 560 um and the compare followed them in the same cycle, so one spare cycle was spent on edge 10 (see the run records). One spare cycle is left. The 12-cycle drain of a commit covers the 10 cycles from pointer read (edge 2) to action read (edge 12).

The update protocol and its model check are described in "Update protocol".

Transport legs
--------------

Each transport between the spine centre and a partition or an action SRAM has a cycle of its own. The lengths follow from the outlines in "Floorplan".

Partition legs (edges 4 and 10)
   At E = 4 the four partitions, about 205 um wide with 10 um channels, span 4 x 205 + 3 x 10 = 850 um centred on the spine. The far end of an outer partition is 425 um from the centre, and its ports lie about 25 um from the centre's logic across the spine. The leg is therefore at most about 450 um, or about 270 ps of repeated wire. After clock to output, setup, uncertainty and skew, about 380 ps of the period would be left for the merge compare in the same cycle. At E = 5 each partition gains one column group, and the outlines frozen with the RTL put the farthest partition port about 560 um from the spine centre, as derived in "Floorplan" (section "Port budgets"). That length, not the E = 4 estimate, sets the partition port budgets.

Action SRAM legs (edges 12 and 14)
   ``u_act0`` stands at the west end of the 925 um top with its pins facing east, so its pin edge is about 462 - 20 = 442 um from the centre. Its address, enable and clock pins lie 140 to 165 um up that edge, which gives about 442 + 165, or 610 um. At E = 5 the ends move out by about 95 um, and the leg is about 700 um. ``u_act1`` stands beside ``u_act0``, and ``u_act2`` and ``u_act3`` are the mirror image at the east end.

The action SRAM legs are budgeted at SS as follows, in picoseconds:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 610 um, E = 4
     - 700 um, E = 5
   * - Register clock to output (``SDFHx1``)
     - 70
     - 70
   * - Repeated wire at 60 ps for each 100 um
     - 366
     - 420
   * - SRAM setup (fake SRAM model, estimate)
     - 50
     - 50
   * - Setup uncertainty
     - 30
     - 30
   * - Core clock skew across the hierarchy
     - 100
     - 100
   * - Total
     - 616
     - 670

The 670 ps budget leaves about 220 ps of the 888.8 ps period for the 5% OCV derate and for error in the wire estimate. The return leg at edge 14 ends at a result register, whose setup is below the SRAM's, so the same budget covers it.

Memories and wrappers
---------------------

Every SRAM, clock gate and synchronizer is instantiated through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 22 28 16 34

   * - Wrapper
     - Cell or macro
     - Size (um)
     - Use
   * - ``acl_bank_ram``
     - ``fakeram_256x128``
     - 16.72 x 84
     - Half of each entry, 2E in each partition
   * - ``acl_pointer_ram``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - Indirection tables, two pointers a row, separate read and write ports
   * - ``acl_action_ram``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - Action stores ``u_act0`` to ``u_act3``
   * - ``acl_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     -
     - Clock gates, test enable on ``test_mode``
   * - ``acl_sync``, ``acl_reset_sync``
     - Two flip-flops
     - 
     - Handshake and reset synchronizers

The bank SRAMs have every signal pin on the west edge in M4, and the action SRAMs have their address, enable and clock pins 140 to 165 um up their pin edge. The kit's SRAMs are fake models with one typical timing view for every corner and abstract power, so every figure that rests on them (SRAM access, setup and power) is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Clock
     - Period in ``func``
     - In ``shift``
     - Domain
   * - ``clk``
     - 888.8 ps (1.1251 GHz)
     - 10 ns
     - Everything but the AHB-Lite slave
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - AHB-Lite slave and its half of the handshake

The SDC name of each clock equals its port. The two clocks meet only in the four-phase handshake of the update engine, whose request and answer pass through two-flop synchronizers while the address and data are held.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, ``scan_en`` is 1 and ``test_mode`` is 1 for sign-off, while the flow leaves ``test_mode`` free (see Test). Both modes are timed at these corners, with derates of 5% early and late for OCV, a setup uncertainty of 30 ps and a hold uncertainty of 10 ps on both clocks:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Supply and temperature
     - Checks
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - FF
     - 0.77 V, 0 C
     - Hold
   * - TT
     - 0.7 V, 25 C
     - Power and IR drop

The SRAMs have one timing view for every corner, so their arcs take a 10% derate instead of 5%.

The core clock's skew across the hierarchy is at most 100 ps, measured flat. The top's tree allows for each partition's insertion delay. The port budgets are given in "Floorplan".

Each level's tree is built from its ``clk`` port with BUFx12 cells. The SRAM clock pins are taken off the net before the tree is built and each gets a buffer of its own beside the pin, driven from a buffer beside a tapped tree net that clocks it with the registers' mean. At the top, the partitions are driven from the port through their own repeaters and padded, so that their registers (285 ps behind the pin at SS) line up with the top's; each clock gate is hung on the register tree through two buffers of its own; and every leaf of the register tree is padded to the latest leaf's mean, because the tree builder alone spreads the top's registers over about 200 ps along the die's width.

Resets
------

No ASAP7 scan flip-flop has an asynchronous reset, so every flip-flop has a synchronous reset or none. ``rst_n`` and ``hresetn`` each pass through a two-flop synchronizer (``acl_reset_sync``), which ``test_mode`` bypasses. The partitions receive the synchronized core reset. No register takes a reset port directly. ``ahb_hreadyout`` is the slave's ready register ORed with the inverted ``hresetn``, so it is high throughout an AHB reset and at power-up. The AHB-Lite slave takes an address phase while its synchronized reset is still asserted, so that the first transfer after ``hresetn`` is released is not lost.

A core reset alone discards lookups in flight, aborts commands, clears ``LOOKUP_ENABLE`` and answers the AHB side with ERROR. It keeps the contents of every SRAM. An AHB reset alone returns the handshake to idle and changes no register. The exact rules are given in "Interface".

Test
----

Full scan replaces every flip-flop by ``SDFHx1_ASAP7_75t_R``. That cell has a QN output only, so every flop in a chain inverts its bit, and a pattern comes out of a chain of odd length inverted. A chain holds flops of one clock domain and at most 1,500 of them. Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top's own chains and its scan port numbering are given in "Interface".

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside ``acl_clock_gate``, with ``test_mode`` on their test enable. With ``test_mode`` at 1 every gate passes the clock and the reset synchronizers are bypassed, so the scan ports control every flop's clock and reset.

The flow's shift constraints leave ``test_mode`` free, while sign-off's shift mode holds it at 1. OpenSTA propagates no clock through an ICG whose test enable is held at a constant 1. With ``test_mode`` held, the registers behind each gate would have no clocked shift paths, and the flow could not repair their hold. Sign-off's mode follows the definition of ``shift`` above and leaves those paths untimed. To cover them, a project script times ``shift`` with ``test_mode`` free on the final extracted netlists of both levels at SS and FF, and fails on any violation or any scan flop without a clock.

Power
-----

The static IR-drop limit is 3% on each rail at 1.25 times the power-virus current, at every instance. Static drop scales with current, so the limit is 2.4% at the virus current itself, which is the current that the analysis uses. The drops of the top and a partition add, so the limit is shared between the levels:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Path
     - Share at virus current
     - At 0.7 V
   * - Bumps to the partition pins and the top's own cells
     - 1.6%
     - 11.2 mV
   * - Partition pins to the partition's cells
     - 0.8%
     - 5.6 mV
   * - Bumps to any cell, flat analysis
     - 2.4%
     - 16.8 mV

VDD and VSS bumps form a checkerboard on a 50 um pitch and are the sources of the top's analysis. A partition is analysed in place, with its sources where the top's M7 straps land on its M6 straps. A flat analysis of the top and the partitions together checks the whole 2.4%. The grid itself is described in "Floorplan".

The activity comes from the testbench's workload run (``test=workload``) at TT. Both pipes send keys in every slot with toggling data, and a repeating fill on all four partitions writes every bank that the lookups leave idle. Every bank SRAM is then read or written in every cycle.

Each SRAM counts with the estimate alone, 3 mW for each ``fakeram_256x128`` and 2 mW for each other SRAM, as if read in every cycle. The kit's fake SRAM Liberty already charges 1.345 pJ on every rising and falling clock edge (3 mW for each clock pin at 1.125 GHz), and sign-off adds its own macro power. Read as shipped, a bank SRAM would count 6 mW and an indirection table about 8 mW. Power analysis and sign-off therefore read run-time copies of the three SRAM Liberty files with the internal power removed. A script writes the copies under ``build/`` from the kit's files, and they are never committed.

Threshold voltages
------------------

Cells come from three threshold flavours, taken in the order LVT, RVT, SLVT. SLVT cells must be at most 32% of the instances of each level, counted by a project script on the final netlist.

Verification plan
-----------------

The reference model and this specification come before the RTL. The self-checking testbench drives both pipes and the AHB-Lite port and checks every result, register read and transfer response against the reference model. Its runs are named ``test=...``, and those that cover review findings are listed in "Design review".

The workload run (``test=workload``) keeps both pipes busy in alternate cycles while a repeating fill writes the idle banks. It prints ``FIGURE results_per_cycle``, which must be at least 1.0, and ``FIGURE latency_cycles``, which is 14 and must not exceed 15. It fails if any bank SRAM is neither read nor written in a cycle of the virus window, and its activity is the virus for power.

The partition has a bench of its own (``tb/acl_bank_tb.sv``) that drives its ports directly, for what the engine's ports cannot show. ``test=offers`` holds commit offers against lookups and checks ``slot_wrote``, which the top leaves open, in every cycle. ``test=errors`` writes entry words with up to three inverted bits through ``wr_entry`` and checks each lookup and both error flags against the code in "Interface" (Error injection). Sign-off counts this bench for coverage and mutants but not at a release, and ``make sim`` runs it as ``bank_offers`` and ``bank_errors``.

Every check below fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Check
     - What it shows
     - Where it runs
   * - Testbench on RTL
     - Every run passes against the reference model
     - CI
   * - Murphi models
     - The update protocol's messages, and the lookup pipeline cycle by cycle against updates, keep ownership, data and order and cannot deadlock. Each counterexample becomes a testbench run
     - ``make model``
   * - Coverage and mutants
     - Line and branch coverage of the RTL, and mutants caught by the testbench. A surviving mutant gets a better test
     - CI (mutants from the first passing testbench, coverage from RTL freeze)
   * - Gate-level runs
     - Every testbench run passes on the synthesized and the final netlists
     - ``make signoff``
   * - Equivalence
     - RTL and netlists of each level are equivalent
     - ``make signoff``
   * - Scan shift simulation
     - A pattern shifted through every chain of both levels' final netlists comes out after the chain's length, inverted for an odd length
     - ``make signoff``
   * - Four-state simulation (Icarus)
     - With SRAMs and flops starting unknown, no control output (``pN_res_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is unknown after reset
     - ``make signoff``
   * - Shift timing with ``test_mode`` free
     - No setup or hold violation and no unclocked scan flop, both levels, SS and FF
     - ``make signoff``
   * - Flat timing
     - Top and partitions timed together in both modes at SS and FF
     - ``make signoff``
   * - Skew across the hierarchy
     - Core clock skew at most 100 ps, measured flat
     - ``make signoff``
   * - Utilization
     - (standard cells + macros) / core area is 52% in each partition, on the routed database
     - CI (placed), ``make signoff`` (routed)
   * - SLVT share
     - At most 32% of instances at each level
     - ``make signoff``
   * - Channel widths
     - At most 10 um between partitions
     - CI (placed), ``make signoff``
   * - Pin sides
     - Every port on the side and in the order given in "Floorplan"
     - CI (placed), ``make signoff``
   * - Flat IR drop
     - At most 2.4% at the virus current from the bumps to any cell
     - ``make signoff``
   * - Sign-off
     - ``signoff run`` for ``acl_bank`` and ``acl_engine``, with the specification's limits in ``signoff/``
     - CI (``--only lock,design,bench`` and ``--early``), ``make signoff`` (all)

A miss that is not yet fixed stands in ``signoff/pending`` with its figure. The design is signed off when one ``make signoff`` run gives SIGNOFF PASS at both levels and every script above passes.

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. The RTL itself last changed in commit ``daa6b49`` (the merge input register that made the latency 14), and ENTRIES_PER_ROW is 5. Later RTL changes need a reason from a report, a review or a failing test, and are made as a patch of the frozen design.

Since the freeze the merge resets each pair's corrected and uncorrectable entry flags at edge 10. Without that reset, a ``rst_n`` pulse that covers one edge in test mode let the flags of a discarded lookup reach the event counters after the reset (``test=test_mode_one_edge_reset``, which read ``ENTRY_CORRECTED`` and ``ENTRY_UNCORRECTABLE`` at 2 where the reset clears them).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization, routed
   * - ``acl_bank``
     - 258.822 x 136.080
     - 254.502 x 131.760
     - 52.3% (``scripts/check_floorplan.tcl`` on ``final.odb``, run 09)
   * - ``acl_engine``
     - 1190.808 x 205.200
     - 1186.488 x 200.880
     - no target at the top

The top's south edge carries, west to east from x = 515.76 um to 675.36 um: ``p0_key_valid``, ``p0_key[0]`` to ``p0_key[111]``, ``p0_res_valid``, ``p0_res_hit``, ``p0_res_error``, ``p0_res_action[0]`` to ``p0_res_action[31]``, ``clk``, ``rst_n``, ``p1_key_valid``, ``p1_key[0]`` to ``p1_key[111]``, ``p1_res_valid``, ``p1_res_hit``, ``p1_res_error`` and ``p1_res_action[0]`` to ``p1_res_action[31]``.
