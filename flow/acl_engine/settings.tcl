# Lookup engine top settings

# Outline: the partition row along the north edge, the spine below it. The channels between the
# macros of the row are chosen by the floorplan so that the partition pitch is a whole number of
# M7 pitches, and the M7 straps land on the same M6 straps in every copy of the partition.
set core_margin 2.16
set partition_master acl_bank
set partition_channel_max 10.0
set spine_height 64.8

# Macros: action SRAMs at the ends of the row (the first half by name at the west end, pins east,
# the rest at the east end, pins west), indirection tables at the spine centre
set action_master fakeram7_2048x39
set table_master fakeregfile_128x64
set table_gap 21.6
set macro_halo 2.16

# Ports: AHB-Lite, its clock and reset, and test on the west edge, north to south;
# both pipes on the south edge around the centre, west to east, with clk and rst_n between them
set west_layer M4
set west_sequence {
  hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp
  scan_en test_mode scan_in scan_out
}
set west_pitch 0.144
set south_layer M5
set south_sequence {
  p0_key_valid p0_key p0_res_valid p0_res_hit p0_res_error p0_res_action
  p1_key_valid p1_key p1_res_valid p1_res_hit p1_res_error p1_res_action
}
set south_centre {clk rst_n}
set south_span 160.0
set pin_length 0.192

# Power grid: the top's own rails and M5/M6 straps in the spine, M7 over everything landing on the
# partitions' M6 straps, M8 and M9 for the bumps.
# M5: a VDD/VSS pair every 2.7 um, as over the SRAMs. Run 19's top dropped about 1% below M7 in the
# spine centre with a pair every 5.4 um, where the indirection tables' clock buffers stand.
# M8 and M9: a VDD and a VSS strap of the widest the rules allow (2 um) in every 6.25 um. Run 19's
# final database dropped 1.70% on VDD with these straps, and 3.00% with a 1.6 um pair every 25 um.
# The bumps form a checkerboard of 50 um pitch starting 25 um from the die corner, and a pair stays
# centred under every bump row and column: offset 25 - 2.16 (core margin) - 1.5 (half a pair's
# width and spacing) = 21.34 um.
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.192 pitch 10.752 offset 2.0}
set strap_m8 {width 2.0 spacing 1.0 pitch 6.25 offset 21.34}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.25 offset 21.34}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.2}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.55

# Anchors, held only during global placement (run 13). The edge 11 registers of each half stand
# 150 um from the centre toward its action SRAMs, and the edge 12 and 13 registers 150 um from
# their SRAM's pin channel toward the centre, so that edges 11 and 13 carry part of the legs of
# edges 12 and 14. Rows are in um from the die's south edge, outer SRAMs first.
set anchor_edge11 {150 58}
set anchor_edge13 {150 {20 50}}
set anchor_command {-55 40}
set anchor_channel_inset 5.0
set anchor_buffer BUFx16f_ASAP7_75t_R

# Scan: the top's own chains, three on clk and one on hclk, on scan ports 16 to 19
set scan_chains {clk 3 hclk 1}
set scan_first_port 16
set scan_chain_limit 1500
set scan_band 10.8

# Repair: repeat wires longer than 100 um, about the optimal repeater spacing on the estimated RC
set max_wire_length 100
set hold_margin 10
set hold_buffer_percent 40

# Margins of the repair before global route. It repairs on placement parasitics, which run 13
# found up to 100 ps kinder than a global route to the long spine nets. The resistance-aware route
# keeps those nets off M2 and M3.
set setup_margin 100
set groute_resistance_aware 1
set groute_hold_margin $hold_margin

# Slew margin of the repair before global route. Run 17's 104-pin select net in the update core
# met its limit with 10% to spare on placement parasitics and was 7% over it (344 ps) once extracted.
set groute_slew_margin 25
# and the same repair once more on global-route parasitics after the route, which run 24's
# 64-load select net in the merge needed (see the global route stage)
set groute_routed_slew_repair 1

# Clock tree: a root buffer at the clk port, a trunk to the partitions' clock pins and another
# along the spine to the register groups, clock gates and SRAMs. Each partition's own insertion
# delay is read from its timing view. The partition trunk runs 5.4 um below the row's halo, clear
# of the register trunk in the middle of the spine.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set trunk_step 100.0
set partition_trunk_inset 5.4

# Estimate the clock wires as the routed trunks extract: M6 at 14 ohm/um and 0.10 fF/um with no
# neighbour. Run 30's register trunk extracted so, and its stages then came within 2 ps of the
# estimate. With the M5 estimate, the far taps arrived up to 116 ps early once routed (run 31).
set clock_wire_rc {-resistance 0.014 -capacitance 0.100}

# Trunk nets keep three times the spacing on M4 to M7, so that no neighbour couples to them. The
# partition trunk had 15 fF of coupling on 5 fF to ground in run 30, and its stages came out 12 to
# 15 ps slower than a clear M6 wire.
set trunk_spacing {M1:M3 *1 M4:M7 *3}

# Register groups along the spine, and the leaves of the trees below them: registers in a cluster,
# its largest diameter in um, and the clock slew at SS above which a leaf is split, so that it
# stays under sign-off's 60 ps at TT once routed
set group_gap 40.0
set group_span 120.0
set cluster_size 16
set cluster_diameter 40
set leaf_slew_limit 45

# A clock gate whose registers leave a gap of more than this many um along the spine gets a clone
# for the registers beyond the gap. Pair 1's pending gate of run 24 spread its registers over
# 190 um, and its far registers were clocked 36 ps after every other register.
set gate_clone_gap 60.0

# Checks on the placed database
set pin_band 10.8

# Bumps for the top's drop analysis
set bump_pitch 50.0
set bump_offset 25.0
