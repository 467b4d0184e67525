# Hand-off constraints of one level and mode

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set build build/$level
set corners {slow typical fast}
source $build/kit.tcl
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
suppress_message STA 1111
suppress_message STA 1212

# Load every corner with its own copy of the parasitics, so that no corner times with another's
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
}
read_db $build/final.odb
proc read_parasitics {} {
  foreach corner $::corners { read_spef -corner $corner $::build/final.spef }
}
read_parasitics
puts "handoff: $level $mode, corners $corners, parasitics $build/final.spef"

# Read the mode's constraints as sign-off reads them, on the built tree. The parasitics are read
# again because the constraints' loads are timed wrongly until then.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Write the constraints as read, with every port budget tied to its reference register
file mkdir $out
set sdc $out/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"

# Measure each clock's arrival at the level's own registers, macros aside, as the port budgets count
# it. In shift, OpenSTA clocks no register behind a clock gate whose test enable is held, so only
# the functional mode gives the whole table.
if {$mode ne "func"} { exit 0 }
set lines [list "# Clock arrival at the registers of $level in mode $mode, in ps, written by scripts/handoff_constraints.tcl" \
  "# clock corner registers mean min max"]
set insertion {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { error "handoff: clock $name reaches no register" }
  foreach corner $corners {
    set times {}
    dict for {pin arrivals} $pins {
      if {[dict exists $arrivals $corner]} { lappend times [sta::time_sta_ui [dict get $arrivals $corner]] }
    }
    set mean [sta::time_sta_ui [dict get $means $corner]]
    dict set insertion $corner $name [format %.1f $mean]
    lappend lines [format "%s %s %d %.1f %.1f %.1f" $name $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
set handle [open $out/${level}_insertion.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Only the top gets an integration SDC, for the functional mode that its timing view models
if {$level ne "acl_engine"} { exit 0 }

# Worst arrival of each edge at each port, at one corner
proc output_arrivals {ports corner delay} {
  set arrivals {}
  foreach port $ports {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay -scenes $corner \
                  -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      dict set arrivals [list [get_full_name $port] $edge] [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
    }
  }
  return $arrivals
}

# Find the outputs with a clocked budget
set clocked_outputs {}
foreach port [all_outputs] {
  set ends [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] && [[lindex $ends 0] is_output_delay]} { lappend clocked_outputs $port }
}
if {![llength $clocked_outputs]} { error "handoff: no output of $level has a clocked budget" }

# Give the view's cell its own early derate at each corner. Its clock-to-output arcs hold the late
# arrival without derates, and an early path is faster than the global early derate makes that,
# because early delays take the low end of every pin's capacitance range. The derate is the early
# arrival with derates over the late one without, averaged over the edges at the clocked outputs.
set early {}
foreach corner $corners { dict set early $corner [output_arrivals $clocked_outputs $corner min] }
unset_timing_derate
set early_derate {}
foreach corner $corners {
  set late [output_arrivals $clocked_outputs $corner max]
  set ratios {}
  dict for {key time} [dict get $early $corner] {
    if {[dict exists $late $key]} { lappend ratios [expr {$time / [dict get $late $key]}] }
  }
  if {![llength $ratios]} { error "handoff: no output edge of $level has an early and a late arrival at $corner" }
  set mean [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
  dict set early_derate $corner [format %.4f $mean]
  puts [format "handoff: early derate of the view at %s %.4f, %.4f to %.4f over %d output edges" $corner $mean \
    [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [llength $ratios]]
}

# Join the continued lines of the written SDC into one command a line
set handle [open $sdc]
set commands {}
set command ""
foreach line [split [read $handle] \n] {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  append command $line
  lappend commands $command
  set command ""
}
close $handle

# Move each budget from its reference register to the clock pin, by the clock's mean arrival at the
# corner of the loaded view. The derates of the SRAMs go, because the SRAMs are inside the view.
set lines [list "# Port budgets of $level in the functional mode at its pins, for its timing view" \
  "# Written by scripts/handoff_constraints.tcl from $sdc" "" \
  "# Mean clock arrival at the block's registers after each clock pin, in ps, by corner" \
  "set acl_engine_insertion_table {$insertion}" "" \
  "# Early derate of the view's delay arcs by corner, which hold the late arrival without derates" \
  "set acl_engine_early_derate_table {$early_derate}" "" \
  "# Take the corner from the one acl_engine view loaded, unless acl_engine_corner names it" \
  "if {!\[info exists acl_engine_corner\]} {" \
  "  set views \[get_lib_cells -quiet */acl_engine\]" \
  "  if {\[llength \$views\] != 1} { error \"acl_engine: load one timing view or set acl_engine_corner\" }" \
  "  regexp {^acl_engine_(\\w+)/} \[get_full_name \$views\] -> acl_engine_corner" \
  "}" \
  "array set acl_engine_insertion \[dict get \$acl_engine_insertion_table \$acl_engine_corner\]" ""]
set moved 0
foreach command $commands {
  if {[regexp {^\s*(#|$)} $command] || [string match "current_design*" $command]} continue
  if {[string match "set_timing_derate*get_lib_cells*" $command]} continue
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $command -> direction delay clock options objects]} {
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set command "set_${direction}_delay \[expr {$delay $sign \$acl_engine_insertion($clock)}\] -clock \[get_clocks {$clock}\]$options$objects"
    incr moved
  } elseif {[string match "*-reference_pin*" $command]} {
    error "handoff: no rule for the reference pin in: $command"
  }
  lappend lines $command
}
lappend lines "" "# Early derate of the view's delay arcs at the corner loaded" \
  "set_timing_derate -early -cell_delay \[dict get \$acl_engine_early_derate_table \$acl_engine_corner\] \[get_lib_cells */acl_engine\]"
set integration $out/${level}_integration.sdc
set handle [open $integration w]
puts $handle [join $lines \n]
close $handle
puts "handoff: wrote $integration, $moved port delays moved to the clock pins"
