# Clock, slew and hold ECO on the routed top

source flow/common.tcl
source flow/finish.tcl
source flow/clock_balance.tcl
set start [clock seconds]
proc progress {text} { puts "eco: \[[expr {[clock seconds] - $::start}] s\] $text" }

# Extract the routed database in a session of its own. Extraction rewrites every wire of the
# database it runs on and drops the router's patches.
progress "extracting the routed database"
exec [info nameofexecutable] -no_init -exit -threads $threads flow/eco_spef.tcl >@ stdout 2>@ stderr
open_stage droute

# Lay the bump layers again with a VDD and a VSS strap of the widest M8 and M9 (2 um) in every
# 6.25 um, where the grid stage has a pair of 1.6 um straps every 25 um. With these straps, run 17's
# final database drops 1.70% on VDD in place of 3.00%. M8 and M9 carry no signal, so no wire moves.
# The pairs stay centred on the bump rows, 25 um from the die corner.
set bump_strap {width 2.0 spacing 1.0 pitch 6.25 offset 21.34}
set block [ord::get_db_block]

# Take the M8 and M9 straps, the vias onto them and their edge pins off both supply nets
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [lindex [via_layers $box] 1] : [[$box getTechLayer] getName]}]
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[lsearch -regexp [lmap box [$bpin getBoxes] { [$box getTechLayer] getName }] {^M[89]$}] >= 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Lay the M7 straps again with the new ones, so that pdngen places the cuts between them, and
# then take the second copy of each M7 strap off
proc m7_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend straps $box }
    }
  }
  return $straps
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bump -voltage_domains CORE
add_pdn_stripe -grid bump -layer M7 {*}[strap_options $strap_m7] -extend_to_boundary
add_pdn_stripe -grid bump -layer M8 {*}[strap_options $bump_strap] -extend_to_boundary
add_pdn_stripe -grid bump -layer M9 {*}[strap_options $bump_strap] -extend_to_boundary
add_pdn_connect -grid bump -layers {M7 M8}
add_pdn_connect -grid bump -layers {M8 M9} -cut_pitch 0.114
pdngen
set copies 0
foreach name {VDD VSS} {
  set seen {}
  foreach box [m7_straps [$block findNet $name]] {
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $seen $key]} {
      odb::dbSBox_destroy $box
      incr copies
    } else {
      dict set seen $key 1
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
progress "bump straps laid again: $removed shapes off, $copies M7 copies off"

# Time the routed top on its parasitics, read after the grid's change, which drops them
time_on_spef $build/eco.before.spef

# Pins over their slew limit, and the worst clock slew at a register, both at SS
proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes slow }
  return [regexp -all {VIOLATED} $text]
}
proc clock_slew_ps {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [format %.1f $worst]
}
set before [list [slack_ps max slow] [slack_ps min fast] [slack_ps min slow] [slew_violations] [clock_slew_ps]]
progress "before: setup WNS slow [lindex $before 0] ps, hold WNS fast [lindex $before 1] ps,\
  [lindex $before 3] slew pins, clock slew [lindex $before 4] ps"

# Registers of one gated clock lie along the spine wherever their logic is. The tree builder left
# some of them on a leaf buffer over 100 um away, which gave 110 ps of clock slew at SS before
# routing and 101.8 ps at TT after (run 17). A leaf over the slew limit whose buffer and registers
# span more than a cluster along x is cut into stretches of registers, each at most a cluster wide.
# The buffer moves to the stretch nearest it, and every other stretch gets a buffer of its own
# driven from the leaf's input, so that each part keeps about the leaf's delay.
proc split_wide_leaves {buffer span limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$span * $dbu}]
  set leaves {}
  foreach pin [get_pins -hierarchical -filter "name == CLK" *] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves [$driver getInst] [list [lindex [[$iterm getInst] getLocation] 0] [$iterm getInst] \
      [get_property $pin slew_max]]
  }

  set count 0
  dict for {leaf registers} $leaves {
    set sorted [lsort -integer -index 0 $registers]
    set leaf_x [lindex [$leaf getLocation] 0]
    set west [expr {min($leaf_x, [lindex $sorted 0 0])}]
    set east [expr {max($leaf_x, [lindex $sorted end 0])}]
    set slew [tcl::mathfunc::max {*}[lmap item $registers { lindex $item 2 }]]
    if {$east - $west <= $reach || $slew <= $limit} continue
    incr count

    # Cut the registers into stretches from the west end
    set stretches {}
    set stretch {}
    set start [lindex $sorted 0 0]
    foreach item $sorted {
      lassign $item x inst
      if {$x - $start > $reach} {
        lappend stretches $stretch
        set stretch {}
        set start $x
      }
      lappend stretch $inst
    }
    lappend stretches $stretch

    # Move the leaf buffer to the stretch nearest it, and drive every other one from its input
    set keep [lindex [lsort -real -index 0 [lmap part $stretches {
      list [expr {abs([mean [lmap inst $part { lindex [$inst getLocation] 0 }]] - $leaf_x)}] $part
    }]] 0 1]
    $leaf setLocation [expr {round([mean [lmap inst $keep { lindex [$inst getLocation] 0 }]])}] \
      [expr {round([mean [lmap inst $keep { lindex [$inst getLocation] 1 }]])}]
    set input [[$leaf findITerm A] getNet]
    set index 0
    foreach part $stretches {
      if {$part eq $keep} continue
      own_leaf $part $buffer clk_wide_leaf${count}_[incr index]
      set new [[[[lindex $part 0] findITerm CLK] getNet] getFirstOutput]
      [[$new getInst] findITerm A] disconnect
      [[$new getInst] findITerm A] connect $input
    }
    puts [format "leaves: %s, %.1f ps over %.1f um, cut into %d" [$leaf getName] $slew \
      [expr {($east - $west) / double($dbu)}] [llength $stretches]]
  }
  return $count
}

