# Instance power at the virus window

set start [clock seconds]
proc progress {text} { puts "virus_power: \[[expr {[clock seconds] - $::start}] s\] $text" }
proc need {path} {
  if {![file isfile $path]} { error "virus_power: missing file $path" }
  return $path
}

# Typical corner views, the level's netlist and its extracted parasitics
foreach library $::env(POWER_LIBS) { read_liberty [need $library] }
read_verilog [need $::env(POWER_NETLIST)]
link_design $::env(POWER_LEVEL)
read_spef [need $::env(POWER_SPEF)]
progress "$::env(POWER_LEVEL) linked, parasitics from $::env(POWER_SPEF)"

# Ports driven and loaded as sign-off's port settings give them. No clock is defined, because
# OpenSTA would then give every clock net the clock's full rate, the gated branches too, in place
# of their traced activity.
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 0.005 [all_outputs]

# Activity of one net, on every pin it joins, in transitions a second; names that the netlist lacks are counted
proc net_activity {name density duty} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr ::missed
    if {$::missed <= 5} { puts "virus_power: no net $name" }
    return
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
    set ::touched([get_full_name $pin]) 1
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port $density $duty
  }
  incr ::annotated
}

# Activity of an output pin, on every pin of its net
proc pin_activity {name density duty} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    incr ::missed
    if {$::missed <= 5} { puts "virus_power: no pin $name" }
    return
  }
  if {[get_property $pin direction] ne "output"} return
  set net [get_nets -quiet -of_objects $pin]
  foreach load [expr {$net ne "" && $net ne "NULL" ? [get_pins -of_objects $net] : $pin}] {
    sta::set_power_pin_activity $load $density $duty
    set ::touched([get_full_name $load]) 1
  }
  incr ::annotated
}

# Each activity set in turn: annotate, count the pins that it left out, write one row an instance.
# A pin that one set leaves out would keep the set before it, so each set must reach every pin.
foreach {name activity_file} $::env(POWER_RUNS) {
  set ::missed 0
  set ::annotated 0
  array unset ::touched
  source [need $activity_file]
  if {$::annotated == 0} { error "virus_power: $activity_file annotated no net" }

  set pins 0
  set left 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} continue
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    incr pins
    if {![info exists ::touched([get_full_name $pin])]} {
      incr left
      if {$left <= 3} { puts "virus_power: no activity on [get_full_name $pin]" }
    }
  }
  progress [format "%s: %d nets and pins annotated, %d not in the netlist; %d of %d pins (%.2f%%) without activity" \
    $name $::annotated $::missed $left $pins [expr {100.0 * $left / max($pins, 1)}]]

  set table [open $::env(POWER_OUT)/$name.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set parts [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $parts] != 4} { error "virus_power: no power for [get_full_name $inst]" }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$parts] \t]
  }
  close $table
  set handle [open $::env(POWER_OUT)/$name.coverage w]
  puts $handle "$::annotated $::missed $left $pins"
  close $handle
  progress "$name: written to $::env(POWER_OUT)/$name.instances.tsv"
}
progress "done"
