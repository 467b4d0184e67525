# Hand-off timing view of one level at one corner. With HANDOFF_CLOCK_EDGES set, the session reads
# the port drivers instead, prints the transition that they give each clock port (one line a port,
# "clock_edge PORT RISE_MAX FALL_MAX RISE_MIN FALL_MIN", in ps) and writes no view.

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set build build/$level
set clock_edges [info exists ::env(HANDOFF_CLOCK_EDGES)]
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
# drivers are left out of the view, because write_timing_model would add a driver's delay to every
# arc.
if {!$clock_edges} { set ::abstract_view 1 }
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

if {$clock_edges} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne "" && [get_full_name $port] ni $ports} { lappend ports [get_full_name $port] }
    }
  }
  if {![llength $ports]} { error "no clock of $level has a port as its source" }
  foreach port $ports {
    set edges {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property [get_ports $port] $property]
      if {![string is double -strict $value] || $value <= 0.0} { error "no $property at clock port $port" }
      lappend edges [format %.2f $value]
    }
    puts "clock_edge $port [join $edges { }]"
  }
  exit 0
}
puts "handoff: $level at $corner, functional constraints, parasitics $build/final.spef"

# Give each clock port the edge that the left-out driver gives it, from a session of this script
# that reads the drivers. At an ideal edge the clock tree inside the view is faster than under the
# driver (12 ps at hclk at SS in run 35), and every clocked arc of the view is off by that much.
set edges [exec -ignorestderr env HANDOFF_CLOCK_EDGES=1 openroad -no_init -exit scripts/handoff_liberty.tcl 2>@1]
set given 0
foreach line [split $edges \n] {
  if {![regexp {^clock_edge (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port rise_max fall_max rise_min fall_min]} continue
  set_input_transition -rise -max $rise_max [get_ports $port]
  set_input_transition -fall -max $fall_max [get_ports $port]
  set_input_transition -rise -min $rise_min [get_ports $port]
  set_input_transition -fall -min $fall_min [get_ports $port]
  puts "handoff: clock port $port edge $rise_max $fall_max ps late, $rise_min $fall_min ps early, rise and fall"
  incr given
}
if {!$given} { error "no clock port edge from a session with the drivers:\n$edges" }

# Write the view as the timer models it, with the derates on its setup and hold arcs
source flow/derated_view.tcl
write_derated_view $level $corner $::env(HANDOFF_VIEW) handoff
