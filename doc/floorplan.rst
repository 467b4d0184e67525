Floorplan
=========

The bank partition ``acl_bank`` is a rectangle with its bank SRAMs in one row along the north edge and every port on the south edge, which faces the top's spine. The band between the SRAM row and the south edge holds the key pipeline, the row buffer, the address and write selection, the priority select and the port registers. The same hardened block is placed four times at the top, all in R0, so everything below holds for ``u_bank0`` to ``u_bank3`` alike.

The partition's floorplan is built by ``make bank-floorplan`` (flow/acl_bank/floorplan.tcl), with its sizes in flow/acl_bank/settings.tcl. No outline is typed in: the script measures the synthesized netlist and the SRAM's LEF, and derives the outline as described here. The figures below are those of the current RTL, at ``ENTRIES_PER_ROW`` (E) = 5.

SRAM row
--------

Each entry e of a row occupies SRAMs 2e and 2e+1 (``fakeram_256x128``, 16.72 x 84 um, every signal pin on the west edge in M4). The two SRAMs of an entry form a column group. SRAM 2e is mirrored (MY) so that its pins face east, and SRAM 2e+1 stands in R0 with its pins facing west. Between them lies a logic channel of 14 um, which holds the entry's read register, syndrome, correction and compare, between the two halves of the word they serve.

The flow finds the SRAMs by their master, never by instance name. It groups them by the scope of their wrapper (``acl_bank_ram``), takes the groups in the dictionary order of their names as entries 0 to E-1 from west to east, and tells the halves apart by connectivity: SRAM 2e+1 is the one whose spare write bits (``wd_in[127:118]``) are tied low.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Value
     - Source
   * - SRAM width, height
     - 16.72 um, 84 um
     - LEF
   * - Logic channel inside a group
     - 14.0 um
     - settings
   * - Halo (keep-out) around every SRAM
     - 2.16 um
     - settings
   * - Group pitch, 2 x 16.72 + 14 + 2 x 2.16
     - 51.76 um
     - derived
   * - Core width, 5 x 51.76 - 2 x 2.16, rounded up to the 0.054 um site
     - 254.502 um
     - derived

The outer SRAMs stand flush with the west and east core edges, and neighbouring groups stand back to back, with their pinless edges two halos apart. The SRAM tops are flush with the core's north edge, so that no short row is left above them. Each SRAM has a hard placement blockage over its outline and halo, and the rows under it and its halo are cut when taps are inserted. The 14 um channel keeps 9.68 um of rows between the halos.

Outline
-------

Utilization in this project is (standard cells + macros) / core area, and the partition targets 52%. The placement stage replaces every register by the scan flop ``SDFHx1``, so the floorplan counts each register at the area of its scan twin. The clock tree, timing repair and hold buffers are added after the floorplan, so the standard cells are sized at 1.30 times their synthesized area (``cell_growth``). That is the growth of the first routed partition, from 2,677 um2 at synthesis to 3,491 um2 after global route. Taps are not counted.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value at E = 5
   * - Synthesized standard cells, registers counted as ``SDFHx1`` (4,421 registers)
     - 2,676.9 um2
   * - Standard cells after growth, 2,676.9 x 1.30
     - 3,480.0 um2
   * - Ten SRAMs
     - 14,044.8 um2
   * - Core area at 52%, (3,480.0 + 14,044.8) / 0.52
     - 33,701 um2
   * - Core height, 33,701 / 254.502 = 132.42 um, to the nearest 2.16 um
     - 131.76 um (61 steps)
   * - Core, die (2.16 um margin on every side)
     - 254.502 x 131.760 um, 258.822 x 136.080 um

The core height is a multiple of 2.16 um, the common step of the 0.27 um rows and the 0.048 um M4 tracks, so that the SRAMs' M4 pins stand on the track grid with their tops at the core edge. Because the height is rounded to the nearest step, the floorplan's utilization lies within half a step (about 1%) of the target. The planned utilization of this core is 52.3% (3,480.0 + 14,044.8 over 33,533 um2), and the check reads 53.1% on the routed database of run 15.

The outline is frozen with the RTL at these sizes, as the plan's RTL freeze table gives them, and sign-off's die area goal of at most 35,221 um2 is the area of this die. Because the script derives the height from the synthesized area, a later synthesis would move it. The floorplan check therefore holds the die and the core to the frozen sizes and fails when the flow derives any other (see "Checking the floorplan"). To change the outline, you must change the frozen sizes in scripts/check_floorplan.tcl and in the plan together.

Ports and pin band
------------------

All 424 signal ports lie on the south edge in M5, one pin a port, in the order of the spine's buses from west to east: the key group (``key_valid``, ``key_row``, ``key``), the write group (``wr_load``, ``wr_entry_sel``, ``wr_entry``, ``wr_commit``, ``wr_row``, ``wr_fill_start``, ``wr_fill_stop``, ``wr_fill_repeat``, ``wr_fill_last``), the slot group and the result group. Each bus runs from bit 0 in the west. The test ports, ``clk`` and ``rst_n`` are inserted as one cluster in the middle of that sequence (``scan_in``, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``, ``scan_out``), so that the clock enters at the centre of the partition and its tree is balanced from there. The cluster falls inside the write group, between two bits of ``wr_entry``.

