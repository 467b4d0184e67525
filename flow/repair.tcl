# Timing repair after placement

source flow/common.tcl
open_stage place
estimate_parasitics -placement

# Buffer the ports, then fix slew, capacitance, fanout and long wires
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100

# Free the kit's delay cells for hold repair. Every SRAM input needs 50 ps of hold at
# every corner, which would take about five plain buffers a pin.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalise the new cells
detailed_placement
check_placement
check_constraints

estimate_parasitics -placement
write_db $build/repair.odb
stage_report repair
