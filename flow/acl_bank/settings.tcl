# Bank partition settings

# Outline
set utilization 0.52
# Cell area grows from the scan netlist to the routed database by the tree, repair and hold cells:
# 30% in the first routed partition (2,677 um2 at synthesis, 3,491 um2 after global route)
set cell_growth 1.30
set utilization_tolerance 0.03
set core_margin 2.16
set grid_step 2.16

# SRAM row
set sram_master fakeram_256x128
set channel_width 14.0
set macro_halo 2.16

# Ports, west to east on the south edge
set pin_layer M5
set pin_length 0.192
set pin_sequence {
  key_valid key_row key
  wr_load wr_entry_sel wr_entry wr_commit wr_row wr_fill_start wr_fill_stop wr_fill_repeat wr_fill_last
  slot_wrote slot_fill_busy
  res_valid res_hit res_priority res_entry res_corrected res_uncorrectable
}
set centre_pins {scan_in scan_en test_mode clk rst_n scan_out}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.2}
set sram_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 3.213}
set channel_strap_inset 0.5
set channel_strap_clearance 0.4

# Clock wires are estimated as M5, where the partition's tree is routed
set clock_wire_rc {-layer M5}

# Clock tree leaves: registers in a cluster, its largest diameter in um, and the clock slew at SS
# on placement parasitics above which a leaf is split. Routed slew at TT came out about 10% above
# that estimate in the first routed partition, against sign-off's 60 ps.
set cluster_size 16
set cluster_diameter 40
set leaf_slew_limit 45

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Placement
set place_density 0.62

# Scan: chains for each clock, and the longest chain allowed
set scan_chains {clk 4}
set scan_first_port 0
set scan_chain_limit 1500
set scan_band 10.8

# Repair: repeat wires longer than 100 um, about the optimal repeater spacing on the estimated RC
set max_wire_length 100
set hold_margin 10
set hold_buffer_percent 40

# Hold margin of the repair at global route. The partition of run 12 lost 13 ps of hold on SRAM
# write data from global route (+3.8 ps) to its extracted parasitics (-9.3 ps).
set groute_hold_margin 20

# Setup margin of the repairs after the tree. The first routed partition lost 9 ps of setup from
# global route to its extracted parasitics.
set setup_margin 10

# Checks on the placed database
set pin_band 10.8

