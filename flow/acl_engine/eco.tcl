# Setup, hold and slew ECO on the routed top

source flow/common.tcl
source flow/finish.tcl
set start [clock seconds]
proc progress {text} { puts "eco: \[[expr {[clock seconds] - $::start}] s\] $text" }

# Extract the routed database in a session of its own. Extraction rewrites every wire of the
# database it runs on and drops the router's patches.
progress "extracting the routed database"
exec [info nameofexecutable] -no_init -exit -threads $threads flow/eco_spef.tcl >@ stdout 2>@ stderr
# Buffer the nets over their slew limit and route them again, each in a session of its own, then
# go on from the routed database, or from the detailed route where no net needed a buffer
file delete -force $build/eco.buffered.odb $build/eco.routed.odb
exec [info nameofexecutable] -no_init -exit -threads $threads flow/acl_engine/eco_buffer.tcl >@ stdout 2>@ stderr
set routed_source droute
if {[file exists $build/eco.buffered.odb]} {
  exec [info nameofexecutable] -no_init -exit -threads $threads flow/acl_engine/eco_route.tcl >@ stdout 2>@ stderr
  set routed_source eco.routed
}

open_stage $routed_source

# Time the routed top on its extracted parasitics
time_on_spef [expr {$routed_source eq "droute" ? "$build/eco.before.spef" : "$build/eco.routed.spef"}]

# Pins over their slew limit, and the worst clock slew at a register, both at SS
proc slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes slow }
  return [lsort -unique [regexp -all -inline {\S+(?=\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\))} $text]]
}
proc clock_slew_ps {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [format %.1f $worst]
}
proc figures {} {
  return [list [slack_ps max slow] [slack_ps min fast] [slack_ps min slow] [llength [slew_pins]] [clock_slew_ps]]
}
set before [figures]
progress "before: setup WNS slow [lindex $before 0] ps, hold WNS fast [lindex $before 1] ps,\
  [lindex $before 3] slew pins, clock slew [lindex $before 4] ps"

# Change threshold voltage flavours only. The flavours of a cell share its outline and pins, so no
# wire moves. Buffers and repair with routing were tried first (run 19): the router stopped in its
# third pass after 98 minutes on a pin it could no longer reach (DRT-1231). The global router
# follows every swap and crashes on one unless its incremental mode is open, and ending that mode
# would route the swapped cells' nets again, so it stays open until the database is written.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental
set eco_setup_margin 5
set eco_hold_floor 2
set flavours {SL L R}

# Swap a cell one flavour along the list, recording its nets' wires first. Return 1 if it moved.
set wires {}
proc swap {inst step} {
  global flavours wires
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return 0 }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $wires $net]} continue
    dict set wires $net [wire_print $net]
  }
  replace_cell [$inst getName] $stem[lindex $flavours $index]
  return 1
}

# Worst slack of a kind through a cell's outputs
proc slack_through {inst kind} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# Cells of each path, listed before any swap, since a swap invalidates the paths found
proc path_cells {paths} {
  set lists {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && $inst ni $cells} { lappend cells $inst }
    }
    lappend lists $cells
  }
  return $lists
}

# Setup: speed up every cell of each path under the setup margin at SS by one flavour a pass, and
# give a swap back where hold through the cell falls under the hold margin at FF. The partition's
# ECO does the same; the top's setup into the partitions is timed on views with their derates.
set sped_setup {}
set kept {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {![llength $paths]} break
  set count 0
  set restored 0
  foreach cells [path_cells $paths] {
    foreach inst $cells {
      if {[dict exists $kept $inst] || [dict exists $sped_setup $inst]} continue
      set master [[$inst getMaster] getName]
      if {![swap $inst -1]} continue
      set hold [slack_through $inst slack_min]
      if {$hold ne "" && $hold < $hold_margin} {
        replace_cell [$inst getName] $master
        dict set kept $inst 1
        incr restored
        continue
      }
      dict set sped_setup $inst [list $master [[$inst getMaster] getName]]
      incr count
    }
  }
  progress "setup pass $pass: [llength $paths] paths under $eco_setup_margin ps, $count cells sped up,\
    $restored given back for hold, setup WNS slow [slack_ps max slow] ps, hold WNS fast [slack_ps min fast] ps"
  if {$count == 0} break
}

