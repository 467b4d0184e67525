# Port timing of the top's hand-off view against the flat routed top

set check_name handoff-check
source [file join [file dirname [info script]] check_report.tcl]

set corner $::env(HANDOFF_CHECK_CORNER)
set view $::env(HANDOFF_CHECK_VIEW)
set sdc $::env(HANDOFF_CHECK_SDC)
set flat $::env(HANDOFF_CHECK_FLAT)
set out $::env(HANDOFF_CHECK_OUT)
set tolerance $::env(HANDOFF_CHECK_TOLERANCE)
set name "handoff_check $corner [file tail $view]"
file mkdir $out
progress "corner $corner, view $view, constraints $sdc, flat figures $flat, tolerance $tolerance ps"
foreach file [list $view $sdc $flat build/acl_engine/kit.tcl] {
  if {![file readable $file]} { failure "missing input $file" }
}
if {[llength $failures]} { finish $name }

set status [catch {
  # Read the view and the library of the ports' driving cell at the checked corner
  source build/acl_engine/kit.tcl
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set drivers [lsearch -all -inline $::env($variable) *INVBUF_RVT*]
  if {[llength $drivers] != 1} { error "no single RVT buffer library in $variable" }
  read_liberty [lindex $drivers 0]
  read_liberty $view
  set cells [get_lib_cells -quiet */acl_engine]
  if {[llength $cells] != 1} { error "$view holds no single acl_engine cell" }
  progress "read the view [get_full_name $cells]"

  # Wrap the view's cell in a netlist whose ports are its pins
  set bus_bits {}
  set bus_directions {}
  set scalars {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    set direction [get_property $pin direction]
    set pin_name [get_name $pin]
    # The view lists the supply pins as plain inputs
    if {$direction ni {input output} || $pin_name in {VDD VSS}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> bus bit]} {
      dict set bus_directions $bus $direction
      dict lappend bus_bits $bus $bit
    } else {
      dict set scalars $pin_name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $bus_bits {
    set bits [lsort -integer $bits]
    if {[llength $bits] != [lindex $bits end] + 1} { error "bus $bus of the view has gaps" }
    lappend declarations "  [dict get $bus_directions $bus] \[[lindex $bits end]:0\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  dict for {port direction} $scalars {
    lappend declarations "  $direction $port;"
    lappend connections ".$port\($port\)"
  }
  set ports [concat [dict keys $bus_bits] [dict keys $scalars]]
  set wrapper $out/view_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module acl_engine_view ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  acl_engine u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design acl_engine_view
  progress "linked the view in $wrapper, [llength [get_ports *]] ports"

  # Read the integration constraints with the insertion of the checked corner
  set acl_engine_corner $corner
  source $sdc
  foreach clock {clk hclk} { progress "$clock insertion at $corner: $acl_engine_insertion($clock) ps" }

  # Read the flat figures
  set handle [open $flat]
  set flat_figures {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\S+) (setup|hold) none$} $line -> port check]} {
      dict set flat_figures $port $check none
    } elseif {[regexp {^(\S+) (setup|hold) (\w+) (budget|port_to_port|path_delay) (-?[0-9.]+) (-?[0-9.]+)$} $line -> port check clock kind slack reference]} {
      dict set flat_figures $port $check [list $clock $kind $slack $reference]
    } else {
      error "unparsed line in $flat: $line"
    }
  }
  close $handle
  if {![dict size $flat_figures]} { error "no figures in $flat" }
  progress "read flat figures of [dict size $flat_figures] ports"

  # Time each port from the view, and move the flat slack from its reference register to the
  # clock pin's mean insertion, which the integration constraints count from
  set groups {
    p0_key {^p0_key} p1_key {^p1_key} p0_res {^p0_res} p1_res {^p1_res}
    ahb_in {^(ahb_h(sel|addr|trans|write|size|burst|prot|wdata|ready)\M|hresetn)} ahb_out {^ahb_h(rdata|readyout|resp)}
    reset {^rst_n$} test {^(scan_|test_mode)}
  }
  set rows [list [format "%-22s %-5s %-5s %10s %10s %8s  %s" port check clock "view" "flat" "diff" note]]
  set summary {}
  set compared 0
  set clock_ports {clk hclk}
  foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
    if {$port in $clock_ports} continue
    set group ""
    foreach {label pattern} $groups { if {$group eq "" && [regexp $pattern $port]} { set group $label } }
    if {$group eq ""} { failure "port $port belongs to no group"; continue }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
    if {![dict exists $flat_figures $port]} { failure "port $port has no flat figures"; continue }
    foreach delay {max min} check {setup hold} {
      if {![dict exists $flat_figures $port $check]} { failure "$check of $port has no flat figure"; continue }
      set ends [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set flat_figure [dict get $flat_figures $port $check]
      if {![llength $ends] && $flat_figure eq "none"} continue
      if {![llength $ends] || $flat_figure eq "none"} {
        failure "$check of $port is timed on one side only (view [llength $ends] paths, flat $flat_figure)"
        continue
      }
      set view_slack [get_property [lindex $ends 0] slack]
      lassign $flat_figure clock kind slack reference
      if {$kind eq "path_delay"} {
        lappend rows [format "%-22s %-5s %-5s %10.1f %10.1f %8s  %s" $port $check $clock $view_slack $slack - "path delay, not compared"]
        continue
      }
      # A later reference launches an input later and captures an output later, which costs an
      # input setup slack and gives an output setup slack, and the reverse for hold. A path from
      # port to port launches and captures on the same reference, so it stays as it is.
      set insertion $acl_engine_insertion($clock)
      set sign [expr {($direction eq "from") == ($check eq "setup") ? 1 : -1}]
      if {$kind eq "port_to_port"} { set sign 0 }
      set moved [expr {$slack + $sign * ($reference - $insertion)}]
      set difference [expr {$view_slack - $moved}]
      incr compared
      set note [expr {$kind eq "port_to_port" ? "port to port, not moved" : ""}]
      if {abs($difference) > $tolerance} { set note [string trim "$note over tolerance"] }
      lappend rows [format "%-22s %-5s %-5s %10.1f %10.1f %8.1f  %s" $port $check $clock $view_slack $moved $difference $note]
      set key [list $group $check]
      if {![dict exists $summary $key]} { dict set summary $key [list 0 1e9 1e9 0.0] }
      lassign [dict get $summary $key] count worst_view worst_flat largest
      if {abs($difference) > abs($largest)} { set largest $difference }
      dict set summary $key [list [incr count] [expr {min($worst_view, $view_slack)}] [expr {min($worst_flat, $moved)}] $largest]
    }
  }
  set handle [open $out/ports.rpt w]
  puts $handle [join $rows \n]
  close $handle
  if {!$compared} { failure "no port was compared" }

  # Summarise by port group, and fail on any port beyond the tolerance
  set lines [list "Port timing of [file tail $view] against the flat routed top at $corner (ps, tolerance $tolerance)" \
    [format "%-8s %-5s %5s %12s %12s %14s" group check ports "worst view" "worst flat" "largest diff"]]
  dict for {key figures} $summary {
    lassign $key group check
    lassign $figures count worst_view worst_flat largest
    lappend lines [format "%-8s %-5s %5d %12.1f %12.1f %14.1f" $group $check $count $worst_view $worst_flat $largest]
    if {abs($largest) > $tolerance} {
      failure "$check of group $group differs by [format %.1f $largest] ps on some port, see $out/ports.rpt"
    }
  }
  set handle [open $out/summary.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  progress "compared $compared port checks, table in $out/ports.rpt"
} message]
if {$status} { failure "stopped: [lindex [split $message \n] 0]" }
finish $name
