# Filler cells and detailed route

source flow/common.tcl
source flow/finish.tcl
open_stage groute
if {![grt::have_routes]} { error "droute: the database holds no global route" }

# Fill the rows before routing, so the router sees the fillers' rails
fill_rows

# Route, keeping the violation report of the last pass
set_propagated_clock [all_clocks]
tee -variable route_log [list detailed_route -output_drc $build/droute.drc.rpt -or_seed 42 -verbose 1]
check_antennas -report_file $build/droute.antenna.rpt
write_db $build/droute.odb

# Record the router's last violation count, and fail the stage on any after writing the database
set violations [route_violations droute $route_log]
set handle [open $build/droute.rpt w]
puts $handle "$level droute\nrouter violations $violations"
close $handle
puts "droute: $violations violations"
if {$violations > 0} { error "droute: $violations violations left" }
