# Top clock tree: trunks along the spine with matched taps

source flow/common.tcl
source flow/clock_balance.tcl
open_stage repair
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set clock_name [$clock_port getName]
set started [clock seconds]

# Print a line of progress with the minutes since the stage began
proc progress {text} {
  puts [format "cts: %5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
  flush stdout
}

# Insertion delay of a hardened block's own tree at a corner, in ps: midway between the earliest
# and the latest rising clock tree path of its timing view, or nothing for a macro without them.
# The view is read as a file, because with two corners loaded the timer gives the slow view's
# paths at the fast corner too.
proc view_insertion {master corner} {
  global view_insertions
  if {[info exists view_insertions($master,$corner)]} { return $view_insertions($master,$corner) }
  set found ""
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $library] eq ".gz"} continue
    set handle [open $library]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} continue
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "cts: $library does not give its times in ps" }
    set paths {}
    foreach {match side value} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} \
      [string range $text $start end]] {
      if {![dict exists $paths $side]} { dict set paths $side $value }
    }
    if {[dict size $paths] == 2} { set found [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}] }
    break
  }
  set view_insertions($master,$corner) $found
  return $found
}

# Rising clock arrival at a pin at a corner, midway between early and late as flat timing reads
# it, in ps, or nothing where the clock does not reach
proc arrival {pin {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $::clock_name $corner]} { return "" }
  return [expr {[dict get $times $::clock_name $corner] * 1e12}]
}
proc slow_arrival {pin} {
  set time [arrival $pin slow]
  if {$time eq ""} { error "cts: no slow arrival at [get_full_name $pin]" }
  return $time
}
proc iterm_pin {iterm} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }

# Location of an instance terminal or an instance, in um
proc location {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
  } else {
    lassign [$object getLocation] x y
  }
  return [list [microns $x] [microns $y]]
}

# Sort the sinks and take them all off the clock net
set partition_pins {}
set sram_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[view_insertion [$master getName] slow] eq ""} {
      lappend sram_pins $iterm
    } elseif {[view_insertion [$master getName] fast] eq ""} {
      error "cts: [$master getName] has a slow view with clock tree paths and a fast one without"
    } else {
      lappend partition_pins $iterm
    }
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
progress "[llength $partition_pins] partition pins, [llength $sram_pins] SRAM pins, [llength $gates] clock gates\
  and [llength $registers] registers taken off $clock_name"
foreach iterm $partition_pins {
  set master [[[$iterm getInst] getMaster] getName]
  progress [format "%s: its view gives %.1f ps at SS and %.1f ps at FF" [[$iterm getInst] getName] \
    [view_insertion $master slow] [view_insertion $master fast]]
}

# Clone each clock gate whose registers leave a wide gap along the spine, so that each side gets a
# gate and a tree of its own, balanced like any other gate
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] < 2} continue
  set loads [lsort -integer -index 0 $loads]

  # Find the widest gap between neighbours along x
  set widest 0
  set cut 0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i 0] - [lindex $loads [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$widest <= $gate_clone_gap * $microns} continue

  # Move the smaller side to a clone beside its registers
  lassign [$gate getLocation] gate_x gate_y
  set west [lrange $loads 0 [expr {$cut - 1}]]
  set east [lrange $loads $cut end]
  set moved [expr {[llength $east] <= [llength $west] ? $east : $west}]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone"]
  foreach pin {ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gate getName]_clone_gclk"]
  [$clone findITerm GCLK] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  lappend gates $clone
  progress [format "%s: %d of its %d registers moved to a clone past a gap of %.1f um" [$gate getName] \
    [llength $moved] [llength $loads] [expr {$widest / double($microns)}]]
}
detailed_placement

# Macro outlines with their halo, and the core, in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Move a point out of any macro and its halo, the shortest way that stays in the core
proc clear_point {x y} {
  lassign $::core_box core_x0 core_y0 core_x1 core_y1
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best ""
    foreach {next_x next_y} [list [expr {$x0 - 1}] $y [expr {$x1 + 1}] $y $x [expr {$y0 - 1}] $x [expr {$y1 + 1}]] {
      if {$next_x < $core_x0 || $next_x > $core_x1 || $next_y < $core_y0 || $next_y > $core_y1} continue
      set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set moved [list $next_x $next_y]
      }
    }
    if {$best ne ""} { lassign $moved x y }
  }
  return [list [expr {min(max($x, $core_x0), $core_x1 - 2)}] [expr {min(max($y, $core_y0), $core_y1 - 1)}]]
}

