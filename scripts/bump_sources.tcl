# Supply sources for the drop analysis

# Time the power at the workload's sustained virus window, whose edges its run prints,
# rather than over the whole run with its set-up and drain
set virus_window "from_ns = \"window_start_ns\"\nto_ns = \"window_end_ns\""

source flow/common.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/pdn.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# Straps of one net on one layer, as boxes
proc straps {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} { lappend boxes $wire }
    }
  }
  return $boxes
}

# Top: one source a bump, where the M9 and M8 straps of its net cross nearest the bump centre.
# Each bump row lies between the two straps of an M8 pair. A source left at the bump's y misses the
# V8 array of its net, and the drop analysis then fed every VSS bump through 23 um of M9.
set bump_reach 8.0
set strap_cache {}
proc nearest_strap {net layer along across} {
  if {![dict exists $::strap_cache $net,$layer]} { dict set ::strap_cache $net,$layer [straps $net $layer] }
  set best ""
  foreach wire [dict get $::strap_cache $net,$layer] {
    if {[$wire getDX] < [$wire getDY]} {
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
      if {$across * $::dbu < [$wire yMin] || $across * $::dbu > [$wire yMax]} continue
    } else {
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $::dbu}]
      if {$across * $::dbu < [$wire xMin] || $across * $::dbu > [$wire xMax]} continue
    }
    if {$best eq "" || abs($centre - $along) < abs($best - $along)} { set best $centre }
  }
  return $best
}
set sources {VDD {} VSS {}}
set row 0
for {set y $bump_offset} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x $bump_offset} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set strap_x [nearest_strap $net M9 $x $y]
    if {$strap_x eq "" || abs($strap_x - $x) > $bump_reach} { error "sources: no $net M9 strap under the bump at $x $y" }
    set strap_y [nearest_strap $net M8 $y $strap_x]
    if {$strap_y eq "" || abs($strap_y - $y) > $bump_reach} { error "sources: no $net M8 strap under the bump at $x $y" }
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
    incr column
  }
  incr row
}
set file [open $build/sources.toml w]
puts $file "# Bump sources of $level, written by scripts/bump_sources.tcl from $database"
puts $file "\[power\]"
puts $file $virus_window
dict for {net points} $sources { puts $file "sources.$net = \[[join $points {, }]\]" }
close $file
dict for {net points} $sources { puts "sources: $level $net: [llength $points] bumps" }
puts "sources: written to $build/sources.toml"

# Partition: one source wherever the top's M7 straps cross its M6 strap pins, in its own coordinates
proc landing_points {inst net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex [$inst getLocation] 0]
  set points {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M6"} continue
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach wire [straps $net M7] {
        set x [expr {([$wire xMin] + [$wire xMax]) / 2 - $origin}]
        if {$x <= [$shape xMin] || $x >= [$shape xMax]} continue
        lappend points [format {["M6", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  return [lsort $points]
}
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]]
set file [open build/$partition_master/sources.toml w]
puts $file "# Sources of $partition_master where the top's M7 straps land, the same in every copy,"
puts $file "# written by scripts/bump_sources.tcl from $database"
puts $file "\[power\]"
puts $file $virus_window
foreach net {VDD VSS} {
  set points [landing_points [$block findInst [lindex $partitions 0]] $net]
  foreach partition [lrange $partitions 1 end] {
    if {[landing_points [$block findInst $partition] $net] ne $points} {
      error "sources: the M7 straps land elsewhere on $partition than on [lindex $partitions 0]"
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "sources: $partition_master $net: [llength $points] points, the same on [llength $partitions] copies"
}
close $file
puts "sources: written to build/$partition_master/sources.toml"
