# Timing ECO on the routed database

source flow/common.tcl
source flow/finish.tcl

# Extract the routed database in a session of its own. Extraction rewrites every wire of the
# database it runs on and drops the router's patches.
puts "eco: extracting the routed database"
exec [info nameofexecutable] -no_init -exit -threads $threads flow/eco_spef.tcl >@ stdout 2>@ stderr
open_stage droute
time_on_spef $build/eco.before.spef
set setup_before [slack_ps max slow]
set hold_before [slack_ps min fast]
puts "eco: before, setup WNS slow $setup_before ps, hold WNS fast $hold_before ps"

# Swap threshold voltage flavours only. The flavours of a cell share its outline and pins, so no
# wire moves and the route stays as the router left it. The resizer's own swap also takes cells
# of other families with other pin shapes, so the swaps are made here.
set block [ord::get_db_block]
set eco_setup_margin 5
set eco_passes 4
set faster {R L L SL}

# The global router follows every swap, and crashes on one unless its incremental mode is open.
# Ending that mode would route the swapped cells' nets again and take their wires off, so it
# stays open until the database is written.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -start_incremental

# Worst hold slack at FF through a cell's outputs
proc hold_through {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# Speed up the cells of every path under the margin by one flavour a pass, and give a swap back
# where it leaves a hold path through the cell under the hold margin
set swaps {}
set kept {}
set wires {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {[llength $ends] == 0} break
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && ![dict exists $kept $inst]} { dict set cells $inst 1 }
    }
  }
  set changed {}
  foreach inst [dict keys $cells] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $wires $net]} continue
      dict set wires $net [wire_print $net]
    }
    replace_cell [$inst getName] $stem[dict get $faster $flavour]
    lappend changed [list $inst $master]
  }
  if {[llength $changed] == 0} break
  set restored 0
  foreach item $changed {
    lassign $item inst master
    set hold [hold_through $inst]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell [$inst getName] $master
      dict set kept $inst 1
      incr restored
    } else {
      lappend swaps [list [$inst getName] $master [[$inst getMaster] getName]]
    }
  }
  puts "eco: pass $pass, [llength $ends] paths under $eco_setup_margin ps, [llength $changed] cells swapped, $restored given back for hold, setup WNS slow [slack_ps max slow] ps"
}
foreach swap $swaps { puts "eco: [join $swap { }]" }

# Stop where the wire of a swapped cell's net has changed
set changed_wires {}
dict for {net print} $wires {
  set now [wire_print $net]
  if {$now ne $print} { lappend changed_wires "[$net getName] ($print to $now)" }
}
if {[llength $changed_wires]} {
  error "eco: [llength $changed_wires] wires of swapped cells changed: [lrange $changed_wires 0 4]"
}
puts "eco: the wires of [dict size $wires] nets of swapped cells are as routed"

# Write the database before extraction, as the final stage does
write_db $build/eco.odb

# Time the result on its own parasitics
extract_spef $build/eco.spef
time_on_spef $build/eco.spef
set setup_after [slack_ps max slow]
set hold_after [slack_ps min fast]
puts "eco: after, setup WNS slow $setup_after ps, hold WNS fast $hold_after ps"

# Write the stage report, and fail the stage on negative slack
set handle [open $build/eco.rpt w]
puts $handle "$level eco"
puts $handle "setup WNS slow   $setup_before -> $setup_after ps"
puts $handle "hold WNS fast    $hold_before -> $hold_after ps"
puts $handle "flavour swaps    [llength $swaps]"
close $handle
if {$setup_after < 0 || $hold_after < 0} { error "eco: negative slack after the swaps" }
