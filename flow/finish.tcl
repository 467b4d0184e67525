# Routing and extraction steps shared by the detailed route, ECO and final stages

# Fill the rows and connect every cell's supplies. Each threshold voltage flavour needs fillers of
# its own implant.
proc fill_rows {} {
  set fill_cells {}
  foreach flavour {L R SL} {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  check_placement
  global_connect
}

# Last violation count that the detailed router printed
proc route_violations {stage route_log} {
  set violations ""
  foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} { error "$stage: no violation count in the router's output" }
  return $violations
}

# Print of a net's detailed wire: its id and the number of its entries and of its shapes
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  return [list [$wire getId] [$wire length] [$wire count]]
}

# Extract the routed level with the kit's rules into a SPEF file
proc extract_spef {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $file
}

# Time the built tree on a SPEF file. It is read again after the constraints, because their loads
# are timed wrongly until then.
proc time_on_spef {file} {
  global level
  read_spef $file
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $file
}
