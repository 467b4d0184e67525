# Final database, netlist, parasitics and constraints

source flow/common.tcl
source flow/finish.tcl
open_stage $::env(FINAL_SOURCE)
global_connect

# Give a cloned gate and its net a name without hierarchy. Repair names a clone after its
# original's full path (clone_1_u_update/...), and the parasitics reader finds no net by that name.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    set flat [regsub -all {[^A-Za-z0-9_]+} $name _]
    puts "final: renaming $name to $flat"
    $object rename $flat
  }
}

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
extract_spef $build/final.spef
time_on_spef $build/final.spef
check_constraints
write_sdc -no_timestamp $build/final.sdc
stage_report final
