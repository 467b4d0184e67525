# Port timing of the flat routed top

# Load the top and its partitions in the functional mode as the flat timing check does
set check_name handoff_flat_ports
set ::flat_load_only 1
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_timing.tcl]
set figures $::env(HANDOFF_FLAT_FIGURES)

set status [catch {
  # Take reconvergence credit off, because a timing view cannot carry it to the chip's launch clock
  sta::set_crpr_enabled 0
  progress "reconvergence pessimism removal off"

  # Find the register that each clock's port budgets count from, and its clock arrival. A max path
  # takes the late arrival and a min path the early one, at launch and capture alike.
  sta::worst_slack_cmd max
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock_name label
    if {[dict exists $references $clock_name]} { error "clock $clock_name has more than one reference register" }
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side {max min} {
      dict for {edge_key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $edge_key edge_clock edge_corner edge
        if {$edge_clock eq $clock_name && $edge eq "rise"} { dict set references $clock_name $side [sta::time_sta_ui $time] }
      }
      if {![dict exists $references $clock_name $side]} { error "no $side arrival of $clock_name at $label" }
    }
    progress [format "%s budgets count from %s, late %.1f ps, early %.1f ps" $clock_name $label \
      [dict get $references $clock_name max] [dict get $references $clock_name min]]
  }

  # Record each data port's worst setup and hold path, its kind, and the arrival at its reference
  # register
  set lines [list "# Flat port timing of acl_engine, mode func, corner $corner, written by scripts/handoff_flat_ports.tcl" \
    "# port check clock kind slack_ps reference_arrival_ps"]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set timed 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} continue
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach delay {max min} check {setup hold} {
      set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend lines [format "%s %s none" $port_name $check]
        continue
      }
      set path_end [lindex $ends 0]
      set clock [get_name [$path_end target_clk]]
      # A path from an input port to an output port has no register at either end, so both of its
      # budgets count from the same reference and the check compares its slack as it is
      set start [get_property $path_end startpoint]
      if {[$path_end is_path_delay]} {
        set kind path_delay
      } elseif {[$path_end is_output_delay] && [$start is_top_level_port]} {
        set kind port_to_port
      } else {
        set kind budget
      }
      set reference [expr {[dict exists $references $clock] ? [dict get $references $clock $delay] : 0.0}]
      lappend lines [format "%s %s %s %s %.2f %.2f" $port_name $check $clock $kind [get_property $path_end slack] $reference]
      incr timed
    }
  }
  set handle [open $figures w]
  puts $handle [join $lines \n]
  close $handle
  progress "wrote $timed port figures to $figures"
} message]
if {$status} { failure "stopped: [lindex [split $message \n] 0]" }
finish $name
