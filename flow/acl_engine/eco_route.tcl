# Route of the slew buffers

source flow/common.tcl
source flow/finish.tcl
read_db $build/eco.buffered.odb
set start [clock seconds]
proc progress {text} { puts "eco route: \[[expr {[clock seconds] - $::start}] s\] $text" }

# Route the changed nets. Where the router stops on a pin it can no longer reach, take the wire off
# that pin's net too and route again.
proc route_changed {} {
  global build
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $build/eco.route.$attempt.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $build/eco.drc.rpt -or_seed 42 -verbose 1]} message]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {!$failed} { return [route_violations eco $text] }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $blocked]} { error "eco: detailed route failed: $message" }
    foreach {match name} $blocked {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "eco: detailed route stopped on $name, which is not in the database" }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      progress "detailed route stopped on $name, taking the wire off [$net getName]"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  error "eco: detailed route still stopped after three attempts"
}

# Route, check antennas, and write the database before extraction rewrites its wires
set violations [route_changed]
if {$violations > 0} { error "eco: $violations router violations after buffering" }
check_antennas -report_file $build/eco.antenna.rpt
write_db $build/eco.routed.odb
extract_spef $build/eco.routed.spef
progress "routed and extracted"
