# Clock tree and timing repair

source flow/common.tcl
source flow/clock_balance.tcl
open_stage repair
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net. The tree builder would put them on a macro tree of
# their own, clocked well before the registers, so each gets its own buffer on the register tree
# afterwards.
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

# Build the tree from clk with BUFx12 only. Leaf clusters are kept smaller than the builder's
# default, since leaves of 23 registers behind u_entry_gate reached 65 ps of clock slew at TT once
# routed.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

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

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock arrival of a pin at the slow corner, in ps
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$corner eq "slow" && $edge eq "rise"} { return [expr {$time * 1e12}] }
  }
  error "cts: no slow arrival at [get_full_name $pin]"
}

# Mean slow arrival at the register clock pins, in ps
proc register_arrival {} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    lappend times [slow_arrival $pin]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

lassign [register_arrival] mean latest
puts [format "cts: register arrival as built: mean %.1f ps, latest %.1f ps" $mean $latest]

# Split the leaves whose registers' clock slew would be near sign-off's limit at TT once routed
set leaves_split [split_leaves BUFx12_ASAP7_75t_L $leaf_slew_limit 2]

# Balance the leaves and the clock gates' registers. The tree builder clocks each gate high in the
# tree, and the registers behind it came out up to 60 ps before the rest.
set balance_pads [balance_registers BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L 20 4]

# List the buffers of the free tree, leaving out those that feed a clock gate
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set feeds_gate 0
  foreach load [$net getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} { set feeds_gate 1 }
  }
  if {!$feeds_gate && [on_free_tree $inst $clock_net]} { lappend tree_buffers $inst }
}
puts "cts: [llength $tree_buffers] buffers on the free tree"
if {![llength $tree_buffers]} { error "cts: no buffer of the free tree found" }

# Take the registers' mean arrival as the SRAMs' target
estimate_parasitics -placement
lassign [register_arrival] target latest
puts [format "cts: balanced register arrival mean %.1f ps, latest %.1f ps" $target $latest]

