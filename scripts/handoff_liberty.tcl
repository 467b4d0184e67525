# Hand-off timing view of one level at one corner

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set build build/$level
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
# drivers are left out, because write_timing_model would add a driver's delay to every arc.
set ::abstract_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts "handoff: $level at $corner, functional constraints, parasitics $build/final.spef"

# Write the view as the timer models it
set nominal $view.nominal
write_timing_model -library_name ${level}_$corner -cell_name $level $nominal

# Collect the view's setup and hold arcs: {pin related type} -> {rise value fall value}
set handle [open $nominal]
set text [read $handle]
close $handle
set arcs {}
lassign {"" "" "" ""} pin related type edge
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
  if {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} continue
  if {[regexp {^\s*values\("(-?[0-9.]+)"\)} $line -> value] && $type in {setup_rising hold_rising}} {
    dict set arcs [list $pin $related $type] $edge $value
  }
}
puts "handoff: [dict size $arcs] setup and hold arcs in the view"

# Margin of each arc from the worst path into the level: the data path from the pin against the
# capture clock's latency from its pin, setup or hold time included, with the session's derates
proc arc_margins {} {
  set margins {}
  foreach key [dict keys $::arcs] {
    lassign $key pin related type
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $related] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} { error "no $delay path from a $edge at $pin to $related" }
      set path_end [lindex $ends 0]
      set path [$path_end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      set check [$path_end margin]
      set margin [expr {$delay eq "max" ? $data - $clock + $check : $clock + $check - $data}]
      dict set margins $key $edge [sta::time_sta_ui $margin]
    }
  }
  return $margins
}

# Take the margins with the derates, then without them, where they must equal the view's own
set derated [arc_margins]
unset_timing_derate
set plain [arc_margins]
set largest 0.0
set worst ""
dict for {key edges} $arcs {
  dict for {edge value} $edges {
    set difference [expr {abs([dict get $plain $key $edge] - $value)}]
    if {$difference > $largest} { set largest $difference; set worst "$key $edge" }
  }
}
puts [format "handoff: margins without derates are within %.2f ps of the view's arcs (worst %s)" $largest $worst]
if {$largest > 0.5} { error "handoff: the margins do not reproduce the view's arcs, so the derated ones cannot replace them" }

# Give every setup and hold arc the margin with the derates. The view's delay arcs stay as the timer
# wrote them, because the chip's own derates reach those but not a check arc.
set lines {}
lassign {"" "" "" ""} pin related type edge
set replaced 0
set raised {}
foreach line [split $text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {^(\s*values\(")(-?[0-9.]+)("\).*)$} $line -> head value tail] && $type in {setup_rising hold_rising}} {
    set margin [dict get $derated [list $pin $related $type] $edge]
    lappend raised [expr {$margin - $value}]
    set line [format "%s%.5f%s" $head $margin $tail]
    incr replaced
  }
  if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
    set line "${head}\"written by scripts/handoff_liberty.tcl: setup and hold arcs carry the level's derates\";"
  }
  lappend lines $line
}
set handle [open $view w]
puts -nonewline $handle [join $lines \n]
close $handle
file delete $nominal
puts [format "handoff: wrote %s, %d arcs raised by %.1f to %.1f ps for the derates" $view $replaced \
  [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