# New clock buffer at a point in um, driving a net of its own. The net's name differs from the
# instance's, since a parasitics reader takes a node of a net named like an instance for a pin.
proc add_buffer {master name x y} {
  lassign [clear_point $x $y] x y
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
proc output_net {inst} { return [[$inst findITerm Y] getNet] }

# Length of a path of corners, and the point at a distance along it, in um
proc path_length {path} {
  set length 0.0
  foreach {x y} [lrange $path 0 end-2] {next_x next_y} [lrange $path 2 end] {
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
  }
  return $length
}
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

# Lay repeaters along a path from a net, evenly at most trunk_step um apart, the last at the path's
# end. With start set, the first stands at the path's start, so that the net that drives it
# carries no long wire. Returns the repeaters in order.
proc lay_repeaters {net path name master {start 0}} {
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $::trunk_step - 1e-6)))}]
  set repeaters {}
  for {set index [expr {$start ? 0 : 1}]} {$index <= $count} {incr index} {
    lassign [along $path [expr {$index * $length / $count}]] x y
    set inst [add_buffer $master ${name}_$index $x $y]
    [$inst findITerm A] connect $net
    set net [output_net $inst]
    lappend repeaters $inst
  }
  return $repeaters
}

# Find the spine below the partition row and the port
set spine_top [tcl::mathfunc::min {*}[lmap iterm $partition_pins { lindex [location [$iterm getInst]] 1 }]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set register_y [expr {($core_y0 + $spine_top) / 2}]
set partition_y [expr {$spine_top - $macro_halo - $partition_trunk_inset}]
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {min(max([microns [$port_box yMin]], $core_y0), $core_y1)}]
progress [format "port at (%.1f, %.1f) um, register trunk at y = %.1f um, partition trunk at y = %.1f um" \
  $port_x $port_y $register_y $partition_y]

# Drive the root buffer alone from the port
set root [add_buffer $trunk_buffer clk_root $port_x $port_y]
[$root findITerm A] connect $clock_net
set root_net [output_net $root]
set trunk_buffers [list $root]

