# Clock arrivals of a level's register and SRAM clock pins at SS, and the clock path of chosen pins
# cell by cell, with the arrival at each cell's input and output. Parasitics: the extracted SPEF in
# TRACE_SPEF, a global route made here with TRACE_GR set, or else the placement estimate.
#   LEVEL=acl_engine NUM_CORES=2 TRACE_STAGE=final TRACE_SPEF=build/acl_engine/final.spef \
#     TRACE_OUT=arrivals.tsv TRACE_PINS="u_bank2/clk" openroad -no_init -exit scripts/clock_trace.tcl
# Without TRACE_PINS the eight earliest pins are traced. Partition clock pins are traced but not
# listed in TRACE_OUT.
source flow/common.tcl
open_stage $::env(TRACE_STAGE)
set_propagated_clock [all_clocks]
if {[info exists ::env(TRACE_SPEF)]} {
  read_spef $::env(TRACE_SPEF)
} elseif {[info exists ::env(TRACE_GR)]} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
  pin_access
  global_route -allow_congestion -resistance_aware
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
proc arr {pin} {
  set t [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $t clk slow]} { return [format %.1f [expr {[dict get $t clk slow] * 1e12}]] }
  return -
}
set rows {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [[$inst cell] name]
  if {[string match ICG* $cell] || $cell eq "acl_bank"} continue
  set a [arr $pin]
  if {$a eq "-"} continue
  lappend rows [list $a [get_full_name $pin] $cell]
}
set rows [lsort -real -index 0 $rows]
puts "trace: [llength $rows] sinks, earliest [lindex $rows 0 0] latest [lindex $rows end 0]"
set out [open $::env(TRACE_OUT) w]
foreach r $rows { puts $out [join $r \t] }
close $out
# Paths of the chosen sinks, or of the 8 earliest
set chosen [expr {[info exists ::env(TRACE_PINS)] ? [split $::env(TRACE_PINS)] : [lmap r [lrange $rows 0 7] {lindex $r 1}]}]
foreach name $chosen {
  set pin [get_pins $name]
  puts "path to $name: [arr $pin]"
  set dbinst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$dbinst findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { puts "  port [$net getName]"; break }
    set di [$drv getInst]
    set dname "[$di getName]/[[$drv getMTerm] getName]"
    set master [[$di getMaster] getName]
    set inpin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    lassign [$di getLocation] x y
    set in [$di findITerm $inpin]
    set ina [expr {$in eq "NULL" ? "-" : [arr [sta::find_pin "[$di getName]/[[$in getMTerm] getName]"]]}]
    puts [format "  %-50s %-22s in %7s out %7s at (%.1f, %.1f) fanout %d" [$di getName] $master $ina [arr [sta::find_pin $dname]] [microns $x] [microns $y] [llength [$net getITerms]]]
    if {$in eq "NULL"} break
    set iterm $in
  }
}