The pins are spread evenly over the M5 tracks of the edge, about 0.6 um apart. The pin band is the strip of 10.8 um above the south edge, where the port wires fan out to their registers. The M5 straps of the core grid are not cut there. Instead, the floorplan leaves out every M5 track that a VDD or VSS strap covers, with one spacing of clearance, so the pin tracks stay free of straps along their whole length.

Power grid
----------

The partition straps only up to M6. ``make bank-pdn`` (flow/acl_bank/pdn.tcl) builds the grid from the same settings file.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 20 24

   * - Layer and use
     - Width
     - Spacing
     - Pitch
     - Where
   * - M1, M2 rails
     - 0.018 um
     -
     - 0.54 um
     - every row
   * - M5 straps, VDD and VSS
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - core, except over the SRAMs
   * - M5 straps over each SRAM
     - 0.12 um
     - 0.072 um
     - 2.7 um
     - SRAM outline, tied to its M4 rails
   * - M6 straps, as pins
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - full width, die edge to die edge
   * - M6 straps between those
     - 0.288 um
     - 0.096 um
     - 5.4 um, offset 2.7 um
     - over the SRAM row only

The SRAM row therefore has an M5 and M6 mesh twice as dense as the rest of the core, where the virus current of the SRAMs and their ECC logic concentrates. Every M6 strap is a pin of the block, so that the top's M7 straps land on them wherever they cross. Both nets pass ``check_power_grid`` in the stage.

Port budgets
------------

