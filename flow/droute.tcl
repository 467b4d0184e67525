# Filler cells and detailed route

source flow/common.tcl
open_stage groute
if {![grt::have_routes]} { error "droute: the database holds no global route" }

# Fill the rows before routing, so the router sees the fillers' rails. Each threshold voltage
# flavour needs fillers of its own implant.
set fill_cells {}
foreach flavour {L R SL} {
  foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement
global_connect

# Route, keeping the violation report of the last pass
set_propagated_clock [all_clocks]
tee -variable route_log [list detailed_route -output_drc $build/droute.drc.rpt -or_seed 42 -verbose 1]
check_antennas -report_file $build/droute.antenna.rpt
write_db $build/droute.odb

# Record the router's last violation count, and fail the stage on any after writing the database
set violations ""
foreach line [split $route_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} { error "droute: no violation count in the router's output" }
set handle [open $build/droute.rpt w]
puts $handle "$level droute\nrouter violations $violations"
close $handle
puts "droute: $violations violations"
if {$violations > 0} { error "droute: $violations violations left" }
