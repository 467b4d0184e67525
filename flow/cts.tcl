# Clock tree and timing repair

source flow/common.tcl
open_stage repair
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net. The tree builder would put them on a macro tree of
# their own, clocked well before the registers, so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$clock_net getName]"

# Build the tree from clk with BUFx12 only
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Trace a buffer back to the clock port through buffers only, so that no gated branch is used
proc on_free_tree {inst clock_net} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {$net eq $clock_net} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
}

# List the leaf buffers of the free tree, those that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set drives_register 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register && [on_free_tree $inst $clock_net]} { lappend leaves $inst }
}
puts "cts: [llength $leaves] leaf buffers on the free tree"
if {![llength $leaves]} { error "cts: no leaf buffer of the free tree found" }

# Hang each SRAM clock pin on the nearest leaf net of the free tree
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach inst $leaves {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best getFirstOutput] getNet]
  $iterm connect $net
  puts [format "cts: %s clk on %s, %.1f um from %s" [[$iterm getInst] getName] [$net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}

# Legalise the tree buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built, so the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints
puts "cts: after the tree, setup WNS slow [slack_ps max slow] ps, hold WNS fast [slack_ps min fast] ps"

# Repair setup at both corners
set delay_cells_before [llength [get_cells -quiet -filter "ref_name =~ HB*" *]]
repair_timing -setup -repair_tns 100

# Repair hold with the kit's delay cells freed, as after placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_added [expr {[llength [get_cells -quiet -filter "ref_name =~ HB*" *]] - $delay_cells_before}]

# Legalise the new cells
detailed_placement
check_placement
estimate_parasitics -placement
write_db $build/cts.odb
stage_report cts

# Earliest and latest arrival of the rising clock at each group of sinks, in ps
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set pins [concat [sta::all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]]
  set groups {}
  foreach pin $pins {
    set master [[$pin instance] cell]
    switch -glob -- [$master name] {
      fakeram* { set group SRAM }
      ICG* { set group gate }
      default { set group register }
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        dict lappend groups "$corner $group $side" [expr {$time * 1e12}]
      }
    }
  }
  set lines {}
  foreach corner {slow fast} {
    foreach group {register SRAM gate} {
      if {![dict exists $groups "$corner $group max"]} continue
      set early [dict get $groups "$corner $group min"]
      set late [dict get $groups "$corner $group max"]
      lappend lines [format "clock %-4s %-8s pins %4d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $corner $group [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }
  }
  return $lines
}

# Add the tree's arrivals and the hold buffers to the stage report
set lines [clock_arrivals]
lappend lines "hold cells added $hold_added"
set handle [open $build/cts.rpt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Write the tool's own skew and latency reports
set handle [open $build/cts.clock.rpt w]
foreach corner {slow fast} {
  foreach command [list "report_clock_skew -setup" "report_clock_skew -hold" report_clock_latency] {
    with_output_to_variable text [concat $command -scenes $corner -digits 1]
    puts $handle "$command, $corner\n$text"
  }
}
close $handle
