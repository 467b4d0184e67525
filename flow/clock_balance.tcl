# Register clock balancing after the tree builder

# Slow arrival at the registers behind a clock gate, through its gated tree's buffers
proc gated_times {gate} {
  set times {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend times [slow_arrival [get_pins [$inst getName]/CLK]]
      }
    }
  }
  return $times
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Leaf buffers of the free tree, each with the registers and clock gates that it clocks
proc clock_leaves {} {
  global clock_net
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || ![on_free_tree $leaf $clock_net]} continue
    dict lappend leaves $leaf $inst
  }
  return $leaves
}

# Arrival that a sink stands for: a register's own, or the mean of a clock gate's registers
proc sink_time {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set times [gated_times $inst]
    if {![llength $times]} { return "" }
    return [mean $times]
  }
  return [slow_arrival [get_pins [$inst getName]/CLK]]
}

# Give sinks a leaf buffer of their own on the net that clocks them now
proc own_leaf {insts buffer name} {
  estimate_parasitics -placement
  set pins [lmap inst $insts { get_pins [$inst getName]/CLK }]
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  insert_buffer -buffer_cell $buffer -load_pins $pins \
    -location [list [microns [mean $xs]] [microns [mean $ys]]] -buffer_name $name -net_name $name
}

# Whether a leaf buffer also drives other buffers, so that a pad at its input would delay them too
proc mixed_leaf {leaf} {
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Bring every leaf of the free tree to the latest leaf's mean arrival by buffers at its input. A
# clock gate whose registers differ from the rest of its leaf by more than the tolerance gets a
# leaf of its own first, and one that is late takes its clock from the level above. Sinks that share
# a net with other buffers get a leaf of their own, so that a pad delays nothing else.
proc balance_registers {pad_buffer leaf_buffer tolerance rounds} {
  estimate_parasitics -placement
  set split 0
  dict for {leaf sinks} [clock_leaves] {
    set registers {}
    set gates {}
    foreach inst $sinks {
      set time [sink_time $inst]
      if {$time eq ""} continue
      if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst $time } else { lappend registers $time }
    }
    if {![llength $gates] || (![llength $registers] && [llength $gates] == 2)} continue
    set reference [expr {[llength $registers] ? [mean $registers] : ""}]
    foreach {gate time} $gates {
      if {$reference ne "" && abs($time - $reference) <= $tolerance} continue
      if {$reference ne "" && $time > $reference} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
      }
      incr split
      own_leaf [list $gate] $leaf_buffer clk_gate_leaf$split
    }
  }
  set isolated 0
  dict for {leaf sinks} [clock_leaves] {
    if {![mixed_leaf $leaf]} continue
    incr isolated
    own_leaf $sinks $leaf_buffer clk_leaf$isolated
  }
  puts "balance: $split clock gates and $isolated shared sink groups given leaves of their own"

  set step 25.0
  set pads 0
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [clock_leaves]
    set means {}
    dict for {leaf sinks} $leaves {
      set times {}
      foreach inst $sinks {
        set time [sink_time $inst]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} { dict set means $leaf [mean $times] }
    }
    set values [dict values $means]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}$values] }
    puts [format "balance: round %d, %d leaves from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $round \
      [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $target]
    set added 0
    set delayed {}
    dict for {leaf time} $means {
      if {[mixed_leaf $leaf]} { error "balance: leaf [$leaf getName] drives other buffers" }
      set count [expr {int(($target - $time) / $step + 0.3)}]
      if {$target - $time <= $tolerance / 2.0 || $count < 1} continue
      set count [expr {min($count, 16)}]
      lassign [$leaf getLocation] x y
      for {set pad 0} {$pad < $count} {incr pad} {
        incr pads
        insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$leaf getName]/A] \
          -location [list [microns $x] [microns $y]] -buffer_name clk_pad$pads -net_name clk_padded$pads
      }
      dict set delayed $leaf [list $time $count]
      incr added $count
    }
    if {!$added} break

    # Measure what a pad buffer gave, for the next round
    estimate_parasitics -placement
    set gains {}
    dict for {leaf entry} $delayed {
      lassign $entry before count
      set times {}
      foreach inst [dict get $leaves $leaf] {
        set time [sink_time $inst]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times]} { lappend gains [expr {([mean $times] - $before) / $count}] }
    }
    if {[llength $gains]} { set step [expr {max(5.0, [mean $gains])}] }
    puts [format "balance: round %d added %d pad buffers, %.1f ps each" $round $added $step]
  }
  return $pads
}

# Split every leaf, gated or free, whose registers see more clock slew than the limit at the slow
# corner. The half of its registers away from the leaf buffer gets a buffer of its own at their
# centre, driven from the leaf's input, so that both halves keep about the leaf's delay.
# A leaf of fewer than min_registers registers is left whole, except that one holding a single
# register far from its buffer (min_registers 1) has its buffer moved beside the register.
proc split_leaves {buffer limit rounds {min_registers 4}} {
  set split 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set leaf [[$net getFirstOutput] getInst]
      if {[string match BUF* [[$leaf getMaster] getName]]} { dict lappend leaves $leaf $inst }
    }
    set slow {}
    dict for {leaf registers} $leaves {
      if {[llength $registers] < $min_registers} continue
      set worst [tcl::mathfunc::max {*}[lmap inst $registers { get_property [get_pins [$inst getName]/CLK] slew_max }]]
      if {$worst > $limit} { lappend slow $leaf $registers }
    }
    if {![llength $slow]} break
    foreach {leaf registers} $slow {
      if {[llength $registers] == 1} {
        $leaf setLocation {*}[[lindex $registers 0] getLocation]
        incr split
        continue
      }

      # Cut along the longer side of the registers' box, and move the half without the leaf buffer
      set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
      set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
      }} $axis] $registers]
      set half [expr {[llength $sorted] / 2}]
      set lower [lrange $sorted 0 [expr {$half - 1}]]
      set upper [lrange $sorted $half end]
      set cut [lindex [[lindex $upper 0] getLocation] $axis]
      set moved [expr {[lindex [$leaf getLocation] $axis] < $cut ? $upper : $lower}]

      incr split
      own_leaf $moved $buffer clk_split_leaf$split
      set sibling [[[[lindex $moved 0] findITerm CLK] getNet] getFirstOutput]
      set input [[$sibling getInst] findITerm A]
      $input disconnect
      $input connect [[$leaf findITerm A] getNet]
    }
    puts "balance: round $round split [expr {[llength $slow] / 2}] leaves over $limit ps of clock slew"
  }
  return $split
}
