# Slew buffers on the routed top

source flow/common.tcl
source flow/finish.tcl
open_stage droute
time_on_spef $build/eco.before.spef
set start [clock seconds]
proc progress {text} { puts "eco buffer: \[[expr {[clock seconds] - $::start}] s\] $text" }

# Pins over their slew limit at SS
proc slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes slow }
  return [lsort -unique [regexp -all -inline {\S+(?=\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\))} $text]]
}

# Buffer each net whose loads stay over their slew limit once extracted. The placement's
# estimates left run 20's 64-load select net in the merge 2% over the limit, which a faster driver
# cannot mend. Only the new buffers move, so the router's other wires stay.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
set block [ord::get_db_block]
set slew_buffer BUFx6f_ASAP7_75t_L

# Loads of a net as {distance pin x y}, nearest the driver first, in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc net_loads {net} {
  lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $distance [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
  return [lsort -real -index 0 $loads]
}

# Nets of the pins over their slew limit, clock nets and nets driven by a port left out
proc slew_nets {} {
  set nets {}
  foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend nets $net [string map {\\ ""} $name]
  }
  return $nets
}

set slew_nets [slew_nets]
set buffered_nets {}
set locked {}
if {[dict size $slew_nets]} {
  global_route -start_incremental

  # Take every filler out, since a single odb::dbInst_destroy of a filler left this hierarchical
  # database unable to find other instances by name (u_ind0/u_decode/_065_ in run 21), which
  # stopped the detailed router on writing back; remove_fillers and filler_placement keep it whole
  remove_fillers

  # Lock every placed cell, so that only the new buffers move in legalisation
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
dict for {net names} $slew_nets {
  set loads [net_loads $net]

  # Hand the farther half of the loads, and every load over its limit, to a buffer at their centre,
  # or halfway to a single far load
  set half [expr {[llength $loads] / 2}]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  set position 0
  foreach load $loads {
    lassign $load distance name x y
    if {$position >= $half || [string map {\\ ""} $name] in $names} {
      lappend pins $name
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr position
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  if {[llength $pins] == 1} {
    lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  set index [llength $buffered_nets]
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  lappend buffered_nets $net
  progress [format "buffered %d of %d loads of %s at (%.1f, %.1f) um" [llength $pins] [llength $loads] [$net getName] $x $y]
}

if {[llength $buffered_nets]} {
  # Place the new buffers, every other cell locked
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Take the wires off the changed nets
  foreach net $buffered_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # Fill the rows again
  fill_rows
  global_route -end_incremental
  write_db $build/eco.buffered.odb
}
progress "[llength $buffered_nets] nets buffered"
