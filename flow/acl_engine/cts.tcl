# Top clock tree: register tree balanced by pads, partitions and SRAMs on buffers of their own

source flow/common.tcl
source flow/clock_balance.tcl
open_stage repair
estimate_parasitics -placement

# Take the macro clock pins off the clock net. The tree builder would put them on a macro tree of
# their own, clocked well before the registers, so each SRAM gets its own buffer on the register
# tree afterwards, and each hardened partition its own buffers from the clock port.
if {![info exists macro_insertion]} { set macro_insertion {} }
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_pins {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[dict exists $macro_insertion [$master getName]]} {
    lappend partition_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$clock_net getName]"
if {[llength $partition_pins]} {
  puts "cts: [llength $partition_pins] partition clock pins taken off [$clock_net getName]"
}

# Build the tree from clk with BUFx12 only
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Note the loads of the clock port, the roots of the register tree
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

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

# Rising arrival of the tree's clock at a pin at one corner, in ps, or nothing where it does not reach
set clock_name [$clock_port getName]
proc arrival {pin corner} {
  global clock_name
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock at edge
    if {$clock eq $clock_name && $at eq $corner && $edge eq "rise"} { return [expr {$time * 1e12}] }
  }
  return ""
}

# Rising clock arrival of a pin at the slow corner, in ps
proc slow_arrival {pin} {
  set time [arrival $pin slow]
  if {$time eq ""} { error "cts: no slow arrival at [get_full_name $pin]" }
  return $time
}

# Mean and latest arrival at the register clock pins, leaving out the macros, in ps
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
proc register_arrival {{corner slow}} {
  global macro_masters
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_masters} continue
    set time [arrival $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Point at a distance along a path given by its corners, all in um
proc along {path distance} {
  lassign $path x y
  foreach {next_x next_y} [lrange $path 2 end] {
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length} {
      set part [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x + $part * ($next_x - $x)}] [expr {$y + $part * ($next_y - $y)}]]
    }
    set distance [expr {$distance - $length}]
    set x $next_x
    set y $next_y
  }
  return [list $x $y]
}

# Insertion delay of a macro's own tree at a corner, in ps: nothing for an SRAM
proc insertion {iterm {corner slow}} {
  global macro_insertion
  set master [[[$iterm getInst] getMaster] getName]
  if {![dict exists $macro_insertion $master]} { return 0.0 }
  return [dict get $macro_insertion $master $corner]
}

# Sta pin of a macro clock pin, and the arrival at the registers behind it: its own for an SRAM
proc macro_pin {iterm} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
proc macro_arrival {iterm {corner slow}} {
  return [expr {[arrival [macro_pin $iterm] $corner] + [insertion $iterm $corner]}]
}

# Mean arrival at the loads of every tree buffer, where a new buffer's input would be
proc load_times {} {
  global tree_buffers
  set found {}
  foreach inst $tree_buffers {
    set times {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK" || [$load isClocked]} {
        lappend times [slow_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
      }
    }
    if {[llength $times]} { dict set found $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
  }
  return $found
}

# Buffers of the register tree: those between the clock port and a register, through buffers alone
proc register_tree_buffers {} {
  global clock_net
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    while {$net ne "NULL" && $net ne $clock_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { set chain {}; break }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} { set chain {}; break }
      if {[dict exists $found $buffer]} break
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
    }
    foreach buffer $chain { dict set found $buffer 1 }
  }
  return [dict keys $found]
}

# Take the registers' mean arrival as the target, and the register tree's nets as the taps
set microns [$block getDbUnitsPerMicron]
set tree_buffers [register_tree_buffers]
lassign [register_arrival] target latest
puts [format "cts: register arrival mean %.1f ps, latest %.1f ps, %d tree buffers" $target $latest [llength $tree_buffers]]
set tree_times [load_times]