# Partition trunk: a stem from the root to a branch point on each side of the port, midway
# between that side's outermost pins, and arms of equal length from there to each pin. Every
# sink group has a pad point, where pads delay it and nothing else.
set pad_points {}
set group_sinks {}
foreach side {west east} {
  set pins {}
  foreach iterm $partition_pins {
    if {($side eq "west") == ([lindex [location $iterm] 0] < $port_x)} { lappend pins $iterm }
  }
  if {![llength $pins]} continue
  set xs [lmap iterm $pins { lindex [location $iterm] 0 }]
  set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set stem [lay_repeaters $root_net [list $port_x $port_y $port_x $partition_y $branch_x $partition_y] \
    clk_partition_$side $trunk_buffer]
  lappend trunk_buffers {*}$stem
  lappend pad_points [list [lindex $stem 0] [lmap iterm $pins { [$iterm getInst] getName }]]
  foreach iterm $pins {
    lassign [location $iterm] x y
    set id [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $id _ base
    set arm [lay_repeaters [output_net [lindex $stem end]] \
      [list $branch_x $partition_y $x $partition_y $x [expr {$y - $macro_halo - 1}]] clk_$base $trunk_buffer]
    $iterm connect [output_net [lindex $arm end]]
    lappend trunk_buffers {*}$arm
    lappend pad_points [list [lindex $arm 0] [list $id]]
    dict set group_sinks $id [list $iterm]
  }
}

# Group the top's free registers along the spine. A group ends at a gap of group_gap um or where
# it would span more than group_span um.
set groups {}
set group {}
foreach item [lsort -real -index 1 [lmap iterm $registers { list $iterm [lindex [location $iterm] 0] }]] {
  lassign $item iterm x
  if {[llength $group] && ($x - $last > $group_gap || $x - $first > $group_span)} {
    lappend groups $group
    set group {}
  }
  if {![llength $group]} { set first $x }
  lappend group $iterm
  set last $x
}
if {[llength $group]} { lappend groups $group }

# Register trunk: a root beside the port and arms along the spine to the outermost sinks, with a
# repeater at least every trunk_step um. A tap buffer beside the root and each repeater drives
# the sinks near it, so that the arm's own net stays short and the sinks at a tap share its pads.
set sink_xs [concat [lmap iterm $registers { lindex [location $iterm] 0 }] \
  [lmap inst $gates { lindex [location $inst] 0 }] [lmap iterm $sram_pins { lindex [location $iterm] 0 }]]
set register_root [add_buffer $trunk_buffer clk_register_root $port_x $register_y]
[$register_root findITerm A] connect $root_net
lappend trunk_buffers $register_root
set repeaters [list [list $register_root hub 0]]
foreach {side end} [list west [tcl::mathfunc::min {*}$sink_xs] east [tcl::mathfunc::max {*}$sink_xs]] {
  if {abs($end - $port_x) < $trunk_step / 2} continue
  set arm [lay_repeaters [output_net $register_root] [list $port_x $register_y $end $register_y] \
    clk_register_$side $trunk_buffer]
  lappend trunk_buffers {*}$arm
  set index 0
  foreach inst $arm { lappend repeaters [list $inst $side [incr index]] }
}
set taps {}
foreach item $repeaters {
  lassign $item inst side index
  lassign [location $inst] x y
  set tap [add_buffer $trunk_buffer clk_tap_$side$index $x [expr {$y + 1.08}]]
  [$tap findITerm A] connect [output_net $inst]
  lappend trunk_buffers $tap
  lappend taps [list $tap $x $side $index $inst]
}

# Give each group a root buffer at its centre, on the tap nearest along the spine
set attached {}
set group_nets {}
set count 0
foreach group $groups {
  set x [mean [lmap iterm $group { lindex [location $iterm] 0 }]]
  set y [mean [lmap iterm $group { lindex [location $iterm] 1 }]]
  set tap [lindex [lsort -real -index 0 [lmap tap $taps { list [expr {abs([lindex $tap 1] - $x)}] $tap }]] 0 1]
  set id group[incr count]
  set inst [add_buffer $tap_buffer clk_$id $x $y]
  [$inst findITerm A] connect [output_net [lindex $tap 0]]
  foreach iterm $group { $iterm connect [output_net $inst] }
  dict set group_sinks $id $group
  lappend attached [list $tap $id $inst]
  lappend group_nets [[output_net $inst] getName]
  lappend trunk_buffers $inst
}
progress "[llength $groups] register groups on [llength $taps] taps: [join [lmap item $attached {
  format "%d at x = %.0f" [llength [dict get $group_sinks [lindex $item 1]]] [lindex [location [lindex $item 2]] 0] }] {, }]"

# Build the trees below the group roots and the clock gates, and the whole tree of every other
# clock. Only the nets listed get a tree, and the trunks above are left as laid.
set tree_nets $group_nets
foreach inst $gates { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
foreach clock [all_clocks] {
  set port_name [get_full_name [get_property $clock sources]]
  if {$port_name eq $clock_name} continue
  set net [[$block findBTerm $port_name] getNet]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
  }
}

# The net names are joined by hand: the tree builder splits its list at spaces, and a Tcl list
# would wrap the names that hold brackets in braces.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $tap_buffer -buf_list $tap_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
progress "trees built below [llength $tree_nets] nets"

# The tree builder may clone a clock gate whose registers lie far apart. The clone copies the
# clock pin of its original, which is still off the clock net, so it is hung like the others.
# Its registers get no tree, so a buffer beside them drives them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  if {$inst in $gates} continue
  lappend gates $inst
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend loads [$iterm getInst] }
  }
  own_leaf $loads $tap_buffer clk_clone_leaf[llength $gates]
  progress "[$inst getName] cloned by the tree builder for [llength $loads] registers"
}

# Split the leaves whose registers would come near sign-off's clock slew limit once routed
set leaves_split [split_leaves $tap_buffer $leaf_slew_limit 3 1]

