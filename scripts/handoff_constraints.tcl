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
set integration $out/${level}_integration.sdc
set handle [open $integration w]
puts $handle [join $lines \n]
close $handle
puts "handoff: wrote $integration, $moved port delays moved to the clock pins"
