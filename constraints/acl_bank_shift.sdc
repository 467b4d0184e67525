# Bank partition, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# scan_en selects the scan inputs of every register during shift
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high in sign-off only. OpenSTA passes no clock edge through an ICG whose
# test enable is 1, so the flow leaves it free to give the gated registers hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # test_mode is 1 throughout shift and enables every clock gate
  set_case_analysis 1 [get_ports test_mode]
}

# Ports
source [file join [file dirname [info script]] acl_bank_ports.sdc]
