# Shared set-up of the flow stages

set level $::env(LEVEL)
set build build/$level
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads
source $build/kit.tcl
source flow/$level/settings.tcl

# The FF and SS views of a few cells differ in their arcs, and the platform's own
# suppression covers output-pin timing groups.
suppress_message STA 1111
suppress_message STA 1212

# Liberty at the slow and fast corners, SRAM copies included
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

# Constraints, wire models and cell choices of every stage after synthesis
proc read_constraints {} {
  global level
  read_sdc constraints/${level}_func.sdc
  source $::env(SET_RC_TCL)

  # Estimate clock wires as the level's settings give, instead of the platform's 51 ohm/um.
  set_wire_rc -clock {*}$::clock_wire_rc

  set_dont_use $::env(DONT_USE_CELLS)
}

# Routing layers of the level
proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# Synthesized netlist of the level, linked, with its libraries and constraints
proc open_netlist {} {
  global build level
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_libraries
  read_verilog $build/synth.v
  link_design $level
  read_constraints
}

# Database units to microns, and a length rounded up to a step
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# Libraries, database and constraints of a stage's input
proc open_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_constraints
  set_layers
}

# Stop on an input without a delay, an unconstrained endpoint, an unclocked register or a loop,
# which sign-off's check_setup would also find
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup is clean"
}

# pdngen options from a strap dictionary of settings
proc strap_options {spec} {
  set options {}
  dict for {key value} $spec { lappend options -$key $value }
  return $options
}

# Hard placement blockage over a macro and its halo, within the core
proc keep_out {inst halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Standard cell and macro area over the core, fillers and decaps aside
proc utilization {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [expr {double($area) / [[$block getCoreArea] area]}]
}

# Instance counts by threshold voltage flavour of the cell name
proc vt_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    switch -regexp -- $name {
      {^(FILLER|DECAP)} { continue }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default { dict incr counts other }
    }
  }
  return $counts
}

# Worst slack of one check at one corner, over every path group
proc slack_ps {check corner} {
  with_output_to_variable report [list report_checks -path_delay $check -scenes $corner \
    -format slack_only -digits 1]
  set worst ""
  foreach line [split $report \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> value]} {
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Total negative setup slack, each endpoint at its worst corner
proc tns_ps {} {
  with_output_to_variable report { report_tns -max -digits 1 }
  regexp {tns \S+\s+(\S+)} $report -> value
  return $value
}

# Short stage report: timing at SS with OCV and uncertainty, utilization, cells by Vt
proc stage_report {stage} {
  global build
  set file $build/$stage.rpt
  set counts [vt_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set lines [list "$::level $stage"]
  lappend lines [format "setup WNS slow  %s ps" [slack_ps max slow]]
  lappend lines [format "setup TNS       %s ps" [tns_ps]]
  lappend lines [format "hold WNS fast   %s ps" [slack_ps min fast]]
  lappend lines [format "hold WNS slow   %s ps" [slack_ps min slow]]

  # Time the functional mode alone too, with the test inputs held as sign-off holds them
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  lappend lines [format "func setup WNS slow  %s ps" [slack_ps max slow]]
  lappend lines [format "func setup TNS       %s ps" [tns_ps]]
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/$stage.func_setup.rpt
  unset_case_analysis [get_ports {scan_en test_mode}]
  lappend lines [format "utilization     %.1f %%" [expr {100 * [utilization]}]]
  lappend lines [format "instances       %d" $cells]
  dict for {flavour count} $counts {
    lappend lines [format "  %-5s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/$stage.setup.rpt
  report_checks -path_delay min -scenes fast -digits 1 > $build/$stage.hold.rpt
}
