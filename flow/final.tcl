# Final database, netlist, parasitics and constraints

source flow/common.tcl
open_stage $::env(FINAL_SOURCE)
global_connect

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# Extract with the kit's rules and time the routed level
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
check_constraints
write_sdc -no_timestamp $build/final.sdc
stage_report final