# Hang each clock gate and SRAM pin on the nearest tap: a buffer beside the tap, repeaters every
# trunk_step um and the last beside the sink
proc chain_length {tap iterm} {
  lassign [location $tap] tap_x tap_y
  lassign [location $iterm] x y
  return [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
}
set count 0
foreach iterm [concat [lmap inst $gates { $inst findITerm CLK }] $sram_pins] {
  set tap [lindex [lsort -real -index 0 [lmap tap $taps { list [chain_length [lindex $tap 0] $iterm] $tap }]] 0 1]
  lassign [location [lindex $tap 0]] tap_x tap_y
  lassign [location $iterm] x y
  set chain [lay_repeaters [output_net [lindex $tap 0]] [list $tap_x $tap_y $x $tap_y $x $y] \
    clk_hang[incr count] $tap_buffer 1]
  $iterm connect [output_net [lindex $chain end]]
  set id [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict set group_sinks $id [list $iterm]
  lappend attached [list $tap $id [lindex $chain 0]]
}
progress "[llength $gates] clock gates and [llength $sram_pins] SRAM pins hung on the register trunk"

# Pad points of the register trunk, parents first: its root, each arm's repeaters from the port
# outward, each tap, then each group's root and each hung sink's chain
lappend pad_points [list $register_root [lmap item $attached { lindex $item 1 }]]
foreach side {west east} {
  foreach tap [lsort -integer -index 3 [lmap tap $taps { if {[lindex $tap 2] ne $side} continue; set tap }]] {
    set behind {}
    foreach item $attached {
      lassign [lindex $item 0] inst x item_side index
      if {$item_side eq $side && $index >= [lindex $tap 3]} { lappend behind [lindex $item 1] }
    }
    if {[llength $behind]} { lappend pad_points [list [lindex $tap 4] $behind] }
  }
}
foreach tap $taps {
  set here [lmap item $attached { if {[lindex $item 0 0] ne [lindex $tap 0]} continue; lindex $item 1 }]
  if {[llength $here]} { lappend pad_points [list [lindex $tap 0] $here] }
}
foreach item $attached { lappend pad_points [list [lindex $item 2] [list [lindex $item 1]]] }

# Mean arrival at the registers behind a clock gate at a corner, through its tree's buffers, in ps
proc gated_arrival {gate corner} {
  set times {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } elseif {[$load isClocked]} {
        set time [arrival [iterm_pin $load] $corner]
        if {$time ne ""} { lappend times $time }
      }
    }
  }
  if {![llength $times]} { return "" }
  return [mean $times]
}

# Mean arrival of a sink group at a corner, in ps: registers at their clock pins, a clock gate at
# its registers, a partition at its pin plus its view's insertion delay
proc sink_arrival {sinks {corner slow}} {
  set times {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set time [gated_arrival $inst $corner]
      if {$time eq ""} { error "cts: no $corner arrival behind [$inst getName]" }
      lappend times $time
      continue
    }
    set time [arrival [iterm_pin $iterm] $corner]
    if {$time eq ""} { error "cts: no $corner arrival at [$inst getName]" }
    if {[$master isBlock] && [view_insertion [$master getName] $corner] ne ""} {
      set time [expr {$time + [view_insertion [$master getName] $corner]}]
    }
    lappend times $time
  }
  return [mean $times]
}

# Arrival of every sink group at the slow corner, in ps, once the pads are legalised. Timed where
# they were inserted, the merge's g_sram[0] write registers came out 14 ps later than after
# legalisation, so the pads left them early (run 27).
proc measure_groups {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  dict for {id sinks} $::group_sinks { dict set found $id [sink_arrival $sinks] }
  return $found
}

# Pad the sink groups up to the target, parents first. A pad point takes as many pads as the
# earliest group behind it lacks, less what its parents took. A shared point rounds down, and a
# group's own point to the nearest pad.
set pad_step 25.0
set pads_added 0
proc balance_round {target times {own_only 0}} {
  global pad_points pad_step pads_added pad_buffer
  set added {}
  set inserted {}
  foreach point $pad_points {
    lassign $point inst groups
    if {$own_only && [llength $groups] > 1} continue
    set need ""
    foreach group $groups {
      set short [expr {$target - [dict get $times $group] - ([dict exists $added $group] ? [dict get $added $group] : 0)}]
      if {$need eq "" || $short < $need} { set need $short }
    }
    set count [expr {[llength $groups] > 1 ? int(floor($need / $pad_step)) : int(floor($need / $pad_step + 0.5))}]
    if {$count < 1} continue
    lassign [location $inst] x y
    set names {}
    for {set pad 0} {$pad < $count} {incr pad} {
      incr pads_added
      insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$inst getName]/A] \
        -location [list $x $y] -buffer_name clk_pad$pads_added -net_name clk_padded$pads_added
      lappend names [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]
    }
    foreach group $groups {
      dict set added $group [expr {([dict exists $added $group] ? [dict get $added $group] : 0) + $count * $pad_step}]
    }
    lappend inserted [list $inst $count $groups $names]
  }
  return $inserted
}