# Record every cell's master and place, to find the new, resized and moved cells afterwards
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
remove_fillers

# Load the global route that the database keeps, so that only the changed nets are routed again
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental

# Split the clock leaves that still span more than a cluster, then read the routed parasitics
# again, which the split's placement estimate replaced
set wide_leaves [split_wide_leaves $tap_buffer $cluster_diameter $leaf_slew_limit]
time_on_spef $build/eco.before.spef
progress "$wide_leaves wide clock leaves split, clock slew [clock_slew_ps] ps"

# Repair slew with the margin of the global route stage, then hold at both corners with the delay
# cells freed. Hold comes last, so that its buffers see the repaired slews.
repair_design -slew_margin 10 -cap_margin 10
progress "slew repaired, [slew_violations] slew pins left"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
progress "hold repaired, hold WNS fast [slack_ps min fast] ps, setup WNS slow [slack_ps max slow] ps"

# Legalise the new, resized and moved cells, keeping every other placed cell where it is
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
progress "[llength $changed] new, resized or moved cells"

# Take the wires off every net of a changed cell, in case the resizer left a part of one
proc destroy_wires {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend nets $net
    }
  }
  return $nets
}
set destroyed [destroy_wires $changed]
global_route -end_incremental -allow_congestion

# Keep guides on the unrouted nets alone, since the router assigns tracks again to every net that
# has guides. The routed nets' guides are kept aside, for a net that the router finds blocked.
set guides {}
set rerouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    dict set guides [$net getName] [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    $net clearGuides
  } elseif {[llength [$net getGuides]] > 0} {
    incr rerouted
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
progress "[llength $destroyed] wires removed, $rerouted nets to route again"
if {$unguided > 0} { error "eco: $unguided unrouted nets without guides" }

# Fill the rows again before routing, so the router sees the fillers' rails
fill_rows

# Route the changed nets. The router can stop on an untouched pin that its access analysis finds
# blocked by the wires around it (DRT-1231). The nets of the cells named then lose their wires and
# get their guides back, and the route runs again.
set attempts 0
set route_log ""
while 1 {
  incr attempts
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build/eco.drc.rpt -or_seed 42 -verbose 1]} message]} break
  if {$attempts >= 3 || ![string match *DRT-1231* $message$route_log]} { error "eco: detailed route stopped: $message" }
  set blocked {}
  foreach name [regexp -all -inline {[^\s,']+/[A-Za-z0-9_]+} $message] {
    set inst [$block findInst [file dirname $name]]
    if {$inst ne "NULL"} { lappend blocked $inst }
  }
  if {![llength $blocked]} { error "eco: no cell named in the router's stop: $message" }
  foreach net [destroy_wires $blocked] {
    if {![dict exists $guides [$net getName]]} continue
    foreach guide [dict get $guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  progress "route stopped on [llength $blocked] blocked cells, routing their nets again"
}
check_antennas -report_file $build/eco.antenna.rpt
write_db $build/eco.odb
set violations [route_violations eco $route_log]

# Time the result on its own parasitics, as the final stage does, after writing the database
extract_spef $build/eco.spef
time_on_spef $build/eco.spef
set after [list [slack_ps max slow] [slack_ps min fast] [slack_ps min slow] [slew_violations] [clock_slew_ps]]
progress "after: setup WNS slow [lindex $after 0] ps, hold WNS fast [lindex $after 1] ps,\
  [lindex $after 3] slew pins, clock slew [lindex $after 4] ps"

# Write the stage report, and fail the stage on a route violation or a negative slack
set handle [open $build/eco.rpt w]
puts $handle "$level eco"
foreach label {"setup WNS slow" "hold WNS fast" "hold WNS slow" "slew pins at SS" "clock slew SS"} old $before new $after {
  puts $handle [format "%-16s %s -> %s" $label $old $new]
}
puts $handle "wide leaves split $wide_leaves"
puts $handle "new, resized or moved cells [llength $changed]"
puts $handle "nets routed again $rerouted"
puts $handle "route attempts $attempts"
puts $handle "router violations $violations"
close $handle
progress "$violations violations"
if {$violations > 0} { error "eco: $violations violations left" }
if {[lindex $after 0] < 0 || [lindex $after 1] < 0 || [lindex $after 2] < 0} { error "eco: negative slack after the repair" }
