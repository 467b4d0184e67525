# Placement anchors of the top

# Cells whose names match a pattern
proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Bus index of a register, from a name such as u_merge/sram_action\[37\]$_DFF_P_
proc bit_of {inst} {
  regexp {\[(\d+)\\?\]} [$inst getName] -> bit
  return $bit
}

# Foot of an action SRAM's pin channel: beside the edge that carries its pins, where the channel
# opens into the spine below the higher of the two macros that flank it
proc channel_foot {ram} {
  global anchor_channel_inset
  set block [ord::get_db_block]
  set box [$ram getBBox]
  set facing_east [expr {[$ram getOrient] eq "MY"}]
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set mouth [$box yMin]
  set gap ""
  foreach inst [$block getInsts] {
    if {$inst eq $ram || ![[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    set distance [expr {$facing_east ? [$other xMin] - $edge : $edge - [$other xMax]}]
    if {$distance < 0 || [$other yMax] < [$box yMin] || [$other yMin] > [$box yMax]} continue
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set mouth [expr {max([$box yMin], [$other yMin])}]
    }
  }
  set x [expr {[microns $edge] + ($facing_east ? 1 : -1) * $anchor_channel_inset}]
  set y [expr {[microns $mouth] - $anchor_channel_inset}]
  return [list $x $y]
}

# Put a buffer on a macro input pin's net, at a given point
proc buffer_pin {iterm master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  set leg [odb::dbNet_create $block ${name}_leg]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $leg
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leg
  return $buffer
}

# Anchor the action SRAM input legs and the registers that run 13 found placed away from their
# macros, and fix them for global placement. Returns the fixed cells.
proc place_anchors {} {
  global anchor_edge11 anchor_edge13 anchor_command anchor_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centre [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
  set fixed {}

  # Buffer every action SRAM input at the foot of its pin channel, so that the legs run along the
  # spine and up the channel instead of over a partition
  set feet {}
  foreach ram [lsort -dictionary [lmap inst [cells_matching {^u_act\d+/u_ram$}] { $inst getName }]] {
    set ram [$block findInst $ram]
    set foot [channel_foot $ram]
    lappend feet $foot
    set count 0
    foreach iterm [$ram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set pin [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
      set name "[file dirname [$ram getName]]/anchor_$pin"
      lappend fixed [buffer_pin $iterm $anchor_buffer $name {*}$foot]
      incr count
    }
    puts "anchors: [$ram getName] $count inputs buffered at ([format %.1f [lindex $foot 0]], [format %.1f [lindex $foot 1]])"
  }

  # Edge 11 registers of each half a fixed distance from the centre toward its SRAMs, edge 12 and
  # 13 registers a fixed distance from their SRAM's channel toward the centre
  lassign $anchor_edge11 offset11 y11
  lassign $anchor_edge13 offset13 rows13
  set targets {}
  set srams [llength $feet]
  for {set sram 0} {$sram < $srams} {incr sram} {
    lassign [lindex $feet $sram] x
    set toward [expr {$x < $centre ? 1 : -1}]
    set outer [expr {$sram == 0 || $sram == $srams - 1}]
    lappend targets [list [expr {$centre - $toward * $offset11}] $y11] \
      [list [expr {$x + $toward * $offset13}] [lindex $rows13 [expr {$outer ? 0 : 1}]]]
  }
  set moves {}
  foreach inst [cells_matching {^u_merge/(action_enable|action_write|merge_read)\\?\[}] {
    lappend moves $inst [lindex $targets [expr {2 * [bit_of $inst]}]]
  }
  foreach inst [cells_matching {^u_merge/action_address\\?\[}] {
    lappend moves $inst [lindex $targets [expr {2 * ([bit_of $inst] / 11)}]]
  }
  foreach inst [cells_matching {^u_merge/(sram_read|sram_good|sram_bad|sram_fixed)\\?\[}] {
    lappend moves $inst [lindex $targets [expr {2 * [bit_of $inst] + 1}]]
  }
  foreach inst [cells_matching {^u_merge/sram_action\\?\[}] {
    lappend moves $inst [lindex $targets [expr {2 * ([bit_of $inst] / 32) + 1}]]
  }

  # Command registers of the handshake and their capture gate beside the update core
  lassign $anchor_command offset y
  foreach inst [cells_matching {^u_update/u_handshake/(command_|u_capture_gate/u_icg$)}] {
    lappend moves $inst [list [expr {$centre + $offset}] $y]
  }

  foreach {inst point} $moves {
    $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    lappend fixed $inst
  }
  puts "anchors: [expr {[llength $moves] / 2}] registers placed by their macros"
  foreach inst $fixed { $inst setPlacementStatus FIRM }
  return $fixed
}