# Hold: slow the launching register of each path under the hold margin, then its data cells, one
# flavour a pass, where setup through the cell keeps its margin at SS and no pin goes over its slew
# limit. Run 23's hold pass slowed a register driving four loads to 326 ps against 320, and the slew
# pass below leaves slowed cells alone.
set slowed {}
set slew_count [sta::max_slew_violation_count]
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach cells [path_cells $paths] {
    foreach inst $cells {
      if {[dict exists $slowed $inst] || [dict exists $sped_setup $inst]} continue
      set master [[$inst getMaster] getName]
      if {![swap $inst 1]} continue
      set setup [slack_through $inst slack_max]
      if {($setup ne "" && $setup < $eco_setup_margin) || [sta::max_slew_violation_count] > $slew_count} {
        replace_cell [$inst getName] $master
        continue
      }
      dict set slowed $inst [list $master [[$inst getMaster] getName]]
      incr count
      break
    }
  }
  progress "hold pass $pass: [llength $paths] paths under $hold_margin ps, $count cells slowed,\
    hold WNS fast [slack_ps min fast] ps, setup WNS slow [slack_ps max slow] ps"
  if {$count == 0} break
}

# Clock leaves of the hold paths still under 0 ps: slow the leaf buffer that clocks each launching
# register and speed up the one that clocks each capturing register, one flavour each, where
# setup keeps its margin at SS and hold at FF gets no worse
proc clock_leaf {pin} {
  if {[get_property $pin is_port]} { return "" }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} { return "" }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} { return "" }
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  return [expr {[string match BUF* [[$leaf getMaster] getName]] ? $leaf : ""}]
}
set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
set leaf_steps {}
foreach path $paths {
  foreach {end step} [list startpoint 1 endpoint -1] {
    set leaf [clock_leaf [get_property $path $end]]
    if {$leaf ne "" && ![dict exists $leaf_steps $leaf]} { dict set leaf_steps $leaf $step }
  }
}
set leaves_changed {}
dict for {leaf step} $leaf_steps {
  set hold [slack_ps min fast]
  set master [[$leaf getMaster] getName]
  if {![swap $leaf $step]} continue
  if {[slack_ps max slow] < $eco_setup_margin || [slack_ps min fast] < $hold
      || [sta::max_slew_violation_count] > $slew_count} {
    replace_cell [$leaf getName] $master
    continue
  }
  dict set leaves_changed $leaf [list $master [[$leaf getMaster] getName]]
}
progress "clock leaves: [dict size $leaves_changed] of [dict size $leaf_steps] changed,\
  hold WNS fast [slack_ps min fast] ps, setup WNS slow [slack_ps max slow] ps"

# Slew: speed up the driver of each pin over its limit by one flavour, where hold through the
# driver keeps 2 ps at FF
set sped {}
foreach name [slew_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || [dict exists $sped $inst] || [dict exists $slowed $inst]} continue
    set master [[$inst getMaster] getName]
    if {![swap $inst -1]} continue
    set hold [slack_through $inst slack_min]
    if {$hold ne "" && $hold < $eco_hold_floor} {
      replace_cell [$inst getName] $master
      continue
    }
    dict set sped $inst [list $master [[$inst getMaster] getName]]
  }
}
progress "slew: [dict size $sped] drivers sped up, [llength [slew_pins]] slew pins left"
dict for {inst change} [dict merge $sped_setup $slowed $leaves_changed $sped] { puts "eco: [$inst getName] [join $change { -> }]" }

# Stop where the wire of a swapped cell's net has changed
set changed_wires {}
dict for {net print} $wires {
  set now [wire_print $net]
  if {$now ne $print} { lappend changed_wires [$net getName] }
}
if {[llength $changed_wires]} { error "eco: [llength $changed_wires] wires of swapped cells changed: [lrange $changed_wires 0 4]" }
progress "the wires of [dict size $wires] nets of swapped cells are as routed"

# Write the database before extraction, as the final stage does
write_db $build/eco.odb

# Time the result on its own parasitics
extract_spef $build/eco.spef
time_on_spef $build/eco.spef
set after [figures]
progress "after: setup WNS slow [lindex $after 0] ps, hold WNS fast [lindex $after 1] ps,\
  [lindex $after 3] slew pins, clock slew [lindex $after 4] ps"

# Write the stage report. The stage fails where setup goes negative or hold gets worse; a hold or
# slew miss that the swaps cannot close stays in the report for sign-off to judge.
set handle [open $build/eco.rpt w]
puts $handle "$level eco"
foreach label {"setup WNS slow" "hold WNS fast" "hold WNS slow" "slew pins at SS" "clock slew SS"} \
        unit {ps ps ps "" ps} old $before new $after {
  puts $handle [string trimright [format "%-16s %s -> %s %s" $label $old $new $unit]]
}
puts $handle "cells sped up for setup [dict size $sped_setup]"
puts $handle "cells slowed     [dict size $slowed]"
puts $handle "clock leaves     [dict size $leaves_changed]"
puts $handle "cells sped up for slew [dict size $sped]"
close $handle
if {[lindex $after 0] < 0} { error "eco: negative setup slack after the swaps" }
if {[lindex $after 1] < [lindex $before 1] || [lindex $after 2] < [lindex $before 2]} { error "eco: hold got worse" }
