# Timing ECO on the routed database

source flow/common.tcl
open_stage droute

# Time the routed level on extracted parasitics, as the final stage does. The SPEF is read again
# after the constraints, because their loads are timed wrongly until then.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco.before.spef
read_spef $build/eco.before.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco.before.spef
puts "eco: before, setup WNS slow [slack_ps max slow] ps, hold WNS fast [slack_ps min fast] ps"

# Repair setup with a little margin for the new wires, then hold with the delay cells freed. The
# resizer takes the wires off every net that it changes.
set setup_margin 5
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] 1 }
remove_fillers

# Route every net globally once, so that the repair can be routed incrementally. The database
# keeps the detailed wires but no global route.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -allow_congestion
global_route -start_incremental
# The resizer's buffer removal crashes on extracted parasitics, so the setup repair only sizes and
# buffers.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalise the new cells, keeping every other cell where it is
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Route the touched nets, fill the rows again and connect the new cells' supplies
global_route -end_incremental -allow_congestion
tee -variable route_log [list detailed_route -output_drc $build/eco.drc.rpt -or_seed 42 -verbose 1]
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement
global_connect
write_db $build/eco.odb

# Record the router's violations, and fail the stage on any after writing the database
set violations ""
foreach line [split $route_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} { error "eco: no violation count in the router's output" }
set handle [open $build/eco.rpt w]
puts $handle "$level eco\nnets routed again $rerouted\nrouter violations $violations"
close $handle
puts "eco: $violations violations"
if {$violations > 0} { error "eco: $violations violations left" }
