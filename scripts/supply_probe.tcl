# Supply grid and source probe

set level $::env(LEVEL)
source flow/$level/settings.tcl
proc need {path} {
  if {![file isfile $path]} { error "supply_probe: missing file $path" }
  return $path
}
read_db [need $::env(PROBE_DB)]
set sources_file [need $::env(PROBE_SOURCES)]
set via_layer [expr {[info exists ::env(PROBE_VIA_LAYER)] ? $::env(PROBE_VIA_LAYER) : ""}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "supply_probe: $level, $::env(PROBE_DB), sources from $sources_file"

# Regions: the core, and at the top the spine centre, 150 um wide so that it holds whole M9 pairs
set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
if {[info exists spine_height]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set half [expr {round(75.0 * $dbu)}]
  lappend regions spine_centre [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] \
    [expr {[$core yMin] + round($spine_height * $dbu)}]]
}

# Cuts of one via, by layer
proc cuts_of {via} {
  set key [$via getName]
  if {![info exists ::via_cuts($key)]} {
    set counts {}
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "CUT"} { dict incr counts [$layer getName] }
    }
    set ::via_cuts($key) $counts
  }
  return $::via_cuts($key)
}

# Metal area of the straps and cut count of the vias of each net, by layer and region
foreach name {straps area cuts wires vias} { set $name {} }
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lassign [$wire getViaXY] x y
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        dict lappend vias $net,[[$via getBottomLayer] getName],[[$via getTopLayer] getName] \
          [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        foreach {region box} $regions {
          lassign $box x0 y0 x1 y1
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
          dict for {layer count} [cuts_of $via] { dict incr cuts $region,$layer,$net $count }
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict lappend wires $net,$layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      foreach {region box} $regions {
        lassign $box x0 y0 x1 y1
        set dx [expr {min([$wire xMax], $x1) - max([$wire xMin], $x0)}]
        set dy [expr {min([$wire yMax], $y1) - max([$wire yMin], $y0)}]
        if {$dx <= 0 || $dy <= 0} continue
        dict incr straps $region,$layer,$net
        set key $region,$layer,$net
        dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $dx * $dy / double($dbu * $dbu)}]
      }
    }
  }
}
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  puts [format "supply_probe: %s (%.1f, %.1f) to (%.1f, %.1f)" $region \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [dict exists $straps $region,$name,VDD]} {
      puts [format "supply_probe: %-12s %-3s straps VDD %5d, %9.1f um2   VSS %5d, %9.1f um2" $region $name \
        [dict get $straps $region,$name,VDD] [dict get $area $region,$name,VDD] \
        [expr {[dict exists $straps $region,$name,VSS] ? [dict get $straps $region,$name,VSS] : 0}] \
        [expr {[dict exists $area $region,$name,VSS] ? [dict get $area $region,$name,VSS] : 0.0}]]
    } elseif {[$layer getType] eq "CUT" && [dict exists $cuts $region,$name,VDD]} {
      puts [format "supply_probe: %-12s %-3s cuts   VDD %9d   VSS %9d" $region $name \
        [dict get $cuts $region,$name,VDD] [expr {[dict exists $cuts $region,$name,VSS] ? [dict get $cuts $region,$name,VSS] : 0}]]
    }
  }
}

# Nets whose wires of one layer lie under a point, and the distance from a point to a net's nearest wire
proc nets_at {layer x y} {
  set found {}
  foreach net {VDD VSS} {
    foreach box [expr {[dict exists $::wires $net,$layer] ? [dict get $::wires $net,$layer] : {}}] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found $net; break }
    }
  }
  return $found
}
proc distance_to_box {boxes x y} {
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) / $::dbu}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}
proc distance_to {net layer x y} {
  distance_to_box [expr {[dict exists $::wires $net,$layer] ? [dict get $::wires $net,$layer] : {}}] $x $y
}

# Each source: on a strap of its own net on the named layer, on no other net's, and with a via
# array of its net beneath it when a lower layer is given
source scripts/supply_sources.tcl
set failures 0
foreach net {VDD VSS} {
  if {[catch {supply_sources $sources_file $net} points]} {
    puts "supply_probe: FAIL $points"
    incr failures
    continue
  }
  set count 0
  set on_strap 0
  set over_via 0
  set farthest 0.0
  set via_farthest 0.0
  set misses 0
  foreach {layer x y} $points {
    incr count
    set at_x [expr {round($x * $dbu)}]
    set at_y [expr {round($y * $dbu)}]
    set nets [nets_at $layer $at_x $at_y]
    set distance [distance_to $net $layer $at_x $at_y]
    if {$distance eq ""} {
      puts "supply_probe: FAIL $net has no wire on $layer"
      incr failures
      break
    }
    set farthest [expr {max($farthest, $distance)}]
    if {$nets ne [list $net]} {
      incr failures
      if {[incr misses] <= 5} {
        puts [format "supply_probe: FAIL %s source (%.3f, %.3f) on %s lies on {%s}, %.3f um from a %s strap" \
          $net $x $y $layer $nets $distance $net]
      }
      continue
    }
    incr on_strap
    if {$via_layer eq ""} continue
    set via_distance [distance_to_box [expr {[dict exists $vias $net,$via_layer,$layer] ? \
      [dict get $vias $net,$via_layer,$layer] : {}}] $at_x $at_y]
    if {$via_distance eq ""} { set via_distance inf }
    set via_farthest [expr {max($via_farthest, $via_distance)}]
    if {$via_distance == 0} {
      incr over_via
    } else {
      incr failures
      if {[incr misses] <= 5} {
        puts [format "supply_probe: FAIL %s source (%.3f, %.3f) on %s lies %.3f um from the nearest %s-%s via of its net" \
          $net $x $y $layer $via_distance $via_layer $layer]
      }
    }
  }
  set via_text [expr {$via_layer eq "" ? "" : [format ", %d over a %s via from %s (farthest %.3f um from one)" \
    $over_via $net $via_layer $via_farthest]}]
  puts [format "supply_probe: %s %d sources, %d on a %s strap of the layer named (farthest %.3f um from one)%s" \
    $net $count $on_strap $net $farthest $via_text]
}

if {$failures} {
  puts "SUPPLY PROBE FAIL: $failures [expr {$failures == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "SUPPLY PROBE PASS"
