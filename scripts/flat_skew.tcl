# Flat clock skew of the lookup engine

# Load the flat design of one corner in the functional mode
set check_name flat_skew
set ::flat_load_only 1
if {![info exists ::env(FLAT_MODE)]} { set ::env(FLAT_MODE) func }
source [file join [file dirname [info script]] flat_timing.tcl]
set limit [setting SKEW_LIMIT 100]
set clock_name clk

# Clock arrivals at a pin, in ps: a dictionary from each clock that reaches it to the arrivals
# of its upright rising edge, early and late, which is empty for an inverted clock
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        dict lappend found $clock
        if {$edge eq "rise" && $mark eq "^"} {
          dict lappend found $clock [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        }
      }
      $paths finish
    }
  }
  return $found
}

set status [catch {
  # Collect the register clock pins, without the clock gates, and the SRAM clock pins
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set sinks $pin register
  }
  set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] { dict set sinks $pin sram }
  }
  progress "[dict size $sinks] clock pins of registers and [llength $srams] SRAMs"

  # Measure each sink of the core clock and sort it into its group
  set arrivals {}
  set unclocked {}
  set other 0
  dict for {pin kind} $sinks {
    set pin_name [get_full_name $pin]
    set found [clock_arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked $pin_name
      continue
    }
    if {![dict exists $found $clock_name] || ![llength [dict get $found $clock_name]]} {
      incr other
      continue
    }
    set times [dict get $found $clock_name]
    set time [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    set group top
    foreach bank $banks { if {[string match $bank/* $pin_name]} { set group $bank } }
    if {$kind eq "sram"} { set group "SRAM ($group)" }
    dict lappend arrivals $group [list $time $pin_name]
  }
  if {[llength $unclocked]} {
    failure "[llength $unclocked] clock pins take no clock ([lrange $unclocked 0 4] ...)"
  }
  progress "$other clock pins take another clock or an inverted one, [llength $unclocked] take none"
  if {![dict size $arrivals]} { error "no clock pin of $clock_name found" }

  # Summarise the groups, then all sinks together and the spread of the group means
  set lines [list "Flat clock skew of acl_engine, clock $clock_name, mode $mode, corner $corner"]
  lappend lines "netlists: $top_netlist, $bank_netlist"
  if {$parasitics} {
    lappend lines "parasitics: $top_spef, and $bank_spef under [join $banks {, }]"
  } else {
    lappend lines "parasitics: none (no wire load or wire delay)"
  }
  lappend lines "arrival: rising edge at the clock pin, midway between early and late, in ps" ""
  lappend lines [format "%-22s %7s %10s %10s %10s" group pins earliest latest mean]
  set all {}
  set sram_times {}
  set means {}
  foreach group [lsort [dict keys $arrivals]] {
    set times [lmap item [dict get $arrivals $group] { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-22s %7d %10.1f %10.1f %10.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    if {[string match SRAM* $group]} {
      lappend sram_times {*}$times
    } else {
      dict set means $group $mean
    }
    lappend all {*}[dict get $arrivals $group]
  }
  if {[llength $sram_times]} {
    dict set means SRAM [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    lappend lines [format "%-22s %7d %10.1f %10.1f %10.1f" "SRAM (all)" [llength $sram_times] \
      [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] [dict get $means SRAM]]
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  set mean_values [dict values $means]
  set mean_spread [expr {[tcl::mathfunc::max {*}$mean_values] - [tcl::mathfunc::min {*}$mean_values]}]
  lappend lines "" [format "flat skew            %7.1f ps over %d pins (limit %s ps)" $spread [llength $all] $limit]
  lappend lines "  earliest [format %7.1f $earliest] ps  $earliest_pin"
  lappend lines "  latest   [format %7.1f $latest] ps  $latest_pin"
  lappend lines [format "spread of group means %6.1f ps over %s (limit %s ps)" $mean_spread [join [dict keys $means] {, }] $limit]
  if {$spread > $limit} { failure [format "flat skew %.1f ps is over %s ps" $spread $limit] }
  if {$mean_spread > $limit} { failure [format "spread of group means %.1f ps is over %s ps" $mean_spread $limit] }

  # Keep every sink's arrival, and OpenSTA's own skew report for comparison
  set handle [open $out/arrivals.txt w]
  foreach item $all { puts $handle [format "%8.1f %s" {*}$item] }
  close $handle
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {Clock clk} $text]} { failure "report_clock_skew gave no section for clk" }
  lappend lines "" "report_clock_skew, for comparison (all clocks; its -clocks option fails in this OpenSTA):" $text
  set handle [open $out/skew.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
} message]
if {$status == 1} { failure "stopped: [lindex [split $message \n] 0]" }
finish $name
