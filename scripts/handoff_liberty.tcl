# Hand-off timing view of one level at one corner

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set build build/$level
source $build/kit.tcl
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
suppress_message STA 1111
suppress_message STA 1212

# Load this corner alone, so that the view gets its delays only
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
read_db $build/final.odb
read_spef $build/final.spef

# Read the functional constraints as sign-off reads them, with the test inputs held. The port
# drivers are left out, because write_timing_model would add a driver's delay to every arc.
set ::abstract_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts "handoff: $level at $corner, functional constraints, parasitics $build/final.spef"

# Write the view as the timer models it, with the derates on its setup and hold arcs
source flow/derated_view.tcl
write_derated_view $level $corner $view handoff
