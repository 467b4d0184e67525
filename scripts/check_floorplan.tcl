# Floorplan and scan check

source flow/common.tcl
source flow/pins.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/repair.odb"}]
puts "check: $level, $database"
read_libraries
read_db $database
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# place_macro puts a macro on the M4 track grid, so "at the core edge" allows one M4 pitch
set track_step [expr {round(0.048 * $dbu)}]
proc verdict {name ok detail} {
  puts [format "check: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Outline: die and core width and height in um, frozen with the RTL. The floorplan derives the
# partition's height from the synthesized area, so a new synthesis would move it without this.
set frozen_outlines {
  acl_bank {die {258.822 136.080} core {254.502 131.760}}
}
if {[dict exists $frozen_outlines $level]} {
  set frozen [dict get $frozen_outlines $level]
  set actual [dict create die [list [$die dx] [$die dy]] core [list [$core dx] [$core dy]]]
  foreach area {die core} {
    lassign [dict get $frozen $area] frozen_width frozen_height
    lassign [dict get $actual $area] width height
    set ok [expr {$width == round($frozen_width * $dbu) && $height == round($frozen_height * $dbu)}]
    verdict outline $ok [format "%s %.3f x %.3f um, frozen %.3f x %.3f um" $area \
      [microns $width] [microns $height] $frozen_width $frozen_height]
  }
} else {
  puts "check: note outline, none frozen at this level"
}

# Utilization: standard cells and macros over the core, where the level has a target
set measured [utilization]
if {[info exists utilization]} {
  verdict utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
    [format "%.1f %%, target %.0f %% within %.0f points" [expr {100 * $measured}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  puts [format "check: note utilization %.1f %%, no target at this level" [expr {100 * $measured}]]
}

# Threshold voltage mix: the specification allows SLVT on at most 32% of the instances
set slvt_share_limit 0.32
set counts [vt_counts]
set instances [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SLVT]) / $instances}]
verdict slvt-share [expr {$slvt_share <= $slvt_share_limit}] \
  [format "%.1f %% of %d instances, limit %.0f %%" [expr {100 * $slvt_share}] $instances [expr {100 * $slvt_share_limit}]]

# Macros of one master in the dictionary order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Partition SRAMs: one row along the north edge, entry e's SRAM 2e in MY and SRAM 2e+1 in R0
if {[info exists sram_master]} {
  set entries {}
  foreach inst [instances_of $sram_master] {
    set wrapper [string range [$inst getName] 0 [expr {[string last / [$inst getName]] - 1}]]
    set scope [regsub {[./][^./]*$} $wrapper ""]
    set net [[$inst findITerm {wd_in[127]}] getNet]
    set half low
    if {$net eq "NULL"} { set half high }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set half high }
      }
    }
    dict set entries $scope $half $inst
  }
  foreach scope [lsort -dictionary [dict keys $entries]] {
    if {![dict exists $entries $scope low] || ![dict exists $entries $scope high]} {
      verdict macros 0 "$scope: no pair of SRAMs"
      continue
    }
    set low [dict get $entries $scope low]
    set high [dict get $entries $scope high]
    set ok [expr {[$low getOrient] eq "MY" && [$high getOrient] eq "R0"}]
    set gap [microns [expr {[[$high getBBox] xMin] - [[$low getBBox] xMax]}]]
    set ok [expr {$ok && abs($gap - $channel_width) < 0.1}]
    foreach inst [list $low $high] {
      set ok [expr {$ok && abs([[$inst getBBox] yMax] - [$core yMax]) <= $track_step && [$inst isFixed]}]
    }
    verdict macros $ok "$scope: [$low getOrient] and [$high getOrient], channel $gap um, top at the core edge"
  }
}

# Top row: the west half of the action SRAMs mirrored, the partitions and the east half in R0, all
# at the north edge with channels of at most the setting; the indirection tables at the spine centre
if {[info exists partition_master]} {
  set actions [instances_of $action_master]
  set half [expr {[llength $actions] / 2}]
  set partitions [instances_of $partition_master]
  set row [concat [lrange $actions 0 [expr {$half - 1}]] $partitions [lrange $actions $half end]]
  set want [concat [lrepeat $half MY] [lrepeat [expr {[llength $row] - $half}] R0]]
  set previous ""
  foreach inst $row orient $want {
    set ok [expr {[$inst getOrient] eq $orient && abs([[$inst getBBox] yMax] - [$core yMax]) <= $track_step && [$inst isFixed]}]
    set detail "[$inst getName]: [$inst getOrient], top at the core edge"
    if {$previous ne ""} {
      set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set ok [expr {$ok && $gap >= 2 * $macro_halo && $gap <= $partition_channel_max + 0.001}]
      append detail ", channel $gap um"
    }
    verdict macros $ok $detail
    set previous $inst
  }
  set tables [instances_of $table_master]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set spine_top [[[lindex $partitions 0] getBBox] yMin]
  foreach inst $tables orient {MY R0} side {west east} {
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient && [$box yMax] < $spine_top && [$inst isFixed]}]
    set ok [expr {$ok && ($side eq "west" ? [$box xMax] <= $centre : [$box xMin] >= $centre)}]
    verdict macros $ok "[$inst getName]: [$inst getOrient], $side of the spine centre, below the row"
  }
}

