# Abstract views of a hardened level, one corner a session

source flow/common.tcl

# Load one corner alone, so the view gets that corner's delays only
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $build/$abstract_source.odb
set ::abstract_view 1
read_constraints
set_layers
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
puts "abstract: $level $corner view written from $abstract_source"
