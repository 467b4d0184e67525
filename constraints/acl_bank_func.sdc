# Bank partition, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM model has a typical view only, so its arcs take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test inputs at their functional values, in sign-off only. The flow leaves both free, so
# that the scan paths and the registers behind clock gates are repaired in its session too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 outside test, so the clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Sign-off holds scan_en and test_mode constant in both modes, so the flow repairs only the hold
  # of the paths they start, not the setup of their 4,000-pin trees at the core period.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Ports
source [file join [file dirname [info script]] acl_bank_ports.sdc]
