# Lookup engine top, scan shift mode

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# scan_en selects the scan inputs of every register during shift
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high in sign-off only. OpenSTA passes no clock edge through an ICG whose
# test enable is 1, so the flow leaves it free to give the gated registers hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # test_mode is 1 throughout shift, enables every clock gate and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# Core reset wire, bounded to one shift period
set reset_bound 10000

# Clock domain crossings, bounded at the shift period
set crossing_bound 10000
source [file join [file dirname [info script]] acl_engine_crossings.sdc]

# Ports
source [file join [file dirname [info script]] acl_engine_ports.sdc]