# Keep-outs: a hard blockage over each macro's halo, and no standard cell inside it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} { incr intruders }
  }
  verdict keep-out [expr {$covered && !$intruders}] "[$inst getName]: blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# Pins: each group on its edge and layer, in the floorplan's order
set pin_boxes {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box ne ""} { dict set pin_boxes [$bterm getName] $box }
}
proc check_edge {pins edge layer description} {
  upvar pin_boxes pin_boxes die die
  set placed {}
  set off_edge {}
  foreach pin $pins {
    if {![dict exists $pin_boxes $pin]} { lappend off_edge $pin; continue }
    set box [dict get $pin_boxes $pin]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [expr {[$box xMin] + [$box xMax]}] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {-[$box yMin] - [$box yMax]}] }
    }
    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} { lappend off_edge $pin; continue }
    lappend placed [list $pin $position]
  }
  verdict pin-side [expr {![llength $off_edge]}] \
    "[llength $placed] of [llength $pins] ports on the $edge edge in $layer[expr {[llength $off_edge] ? ", not: [lrange $off_edge 0 4]" : ""}]"
  set actual [lmap pin [lsort -integer -index 1 $placed] { lindex $pin 0 }]
  set first_wrong ""
  foreach want $pins got $actual {
    if {$want ne $got} { set first_wrong "$got where $want belongs"; break }
  }
  verdict pin-order [expr {$first_wrong eq ""}] [expr {$first_wrong eq "" ? $description : $first_wrong}]
  return [llength $placed]
}
set south_pins {}
set ordered 0
if {[info exists pin_sequence]} {
  set south_pins [pin_order $pin_sequence $centre_pins]
  set south_layer $pin_layer
  incr ordered [check_edge $south_pins south $south_layer "key, write, slot, result west to east, test, clock and reset at the centre"]
}
if {[info exists west_sequence]} {
  incr ordered [check_edge [pin_order $west_sequence] west $west_layer "clock, reset, AHB-Lite and test north to south"]
  set south_pins [pin_order $south_sequence $south_centre]
  incr ordered [check_edge $south_pins south $south_layer "pipe 0, clk and rst_n, pipe 1 west to east"]
}
verdict pin-count [expr {$ordered == $signal_ports}] "$ordered of $signal_ports signal ports placed in order"

# Pin band: no supply strap on a south pin's track
set band_top [expr {[$die yMin] + round($pin_band * $dbu)}]
set blocked 0
set spacing [expr {round(0.024 * $dbu)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $south_layer || [$wire yMin] >= $band_top} continue
      foreach pin $south_pins {
        set box [dict get $pin_boxes $pin]
        if {[$box xMax] + $spacing > [$wire xMin] && [$box xMin] - $spacing < [$wire xMax]} {
          incr blocked
          puts "check: $pin at [microns [$box xMin]] um under the strap [microns [$wire xMin]] to [microns [$wire xMax]] um"
        }
      }
    }
  }
}
verdict pin-tracks [expr {!$blocked}] "$blocked pins share a track with a $south_layer strap in the pin band"

# Scan: every register a scan register, on one chain of one clock, within the length limit
set plain 0
set scan_registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $name]} { incr plain }
  if {[string match SDFH* $name]} { dict set scan_registers [$inst getName] $inst }
}
verdict scan-cells [expr {!$plain && [dict size $scan_registers]}] "[dict size $scan_registers] scan registers, $plain without scan"
set clock_of {}
dict for {clock count} $scan_chains {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set expected_chains [tcl::mathop::+ {*}[dict values $scan_chains]]

# Next register on a chain from a net, or the chain's scan_out port, through buffers that repair inserted
proc chain_step {net output registers} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$output getNet] eq $net} { return port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $registers [$inst getName]]} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return ""
}
set seen {}
for {set port $scan_first_port} {$port < $scan_first_port + $expected_chains} {incr port} {
  set input [$block findBTerm "scan_in\[$port\]"]
  set output [$block findBTerm "scan_out\[$port\]"]
  set net [$input getNet]
  set length 0
  set clocks {}
  set broken ""
  while {$net ne "NULL"} {
    set next [chain_step $net $output $scan_registers]
    if {$next eq "port"} break
    if {$next eq ""} { set broken "net [$net getName] reaches no scan input"; break }
    if {[dict exists $seen [$next getName]]} { set broken "[$next getName] on two chains"; break }
    dict set seen [$next getName] $port
    set name [$next getName]
    dict set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$broken eq "" && $net eq "NULL"} { set broken "chain ends without reaching scan_out" }
  set ok [expr {$broken eq "" && $length > 0 && $length <= $scan_chain_limit && [dict size $clocks] == 1 && ![dict exists $clocks none]}]
  verdict scan-chain $ok "chain $port: $length registers on [dict keys $clocks][expr {$broken eq "" ? "" : ", $broken"}]"
}
verdict scan-cover [expr {[dict size $seen] == [dict size $scan_registers]}] "[dict size $seen] of [dict size $scan_registers] scan registers on a chain"

# Routing layers: the flow's top layer, the grid and the pins stay within the specification's
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limit_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limit_text -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} { incr high_supply }
    }
  }
}

# Count routed signal nets with a wire or via above the top layer
set high_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_signal; break }
  }
}
set flow_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict layers [expr {$flow_level <= $top_level && !$high_supply && !$high_signal}] \
  "flow routes to $max_routing_layer (limit $top_layer), $high_supply supply shapes and $high_signal signal nets above the limits"

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