# Pick a free tree net whose load arrival plus the delay of the SRAM's buffers comes closest to
# the target. Each micron from the pin to the net's driver costs 0.1 ps in the choice. Where no
# tree net lies within reach, the nets up to 50 um further than the nearest are the candidates.
set tap_reach 150
proc pick_tap {x y offset aim {reach ""}} {
  global tree_times microns tap_reach
  if {$reach eq ""} { set reach $tap_reach }
  set best ""
  dict for {inst time} $tree_times {
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($microns)}]
    if {$distance > $reach} continue
    set cost [expr {abs($time + $offset - $aim) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "" && $reach == $tap_reach} {
    set nearest [tcl::mathfunc::min {*}[lmap inst [dict keys $tree_times] {
      lassign [$inst getLocation] bx by
      expr {(abs($bx - $x) + abs($by - $y)) / double($microns)}
    }]]
    return [pick_tap $x $y $offset $aim [expr {$nearest + 50}]]
  }
  if {$best eq ""} { error "cts: no free tree net found" }
  return $best
}


# Hang each clock gate of clk on the register tree, on a buffer beside it driven from a second one
# beside the tapped net, chosen so that the gate's registers meet the target. The tree builder
# clocks the gates from a tree of its own whose delay buffers have little wire, so that its branch
# moves apart from the registers' between the slow and fast corners.
set gate_buffer BUFx12_ASAP7_75t_L
set gate_offset 60.0
set hung 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  if {![on_free_tree [[$net getFirstOutput] getInst] $clock_net]} continue
  set times [gated_times $inst]
  if {![llength $times]} continue
  set behind [expr {[mean $times] - [slow_arrival [get_pins [$inst getName]/CLK]]}]
  lassign [$inst getLocation] x y
  set tap [pick_tap $x $y [expr {$behind + $gate_offset}] $target]
  lassign [$tap getLocation] tx ty

  # Keep the drive buffer inside the core. The tree builder can leave a buffer below the die's
  # south edge until legalisation, near the clock port.
  set core [$block getCoreArea]
  set tx [expr {min(max($tx, [$core xMin]), [$core xMax])}]
  set ty [expr {min(max($ty, [$core yMin]), [$core yMax])}]
  incr hung
  $clock_pin disconnect
  $clock_pin connect [[$tap findITerm Y] getNet]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [microns $x] [microns $y]] -buffer_name clk_gate_own$hung -net_name clk_gate_own$hung
  set own_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [$own_buffer getName]/A] \
    -location [list [microns $tx] [microns $ty]] -buffer_name clk_gate_drive$hung -net_name clk_gate_wire$hung
}

# Remove the gates' old tree, whose buffers now drive nothing
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "cts: $hung clock gates hung on the register tree, $removed buffers of their old tree removed"

# Balance the registers' leaves. The tree builder spreads the registers' arrival over about 200 ps
# along the die's width.
set balance_pads [balance_registers BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L 20 4]
set tree_buffers [register_tree_buffers]
lassign [register_arrival] target latest
puts [format "cts: balanced register arrival mean %.1f ps, latest %.1f ps" $target $latest]
set tree_times [load_times]

# Drive a macro clock pin from the clock port through buffers of its own: the one beside the pin,
# and repeaters every max_wire_length um back along the spine to the port
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_box [$clock_port getBBox]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($microns)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($microns)}]
proc drive_from_port {iterm own_buffer base} {
  global clock_net clock_buffer max_wire_length port_x port_y
  lassign [$own_buffer getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set middle [expr {($y + $port_y) / 2}]
  set path [list $x $y $x $middle $port_x $middle $port_x $port_y]
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  [$own_buffer findITerm A] connect $clock_net
  set load $own_buffer
  for {set stage 1} {$stage * $max_wire_length < $length} {incr stage} {
    estimate_parasitics -placement
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$load getName]/A] \
      -location [along $path [expr {$stage * $max_wire_length}]] \
      -buffer_name ${base}_clkrepeat$stage -net_name ${base}_clkwire$stage
    set load [[[[$load findITerm A] getNet] getFirstOutput] getInst]
  }
  puts "cts: [[$iterm getInst] getName] [[$iterm getMTerm] getName] driven from the port through $stage buffers over [format %.0f $length] um"
}

