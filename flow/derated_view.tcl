# Timing view of the loaded level at one corner, with the session's derates on its setup and hold
# arcs. Shared by the flow's abstract stage and the hand-off views.
#
# write_timing_model leaves the session's derates out of the check arcs, so a top timed on its view
# sees a partition input with more margin than flat timing gives it. Each setup and hold arc is
# therefore given the margin of the worst path into the level with the derates, after the margins
# without them are seen to reproduce the view's own arcs. The delay arcs stay as the timer wrote
# them, at the late arrival without derates, because the top's own derates reach those but not a
# check arc. An early path is faster than the early derate alone makes that arrival, so the hand-off
# gives the top's view an early derate of its own in its integration constraints. The derates are
# removed from the session on the way.

# Margin of each arc from the worst path into the level that ends at a register: the data path from
# the pin against the capture clock's latency from its pin, setup or hold time included, with the
# session's derates. A path from the pin to an output's budget is no check of the view: the timer
# models it by the delay arc from pin to output, so it is passed over. The worst path from hresetn,
# for one, runs through the gate to ahb_hreadyout (Interface, Resets).
proc view_arc_margins {arcs} {
  set margins {}
  foreach key [dict keys $arcs] {
    lassign $key pin related type
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach edge {rise fall} {
      set path_end ""
      foreach count {1 100} {
        set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $related] -path_delay $delay \
                    -group_path_count $count -endpoint_path_count 1]
        foreach candidate $ends {
          if {![$candidate is_output_delay]} { set path_end $candidate; break }
        }
        if {$path_end ne ""} break
      }
      if {$path_end eq ""} { error "no $delay path from a $edge at $pin to a register of $related" }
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

# Slowest data input edge a view times, in ps. Each setup arc is a table over the input's transition
# from an ideal edge to this one, and the data inputs carry it as their max_transition. Hold arcs
# stay at the ideal edge, where data arrives earliest. With scalar arcs at an ideal edge, run 21's
# top drove partition inputs at up to 409 ps, and flat timing missed setup by 31.3 ps behind the
# partition's input hold cells (HB4xp67 at SS: 107 ps at a 5 ps edge, 131 ps at 80 ps).
set view_input_transition 80.0

# Write the view to the file given; tag begins each of its messages
proc write_derated_view {level corner view tag} {
  global view_input_transition
  set nominal $view.nominal
  set data_inputs [all_inputs -no_clocks]
  set limited {}
  foreach port $data_inputs {
    set name [get_full_name $port]
    dict set limited $name 1
    regsub {\[\d+\]$} $name "" base
    dict set limited $base 1
  }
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
  if {![dict size $arcs]} { error "$tag: no setup or hold arc in the view of $level at $corner" }
  puts "$tag: [dict size $arcs] setup and hold arcs in the view"

  # Take the margins with the derates at an ideal edge and at the slowest edge, then without the
  # derates at the ideal edge, where they must equal the view's own
  set derated [view_arc_margins $arcs]
  set_input_transition -max $view_input_transition $data_inputs
  set slow_edge [view_arc_margins $arcs]
  set_input_transition -max 0.0 $data_inputs
  unset_timing_derate
  set plain [view_arc_margins $arcs]
  set largest 0.0
  set worst ""
  set unmatched {}
  dict for {key edges} $arcs {
    dict for {edge value} $edges {
      set difference [expr {abs([dict get $plain $key $edge] - $value)}]
      if {$difference > 0.5} { dict set unmatched [list $key $edge] $difference; continue }
      if {$difference > $largest} { set largest $difference; set worst "$key $edge" }
    }
  }
  puts [format "%s: margins without derates are within %.2f ps of the view's arcs (worst %s)" $tag $largest $worst]

  # An arc that the path search does not reproduce keeps the written value, raised by what the
  # derates add along the searched paths.
  dict for {item difference} $unmatched {
    puts [format "%s: %s is %.2f ps off the view's arc, which the derates raise instead" $tag $item $difference]
  }
  set edges [expr {2 * [dict size $arcs]}]
  if {[dict size $unmatched] > 0.02 * $edges} {
    error "$tag: [dict size $unmatched] of $edges arcs are not reproduced by the path search"
  }

  # Give every setup and hold arc the margin with the derates
  set lines {}
  lassign {"" "" "" ""} pin related type edge
  set replaced 0
  set raised {}
  set bounded 0
  set templated 0
  set slowed {}
  set lessened {}
  set group ""
  foreach line [split $text \n] {
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> group
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(rise|fall)_constraint} $line -> edge
    if {[regexp {^\s*lu_table_template\(} $line] && !$templated} {
      lappend lines "  lu_table_template(view_input_edge) \{" "    variable_1 : constrained_pin_transition;" \
        [format "    index_1(\"0.0, %.1f\");" $view_input_transition] "  \}"
      set templated 1
    }
    if {$type eq "setup_rising"} { regsub {_constraint\(scalar\)} $line {_constraint(view_input_edge)} line }
    if {[regexp {^(\s*values\(")(-?[0-9.]+)("\).*)$} $line -> head value tail] && $type in {setup_rising hold_rising}} {
      set key [list $pin $related $type]
      set margin [dict get $derated $key $edge]
      set slow_margin [dict get $slow_edge $key $edge]
      if {[dict exists $unmatched [list $key $edge]]} {
        set margin [expr {$value + $margin - [dict get $plain $key $edge]}]
        set slow_margin [expr {$value + $slow_margin - [dict get $plain $key $edge]}]
      }
      lappend raised [expr {$margin - $value}]
      if {$type eq "setup_rising"} {
        # Keep the ideal edge's margin where a slow edge needs less setup. A cell can switch sooner
        # after the midpoint of a slow edge, so scan_in[1] of the placed partition needs 5.5 ps less.
        if {$slow_margin < $margin - 0.5} { lappend lessened [format "%s %s %.1f ps" [lindex $key 0] $edge [expr {$margin - $slow_margin}]] }
        set slow_margin [expr {max($slow_margin, $margin)}]
        lappend slowed [expr {$slow_margin - $margin}]
        set line [format "%s%.5f, %.5f%s" $head $margin $slow_margin $tail]
      } else {
        set line [format "%s%.5f%s" $head $margin $tail]
      }
      incr replaced
    }
    if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
      set line "${head}\"written by flow/derated_view.tcl: setup and hold arcs carry the level's derates\";"
    }
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [dict exists $limited $group]} {
      lappend lines [format "%smax_transition : %.1f;" $indent $view_input_transition]
      incr bounded
    }
  }
  if {!$bounded || !$templated} { error "$tag: no data input of $level was given its max_transition or table" }
  # The derates lengthen late data and shorten early clocks, and the reverse for hold, so they can
  # only raise an arc. One that they lower was taken from a path that is not its own.
  if {[tcl::mathfunc::min {*}$raised] < -0.05} {
    error [format "%s: the derates lower an arc of %s by %.2f ps" $tag $view [expr {-[tcl::mathfunc::min {*}$raised]}]]
  }
  set handle [open $view w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file delete $nominal
  puts [format "%s: wrote %s, %d arcs raised by %.1f to %.1f ps for the derates" $tag $view $replaced \
    [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]
  puts [format "%s: setup arcs %.1f to %.1f ps longer at a %.1f ps edge, %d input groups limited to it" $tag \
    [tcl::mathfunc::min {*}$slowed] [tcl::mathfunc::max {*}$slowed] $view_input_transition $bounded]
  if {[llength $lessened]} {
    puts "$tag: [llength $lessened] setup arcs need less at the slow edge and keep the ideal edge's: [join [lrange $lessened 0 4] {, }]"
  }

  # Stop if the slow edge lengthened no setup arc, since then it never reached the inputs
  if {[tcl::mathfunc::max {*}$slowed] < 0.5} { error "$tag: no setup arc is longer at a $view_input_transition ps edge" }
}