Partition ports are registered on both sides of the boundary, so each boundary path runs from a register at the spine to a register in the partition, or back, in one cycle. In the top floorplan below, the farthest partition port (the west end of ``u_bank0``'s key group) lies about 530 um from the spine centre along the spine and 33 um across it, about 560 um in all. A repeated wire costs about 60 ps a 100 um at SS. The budgets count from the partition's mean clock arrival (``at_mean_arrival clk``), so the skew between the levels (100 ps at most across the hierarchy) is charged in full to the outside.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Term at SS, with 5% derate
     - Input
     - Output
     - Source
   * - Clock to output of the top's ``SDFHx1``
     - 75 ps
     -
     - Liberty
   * - Repeated wire, 560 um at 0.6 ps/um
     - 353 ps
     - 353 ps
     - top floorplan
   * - Setup of the top's register
     -
     - 35 ps
     - Liberty
   * - Skew between the levels
     - 100 ps
     - 100 ps
     - specification
   * - External delay (``set_input_delay``, ``set_output_delay -max``)
     - 530 ps
     - 490 ps
     - sum, rounded
   * - Left inside the partition, 888.8 - 30 - external
     - 328.8 ps
     - 368.8 ps
     -

Inside the partition an input passes one port buffer and the wire to its register, and an output passes a register's clock to output, its wire and one port buffer, so both shares leave a margin at the partition's height of 136 um. The minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, in both modes. The constraints are in constraints/acl_bank_func.sdc, constraints/acl_bank_shift.sdc and the shared constraints/acl_bank_ports.sdc.

Scan
----

The placement stage swaps every register for ``SDFHx1`` of the same Vt flavour (its output is QN, as the synthesized ``DFFHQN`` registers', so the function is unchanged), ties SE to ``scan_en``, and after global placement stitches four chains by location. The registers are cut into four vertical strips of equal count, and each strip is walked in bands of 10.8 um from the south edge, alternating direction, from ``scan_in[c]`` to ``scan_out[c]``. At E = 5 the chains hold 1,105 or 1,106 registers, under the limit of 1,500. The RTL ties ``scan_out`` low, and the stitch moves each port onto its chain's last register. A chain never ends on a synchronizer's first stage (a register that samples a port or another clock's register directly).

The flow times both test inputs free, in the functional clock, so that the scan paths and the registers behind clock gates get hold repair in the same session. Sign-off's modes hold them by case analysis (``scan_en`` and ``test_mode`` at 0 in ``func``, at 1 in ``shift``).

Top floorplan
-------------

The top ``acl_engine`` is built by the same stages (``make top-floorplan``, ``top-pdn``, ``top-place``, ``top-repair``) from flow/acl_engine/settings.tcl, on the partition's views. ``make bank-abstract`` writes build/acl_bank/acl_bank.lef and one Liberty view a corner (acl_bank_slow.lib, acl_bank_fast.lib), each in an OpenROAD session that has loaded that corner alone, and from constraints without input drivers, because ``write_timing_model`` would add the driver's delay to every arc.

The partitions stand in one row along the north edge, west to east ``u_bank0`` to ``u_bank3``, all in R0. The action SRAMs stand at the ends of the row: the first half by name (``u_act0``, ``u_act1``) at the west end, mirrored so that their pins face east, and the rest (``u_act2``, ``u_act3``) at the east end in R0, pins facing west. The indirection tables ``u_ind0`` (MY) and ``u_ind1`` (R0) stand in the middle of the spine, 21.6 um apart, with their pins facing the front end between them. Macros are found by master and taken in the dictionary order of their names.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value at E = 5
   * - M7 strap pitch (168 M7 tracks)
     - 10.752 um
   * - Partition pitch, the first whole number of M7 pitches above 258.82 + 2 x 2.16
     - 268.8 um (25 pitches)
   * - Channel between neighbours in the row, 268.8 - 258.82
     - 9.98 um
   * - Core width, 4 x 20.33 + 4 x 258.82 + 7 x 9.98
     - 1,186.49 um
   * - Spine height below the partition row
     - 64.8 um
   * - Core (height 136.08 + 64.8 um), die
     - 1,186.49 x 200.88 um, 1,190.81 x 205.20 um

The channel is chosen so that the partition pitch is a whole number of M7 pitches. The top's M7 straps then cross every copy of the partition at the same places, and one set of sources serves the analysis of all four. The floorplan stops if that channel would exceed 10 um. The spine carries the buses of two partitions past a third at its widest cut, about 950 horizontal wires with the action SRAM legs. M4 and M6 give about 34 tracks a micron, so the wires need about 56 um at half use, and the spine is 64.8 um (30 steps of 2.16 um).

AHB-Lite, ``hclk``, ``hresetn`` and the test ports (137 pins) stand on the west edge in M4, 0.144 um apart, below the west action SRAMs, from ``hclk`` in the north to ``scan_out[19]`` in the south. Both pipes' key and result ports (298 pins) stand on the south edge in M5 over 160 um around the centre, pipe 0 west of pipe 1, bit 0 first, with ``clk`` and ``rst_n`` between them, and clear of the spine's M5 straps.

The top's grid has its own M1 and M2 rails and M5 and M6 straps (as in the partition) for the spine, M7 straps over the whole die (0.544 um wide) that land on the partitions' M6 strap pins, and M8 and M9 straps for the bumps. The package bumps form a checkerboard of 50 um pitch starting 25 um from the die corner. The grid stage lays the M8 and M9 straps in VDD and VSS pairs, 1.6 um wide on a 25 um pitch, and the ECO stage on the routed database lays them again at the widest that the rules allow, 2 um, with a pair every 6.25 um (VSS centred on 23.5 + 6.25k um and VDD on 26.5 + 6.25k um, in x on M9 and in y on M8), so that a pair stays centred under every bump row and column. M8 and M9 carry no signal wire, so the change moves no wire. It was made on the routed database because run 17's sign-off read 3.0% of drop on VDD, and the denser straps brought that to 1.70% on the same database. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um, because the default via arrays break the spacing rules there. scripts/bump_sources.tcl writes the sources of the drop analysis from the top's final grid: build/acl_engine/sources.toml with one source a bump on the M9 strap of its net, and build/acl_bank/sources.toml with the points where the top's M7 straps cross the partition's M6 straps, in the partition's own coordinates. It stops if those points differ between the copies.

The top's registers form four chains of their own on ``scan_in[19:16]``: three on ``clk`` and one on ``hclk``. The scan data ports carry data only in shift. Sign-off's functional mode therefore has no path from ``scan_in`` or to ``scan_out`` (the partitions' timing views keep their scan arcs, which ``scan_en`` would otherwise cut), and the flow keeps only their hold checks, because their wires cross the die.

Checking the floorplan
----------------------

``make bank-check`` (and ``make top-check``) runs scripts/check_floorplan.tcl on the repaired database of the level (or on the database named by ``ODB``). It holds the database to the level's settings and prints one line a check:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Passes when
   * - outline
     - the die and the core measure exactly the frozen sizes under "Outline" (partition only)
   * - utilization
     - (standard cells + macros) / core is within 3 points of 52% (partition only)
   * - macros
     - each entry's SRAM 2e is MY and SRAM 2e+1 is R0, 14 um apart, fixed, with their tops at the core edge
   * - macros (top)
     - the west action SRAMs are MY, the partitions and the east action SRAMs R0, all fixed with their tops at the core edge and channels of two halos to 10 um, and the tables stand below the row on either side of the centre
   * - keep-out
     - a hard blockage covers each macro and its halo, and no standard cell lies inside
   * - pin-side
     - every signal port of a group is on its edge (south, and west at the top) and layer
   * - pin-order
     - each group runs in the order above
   * - pin-count
     - every signal port belongs to a checked group
   * - pin-tracks
     - no M5 supply strap shares a track with a south pin in the pin band
   * - scan-cells, scan-chain, scan-cover
     - no register lacks scan, and the chains (four on ``clk`` in the partition, three on ``clk`` and one on ``hclk`` at the top), of at most 1,500 registers and one clock each, run from ``scan_in`` to ``scan_out`` and hold every scan register once
   * - layers
     - the flow routes no higher than the specification's top layer (M6 in the partition, M7 at the top), and no supply or signal shape lies above the limits

The script exits with status 1 when any check fails.