# Aim at the latest group as built. The first round pads the shared points too, the later ones
# each group's own point alone. The target stays where it is, so that a group that one pad took
# past it does not draw the others after it.
set built [measure_groups]
set times $built
set target [tcl::mathfunc::max {*}[dict values $times]]
progress [format "groups as built from %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}[dict values $times]] $target]
for {set round 1} {$round <= 4} {incr round} {
  set inserted [balance_round $target $times [expr {$round > 1}]]
  if {![llength $inserted]} break
  set times [measure_groups]

  # Take a pad's delay from the chains of two or more, where each pad drives the next
  set gains {}
  foreach item $inserted {
    set names [lindex $item 3]
    if {[llength $names] < 2} continue
    set first [arrival [get_pins [lindex $names 0]/A]]
    set last [arrival [get_pins [lindex $names end]/A]]
    lappend gains [expr {($last - $first) / ([llength $names] - 1)}]
  }
  if {[llength $gains]} { set pad_step [mean $gains] }
  progress [format "round %d: %d pads at %d points, %.1f ps a pad, groups from %.1f to %.1f ps, target %.1f ps" \
    $round [tcl::mathop::+ {*}[lmap item $inserted { lindex $item 1 }]] [llength $inserted] $pad_step \
    [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] $target]
}
dict for {id sinks} $group_sinks {
  progress [format "%-54s %4d sinks, as built %6.1f ps, now %6.1f ps at SS and %6.1f ps at FF" $id [llength $sinks] \
    [dict get $built $id] [dict get $times $id] [sink_arrival $sinks fast]]
}

# Give every net that the trunk's own buffers, taps, chains and pads drive the wide spacing, which
# the wire estimate assumes
create_ndr -name clock_trunk -spacing $trunk_spacing -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk]
set nets [list $root_net]
set ruled 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setNonDefaultRule $trunk_rule
  incr ruled
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clk_* [[$iterm getInst] getName]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
}
progress "$ruled trunk nets given the rule clock_trunk"

# Legalise the tree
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

# Earliest and latest arrival of the rising clock at each group of sinks, midway between early
# and late, in ps. A partition's registers are its pin plus its view's insertion delay.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set pins [concat [sta::all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]]
  set groups {}
  foreach pin $pins {
    set name [[[$pin instance] cell] name]
    if {[view_insertion $name slow] ne ""} {
      set group partition
    } elseif {[[[ord::get_db] findMaster $name] isBlock]} {
      set group SRAM
    } elseif {[string match ICG* $name]} {
      set group gate
    } else {
      set group register
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        set key [expr {$clock eq $::clock_name ? $group : "$clock $group"}]
        dict lappend groups "$corner $key" [expr {$time * 1e12}]
        if {$group eq "partition"} {
          dict lappend groups "$corner partition registers" [expr {$time * 1e12 + [view_insertion $name $corner]}]
        }
      }
    }
  }
  set lines {}
  foreach corner {slow fast} {
    set sinks {}
    foreach key [lsort [dict keys $groups "$corner *"]] {
      set times [dict get $groups $key]
      set group [lrange $key 1 end]
      lappend lines [format "clock %-4s %-20s pins %4d  insertion %6.1f to %6.1f ps  skew %5.1f ps  mean %6.1f ps" \
        $corner $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [mean $times]]
      if {$group in {register SRAM "partition registers"}} { lappend sinks {*}$times }
    }
    lappend lines [format "clock %-4s %-20s pins %4d  spread %5.1f ps" $corner "$::clock_name sinks" [llength $sinks] \
      [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]
  }
  return $lines
}

# Worst rising or falling clock slew of each group of sinks, over both corners, in ps
proc clock_slews {} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[[$pin instance] cell] name]
    if {[view_insertion $name slow] ne ""} continue
    set group [expr {[[[ord::get_db] findMaster $name] isBlock] ? "SRAM" : "register"}]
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

# Add the tree's arrivals, slews and cells and the hold buffers to the stage report
set lines [concat [clock_arrivals] [clock_slews]]
lappend lines "clock trunk and tap buffers [llength $trunk_buffers]"
lappend lines "clock register groups [llength $groups]"
lappend lines "clock gates and SRAM pins hung [expr {[llength $gates] + [llength $sram_pins]}]"
lappend lines "clock pad cells added $pads_added"
lappend lines "clock leaves split $leaves_split"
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