# Pad a macro driven from the port beside its own buffer until its registers reach the target
proc pad_to_target {iterm own_buffer base} {
  global clock_buffer target
  lassign [$own_buffer getLocation] x y
  set location [list [microns $x] [microns $y]]
  set pads 0
  set step 0.0
  set time [macro_arrival $iterm]
  while {$time + $step / 2 < $target} {
    if {$pads >= 40} { error "cts: 40 pad buffers do not bring [[$iterm getInst] getName] to the registers" }

    # Add as many pads as the last one's delay says are missing, one after the first
    set count [expr {$step > 0 ? max(1, round(($target - $time) / $step)) : 1}]
    set before $time
    estimate_parasitics -placement
    for {set pad 0} {$pad < $count} {incr pad} {
      incr pads
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$own_buffer getName]/A] \
        -location $location -buffer_name ${base}_clkpad$pads -net_name ${base}_clkpadded$pads
    }
    estimate_parasitics -placement
    set time [macro_arrival $iterm]
    set step [expr {($time - $before) / $count}]
  }
  puts [format "cts: %s %s %d pad buffers, registers at %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $pads $time]
}

# Give each partition a buffer beside its pin, driven from the port. Its registers must be clocked
# its own insertion delay after the pin, and the top's tree gives no tap that early near the pins
# at the ends of the row.
set port_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _ base
  lassign [$iterm getAvgXY] found x y
  $iterm connect $clock_net
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/$pin] \
    -location [list [microns $x] [microns $y]] -buffer_name ${base}_clkbuf -net_name ${base}_clk
  set own_buffer [[[$iterm getNet] getFirstOutput] getInst]
  [$own_buffer findITerm A] disconnect
  drive_from_port $iterm $own_buffer ${base}
  dict set port_buffers $iterm $own_buffer
}

# Delay the register tree at its root until the registers' mean arrival reaches the latest
# partition's registers. The tree builder ignores clock latency, so the delay is built as buffers
# between the port and the roots that it made.
if {[llength $partition_pins]} {
  estimate_parasitics -placement
  set latest_partition [tcl::mathfunc::max {*}[lmap iterm $partition_pins { macro_arrival $iterm }]]
  puts [format "cts: latest partition registers at %.1f ps" $latest_partition]
  set root_loads $tree_roots
  set root_delays 0
  set step 0.0
  while {$target + $step / 2 < $latest_partition} {
    if {$root_delays == 40} { error "cts: 40 root delay buffers do not reach the partitions" }
    incr root_delays
    estimate_parasitics -placement
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $root_loads] \
      -location [list $port_x $port_y] -buffer_name clk_root_delay$root_delays \
      -net_name clk_root_delayed$root_delays
    set root_net [[sta::sta_to_db_pin [get_pins [lindex $root_loads 0]]] getNet]
    set root_loads [[[$root_net getFirstOutput] getInst] getName]/A
    estimate_parasitics -placement
    set before $target
    lassign [register_arrival] target latest
    set step [expr {$target - $before}]
  }
  puts [format "cts: %d root delay buffers, register arrival mean %.1f ps" $root_delays $target]

  # Pad the earlier partitions beside their pins until their registers reach the top's mean
  dict for {iterm own_buffer} $port_buffers {
    regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [[$iterm getInst] getName]] _ base
    pad_to_target $iterm $own_buffer $base
  }
  set tree_times [load_times]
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
  set tap [pick_tap $x $y $sram_offset $target]
  lassign [$tap getLocation] tx ty
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _ base
  set stem [expr {$pin eq "clk" ? "${base}_clk" : "${base}_$pin"}]
  $iterm connect [[$tap findITerm Y] getNet]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/$pin] \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name ${stem}buf -net_name ${stem}
  set own_buffer [[[$iterm getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$own_buffer getName]/A] \
    -location [list [expr {$tx / double($microns)}] [expr {$ty / double($microns)}]] \
    -buffer_name ${stem}drive -net_name ${stem}wire
  dict set sram_taps $name/$pin $tap
  set driver [[[[$own_buffer findITerm A] getNet] getFirstOutput] getInst]
  if {$driver eq $tap} { error "cts: no driver buffer inserted for $name $pin" }
  dict set sram_drivers $name/$pin $driver
}

