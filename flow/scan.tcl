# Scan insertion by database edits

# Remove the cells that drove a net nothing reads any more, back through their inputs, so that the
# scan ports' old tie-offs leave no dead cells and no second net of the port's name in the netlist
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    puts "scan: removed [$driver getName], which drove only [$net getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_logic $input }
}

# Replace every flip-flop by its scan twin of the same flavour, SE on scan_en, SI left for stitching
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF\w*_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "scan: $count registers swapped to SDFHx1"
  return $count
}

# Whether a register samples a port or a register of another clock straight at its D pin
proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch the chains of each clock by location, on scan ports from first_port up: one vertical
# strip of registers a chain, walked in bands from the south edge
proc scan_stitch {chains limit band first_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port $first_port
  set stitched 0
  set clock_of {}
  dict for {clock count} $chains {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  dict for {clock count} $chains {
    set members {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lappend members [list $inst {*}[$inst getLocation]]
    }
    set members [lsort -integer -index 1 $members]
    set total [llength $members]
    if {!$total} { error "scan: no register on clock $clock" }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set strip {}
      foreach member [lrange $members $first $last] {
        lassign $member inst x y
        set row [expr {int($y / ($band * $dbu))}]
        lappend strip [list $inst $row [expr {$row % 2 ? -$x : $x}]]
      }
      set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $strip]] { lindex $item 0 }]

      # Keep a synchronizer's first stage off the end of the chain, where its output would leave
      # the block at a scan port, which the crossing check refuses
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [first_stage [lindex $order end] $clock_of]} {
        set order [linsert [lrange $order 0 end-1] [expr {$end - 1}] [lindex $order end]]
        incr end -1
      }
      if {[llength $order] > $limit} { error "scan: chain $port has [llength $order] registers, over $limit" }

      # Connect scan_in, the chain, and scan_out, which the RTL tied low
      set input [$block findBTerm "scan_in\[$port\]"]
      set net [$input getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $net
      }
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output_pin [$inst findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output_pin connect $net
        }
      }
      set output [$block findBTerm "scan_out\[$port\]"]
      set tie_net [$output getNet]
      $output disconnect
      $output connect $net
      remove_dead_logic $tie_net
      puts "scan: chain $port on $clock, [llength $order] registers"
      incr stitched [llength $order]
      incr port
    }
  }

  # Every scan register must sit on exactly one chain
  set scan_registers 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_registers }
  }
  if {$stitched != $scan_registers} { error "scan: $stitched registers stitched of $scan_registers" }
}
