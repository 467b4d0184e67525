# Abstract views of a hardened level, one corner a session

source flow/common.tcl

# Load one corner alone, so the view gets that corner's delays only
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
set source $::env(VIEW_SOURCE)
read_db $build/$source.odb

# Time the built tree, on extracted parasitics once the level is routed
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/$source.spef
} else {
  estimate_parasitics -placement
}

# Write the view with the derates on its setup and hold arcs, which write_timing_model leaves out:
# without them the top met setup into the partitions on views that flat timing missed by 28.8 ps
# (run 19)
file mkdir $build/views
source flow/derated_view.tcl
write_derated_view $level $corner $build/views/${level}_$corner.lib abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
puts "abstract: $level $corner view written from $source"