# Measure the delay of each SRAM's buffers from its tap, and move the tap while another net fits
# better
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set tap [dict get $sram_taps $name]
    set arrival [slow_arrival [get_pins $name]]
    if {abs($arrival - $target) < 5} continue
    set offset [expr {$arrival - [dict get $tree_times $tap]}]
    lassign [$iterm getAvgXY] found x y
    set better [pick_tap $x $y $offset $target]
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

# Drive from the port every SRAM that its tap still clocks more than 30 ps late, as at the ends of
# the row, where only leaf nets lie within reach
estimate_parasitics -placement
set late_pins {}
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  if {[slow_arrival [get_pins $name/$pin]] < $target + 30} continue
  set own_buffer [[[$iterm getNet] getFirstOutput] getInst]
  set wire [[$own_buffer findITerm A] getNet]
  [$own_buffer findITerm A] disconnect
  odb::dbInst_destroy [dict get $sram_drivers $name/$pin]
  odb::dbNet_destroy $wire
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _ base
  set base [expr {$pin eq "clk" ? $base : "${base}_$pin"}]
  drive_from_port $iterm $own_buffer $base
  lappend late_pins $iterm $own_buffer $base
}
foreach {iterm own_buffer base} $late_pins {
  pad_to_target $iterm $own_buffer $base
}
set sram_pins [lmap iterm $sram_pins { if {$iterm in $late_pins} continue; set iterm }]

# Report where each SRAM is clocked
estimate_parasitics -placement
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set tap [dict get $sram_taps $name/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] found x y
  lassign [$tap getLocation] bx by
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  puts [format "cts: %s %s %.1f ps (target %.1f), slew %.1f ps, on %s %.1f um away, loads at %.1f ps" \
    $name [[$iterm getMTerm] getName] [slow_arrival $pin] $target [get_property $pin slew_max] [$tap getName] \
    [expr {(abs($bx - $x) + abs($by - $y)) / double($microns)}] [dict get $tree_times $tap]]
}
lassign [register_arrival] mean latest
puts [format "cts: register arrival with the SRAMs on the tree: mean %.1f ps, latest %.1f ps" $mean $latest]

# Pad every macro that the last steps left early, since the registers moved with the macros' loads
# on the tree
set target $mean
foreach iterm [concat $partition_pins $sram_pins [lmap {iterm buffer base} $late_pins { set iterm }]] {
  set own_buffer [[[$iterm getNet] getFirstOutput] getInst]
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]] _ base
  pad_to_target $iterm $own_buffer ${base}_late
}
foreach iterm $partition_pins {
  puts [format "cts: %s %s %.1f ps, its registers at %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [slow_arrival [macro_pin $iterm]] [macro_arrival $iterm]]
}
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
    set name [[[$pin instance] cell] name]
    if {[dict exists $::macro_insertion $name]} {
      set group partition
    } elseif {$name in $::macro_masters} {
      set group SRAM
    } elseif {[string match ICG* $name]} {
      set group gate
    } else {
      set group register
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        set key [expr {$clock eq $::clock_name ? $group : "$clock $group"}]
        dict lappend groups "$corner $key $side" [expr {$time * 1e12}]
        if {$group eq "partition"} {
          set insertion [dict get $::macro_insertion $name $corner]
          dict lappend groups "$corner partition registers $side" [expr {$time * 1e12 + $insertion}]
        }
      }
    }
  }
  set order {register SRAM gate partition "partition registers"}
  foreach key [dict keys $groups] {
    set group [lrange $key 1 end-1]
    if {$group ni $order} { lappend order $group }
  }
  set lines {}
  foreach corner {slow fast} {
    foreach group $order {
      if {![dict exists $groups "$corner $group max"]} continue
      set early [dict get $groups "$corner $group min"]
      set late [dict get $groups "$corner $group max"]
      lappend lines [format "clock %-4s %-8s pins %4d  insertion %6.1f to %6.1f ps  skew %5.1f ps  mean %6.1f ps" \
        $corner $group [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
    }
  }
  return $lines
}

# Worst rising or falling clock slew of each group of sinks, over both corners, in ps
proc clock_slews {} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[[$pin instance] cell] name]
    if {[dict exists $::macro_insertion $name]} continue
    set group [expr {$name in $::macro_masters ? "SRAM" : "register"}]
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
