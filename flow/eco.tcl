# Timing ECO on the routed database

source flow/common.tcl
source flow/finish.tcl

# Extract the routed database in a session of its own. Extraction rewrites every wire of the
# database it runs on and drops the router's patches, and the router then finds the untouched
# nets broken.
puts "eco: extracting the routed database"
exec [info nameofexecutable] -no_init -exit -threads $threads flow/eco_spef.tcl >@ stdout 2>@ stderr
open_stage droute

# Time the routed level on its parasitics, as the final stage does
time_on_spef $build/eco.before.spef
set setup_before [slack_ps max slow]
set hold_before [slack_ps min fast]
puts "eco: before, setup WNS slow $setup_before ps, hold WNS fast $hold_before ps"

# Record every cell's master, to find the new and resized cells after the repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers

# Load the global route that the database keeps, so that only the changed nets are routed again
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental

# Repair setup with a little margin for the new wires, then hold with the delay cells freed. The
# resizer's buffer removal crashes on extracted parasitics, so the setup repair only sizes and
# buffers. The resizer takes the wires off every net that it changes.
set setup_margin 5
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalise the new cells, keeping every other cell where it is
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] new or resized cells"

# Take the wires off every net of a new or resized cell, in case the resizer left a part of one
set destroyed 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed partial wires removed"
global_route -end_incremental -allow_congestion

# Keep guides on the unrouted nets alone. The database still holds the first global route of every
# net, and the router assigns tracks again to every net that has guides.
set rerouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]] > 0} {
    incr rerouted
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco: $rerouted nets to route again"
if {$unguided > 0} { error "eco: $unguided unrouted nets without guides" }

# Route the changed nets, fill the rows again and connect the new cells' supplies
tee -variable route_log [list detailed_route -output_drc $build/eco.drc.rpt -or_seed 42 -verbose 1]
fill_rows
write_db $build/eco.odb
set violations [route_violations eco $route_log]

# Time the result on its own parasitics, as the final stage does, after writing the database
extract_spef $build/eco.spef
time_on_spef $build/eco.spef
set setup_after [slack_ps max slow]
set hold_after [slack_ps min fast]
puts "eco: after, setup WNS slow $setup_after ps, hold WNS fast $hold_after ps"

# Write the stage report, and fail the stage on any violation or negative slack
set handle [open $build/eco.rpt w]
puts $handle "$level eco"
puts $handle "setup WNS slow   $setup_before -> $setup_after ps"
puts $handle "hold WNS fast    $hold_before -> $hold_after ps"
puts $handle "new or resized cells [llength $changed]"
puts $handle "nets routed again $rerouted"
puts $handle "router violations $violations"
close $handle
puts "eco: $violations violations"
if {$violations > 0} { error "eco: $violations violations left" }
if {$setup_after < 0 || $hold_after < 0} { error "eco: negative slack after the repair" }
