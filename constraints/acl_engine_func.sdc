# Lookup engine top, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The action and indirection SRAM models have a typical view only, so their arcs take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# Test inputs at their functional values, in sign-off only. The flow leaves both free, so
# that the scan paths and the registers behind clock gates are repaired in its session too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 outside test, so the clock gates follow their enables and the resets are synchronized
  set_case_analysis 0 [get_ports test_mode]
}

# Scan data ports carry data only in shift, which the shift mode times at 10 ns. In functional mode
# scan_in feeds only scan inputs that scan_en deselects, but the partitions' timing views keep those
# arcs, and scan_out is not observed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_in is not used in functional mode, as above
  set_false_path -from [get_ports scan_in*]
  # scan_out is not observed in functional mode, as above
  set_false_path -to [get_ports scan_out*]
} else {
  # The flow times the test ports at the core period only for hold repair. Their wires cross the
  # die (1,190 um), sign-off holds scan_en and test_mode constant, and shift mode times the scan
  # data ports at 10 ns.
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
  # scan_out likewise, as above
  set_false_path -setup -to [get_ports scan_out*]
}

# Core reset wire, bounded to one core period
set reset_bound 888.8

# Clock domain crossings
set crossing_bound 888.8
source [file join [file dirname [info script]] acl_engine_crossings.sdc]

# Ports
source [file join [file dirname [info script]] acl_engine_ports.sdc]