# Mean arrival at the loads of every tree buffer, where a new buffer's input would be
set tree_times {}
foreach inst $tree_buffers {
  set times {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK" || [$load isClocked]} {
      lappend times [slow_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
  }
  if {[llength $times]} { dict set tree_times $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
}

# Pick a free tree net whose load arrival plus the delay of the SRAM's buffers comes closest to
# the target. Each micron from the pin to the net's driver costs 0.1 ps in the choice.
set microns [$block getDbUnitsPerMicron]
set tap_reach 150
proc pick_tap {x y offset} {
  global tree_times target microns tap_reach
  set best ""
  dict for {inst time} $tree_times {
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($microns)}]
    if {$distance > $tap_reach} continue
    set cost [expr {abs($time + $offset - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "cts: no free tree net within $tap_reach um of ($x, $y)" }
  return $best
}

# Give each SRAM clock pin a buffer of its own beside the pin, and drive that from a second buffer
# beside the tapped tree buffer. The SRAM clock pins stand 50 um or more from the tree, and that
# wire hung on a tree net delayed the net's registers by up to 25 ps.
set sram_buffer BUFx12_ASAP7_75t_L
set sram_offset 65.0
set sram_taps {}
set sram_drivers {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set tap [pick_tap $x $y $sram_offset]
  lassign [$tap getLocation] tx ty
  set name [[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _ base
  $iterm connect [[$tap findITerm Y] getNet]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name ${base}_clkbuf -net_name ${base}_clk
  set own_buffer [[[$iterm getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$own_buffer getName]/A] \
    -location [list [expr {$tx / double($microns)}] [expr {$ty / double($microns)}]] \
    -buffer_name ${base}_clkdrive -net_name ${base}_clkwire
  dict set sram_taps $name $tap
  set driver [[[[$own_buffer findITerm A] getNet] getFirstOutput] getInst]
  if {$driver eq $tap} { error "cts: no driver buffer inserted for $name" }
  dict set sram_drivers $name $driver
}

# Measure the delay of each SRAM's buffers from its tap, and move the tap while another net fits
# better
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    set tap [dict get $sram_taps $name]
    set arrival [slow_arrival [get_pins $name/clk]]
    if {abs($arrival - $target) < 5} continue
    set offset [expr {$arrival - [dict get $tree_times $tap]}]
    lassign [$iterm getAvgXY] found x y
    set better [pick_tap $x $y $offset]
    if {$better ne $tap} {
      set driver [dict get $sram_drivers $name]
      set input [$driver findITerm A]
      $input disconnect
      $input connect [[$better findITerm Y] getNet]
      lassign [$better getLocation] tx ty
      $driver setLocation $tx $ty
      dict set sram_taps $name $better
      incr moved
    }
  }
  puts "cts: round $round moved $moved SRAM taps"
  if {!$moved} break
}

# Report where each SRAM is clocked
estimate_parasitics -placement
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set tap [dict get $sram_taps $name]
  lassign [$iterm getAvgXY] found x y
  lassign [$tap getLocation] bx by
  set pin [get_pins $name/clk]
  puts [format "cts: %s clk %.1f ps (target %.1f), slew %.1f ps, on %s %.1f um away, loads at %.1f ps" \
    $name [slow_arrival $pin] $target [get_property $pin slew_max] [$tap getName] \
    [expr {(abs($bx - $x) + abs($by - $y)) / double($microns)}] [dict get $tree_times $tap]]
}
lassign [register_arrival] mean latest
puts [format "cts: register arrival with the SRAMs on the tree: mean %.1f ps, latest %.1f ps" $mean $latest]

# Legalise the tree and SRAM buffers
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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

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

# Clock gate behind a register, through buffers only, or nothing for a register on the free tree
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return [regsub {/u_icg$} [string map {\\ ""} [$source getName]] ""] }
    if {![string match BUF* $master]} break
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Earliest, latest and mean arrival of the rising clock at each group of sinks, in ps. Registers
# behind a clock gate are grouped by their gate.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set pins [concat [sta::all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]]
  set groups {}
  set order {register SRAM gate}
  foreach pin $pins {
    set master [[$pin instance] cell]
    switch -glob -- [$master name] {
      fakeram* { set group SRAM }
      ICG* { set group gate }
      default {
        set group [register_gate [sta::sta_to_db_inst [$pin instance]]]
        if {$group eq ""} { set group free } else { set group "behind $group" }
        if {$group ni $order} { lappend order $group }
      }
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        dict lappend groups "$corner $group $side" [expr {$time * 1e12}]
        if {[string match free $group] || [string match behind* $group]} {
          dict lappend groups "$corner register $side" [expr {$time * 1e12}]
        }
      }
    }
  }
  set order [concat [lrange $order 0 2] [lsort [lrange $order 3 end]]]
  set lines {}
  foreach corner {slow fast} {
    foreach group $order {
      if {![dict exists $groups "$corner $group max"]} continue
      set early [dict get $groups "$corner $group min"]
      set late [dict get $groups "$corner $group max"]
      lappend lines [format "clock %-4s %-30s pins %4d  insertion %6.1f to %6.1f ps  skew %5.1f ps  mean %6.1f ps" \
        $corner $group [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [mean $late]]
    }
  }
  return $lines
}

# Worst rising or falling clock slew of each group of sinks, over both corners, in ps
proc clock_slews {} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set group [expr {[string match fakeram* [[[$pin instance] cell] name]] ? "SRAM" : "register"}]
    dict lappend slews $group [get_property $pin slew_max]
  }
  set lines {}
  foreach group {register SRAM} {
    set values [dict get $slews $group]
    lappend lines [format "clock slew %-8s pins %4d  %5.1f to %5.1f ps" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $lines
}

# Add the tree's arrivals and slews and the hold buffers to the stage report
set lines [concat [clock_arrivals] [clock_slews]]
lappend lines "hold cells added $hold_added"
lappend lines "clock pad cells added $balance_pads"
lappend lines "clock leaves split $leaves_split"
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
