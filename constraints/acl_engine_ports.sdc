# Lookup engine ports

source /opt/signoff/sdc.tcl

# Drive and load every port. The hand-off timing views are written without the drivers, because
# write_timing_model would add a driver's delay to every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival of each clock
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Pipe keys and results
set_input_delay {*}$core -max 400 [get_ports {p0_key* p1_key*}]
set_input_delay {*}$core -min 0 [get_ports {p0_key* p1_key*}]
set_output_delay {*}$core -max 445 [get_ports {p0_res* p1_res*}]
set_output_delay {*}$core -min 0 [get_ports {p0_res* p1_res*}]

# AHB-Lite slave, and its reset, which is released synchronously to hclk and used directly
set_input_delay {*}$fabric -max 800 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric -max 800 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
# hresetn also reaches ahb_hreadyout through one gate, which holds it high while hresetn is low. The
# two budgets above time that path on hclk: 2000 - 800 - 800 - 30 ps of uncertainty leave 370 ps
# for it inside the block. Its release is synchronous to hclk, so this is the bound that the bus
# needs; its assertion is asynchronous, and the same bound is the delay from it to HREADYOUT high.

# The core reset is asynchronous until its synchronizer. It takes the core clock, without the tree's
# latency, only to give the bound a start: its wire is bounded to one clock period of the mode, and
# the hold check, which has no reference edge, is dropped. In shift, test_mode bypasses the
# synchronizers and the port reaches every register, within one shift period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# No hold relation for the asynchronous reset, as above
set_false_path -hold -from [get_ports rst_n]

# Test ports: chains 0 to 18 (the partitions' and the top's core chains) on clk, chain 19 on hclk.
# scan_en and test_mode reach registers of both clocks.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 400 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$fabric -max 800 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 800 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$core -max 445 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 800 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]
