# Register clock arrivals of a level

source flow/common.tcl
open_stage $::env(ARRIVAL_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Write each register's slow arrival with its leaf buffer, depth and place
set out [open $::env(ARRIVAL_OUT) w]
puts $out "register\tarrival_ps\tdepth\tgated\tx_um\ty_um\tleaf\tleaf_loads\tleaf_distance_um"
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {![string match SDF* [[$inst cell] name]] && ![string match DFF* [[$inst cell] name]]} continue
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} continue
  set register [sta::sta_to_db_inst $inst]
  set net [[$register findITerm CLK] getNet]
  set first [$net getFirstOutput]
  if {$first eq "NULL"} { error "arrivals: no driver on the clock pin of [get_full_name $inst]" }
  set leaf [$first getInst]

  # Count the cells up to the clock port and note a clock gate on the way
  set depth 0
  set gated 0
  set cell $leaf
  while {1} {
    incr depth
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
      set input [$cell findITerm CLK]
    } else {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
  }

  lassign [$register getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  puts $out [format "%s\t%.1f\t%d\t%d\t%.1f\t%.1f\t%s\t%d\t%.1f" [get_full_name $inst] \
    [expr {[dict get $times clk slow] * 1e12}] $depth $gated [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [$leaf getName] [llength [$net getITerms]] [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]]
  incr count
}
close $out
if {!$count} { error "arrivals: no register with a slow arrival" }
puts "arrivals: $count registers written to $::env(ARRIVAL_OUT)"
