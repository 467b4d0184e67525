# Bank partition ports

source /opt/signoff/sdc.tcl

# Drive and load every port like a repeated spine net. The block's timing views are written
# without the drivers, because write_timing_model would add a driver's delay to every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets from the top floorplan, counted from the mean clock arrival
set spine [at_mean_arrival clk]

# Lookup, write and reset inputs from the spine registers
set spine_inputs [get_ports {rst_n key* wr_*}]
set_input_delay {*}$spine -max 530 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs

# Slot and result outputs to the spine registers
set spine_outputs [get_ports {slot_* res_*}]
set_output_delay {*}$spine -max 490 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$spine -max 530 $test_inputs
set_input_delay {*}$spine -min 0 $test_inputs
set_output_delay {*}$spine -max 490 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
