# M5 and M6 tracks of the partition's pin band

set database $::env(BAND_DB)
if {![file isfile $database]} { error "pin_band: missing file $database" }
read_db $database
source flow/acl_bank/settings.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# Band: from the south die edge to pin_band above the core's edge, across the core
set band_x0 [$core xMin]
set band_x1 [$core xMax]
set band_y0 [$die yMin]
set band_y1 [expr {[$core yMin] + round($pin_band * $dbu)}]
puts "pin_band: band x [microns $band_x0] to [microns $band_x1] um, y [microns $band_y0] to [microns $band_y1] um"

# Ports on the pin layer, and the span they take along the edge
set ports 0
set span_x0 ""
set span_x1 ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] > $band_y1} continue
      incr ports
      if {$span_x0 eq "" || [$box xMin] < $span_x0} { set span_x0 [$box xMin] }
      if {$span_x1 eq "" || [$box xMax] > $span_x1} { set span_x1 [$box xMax] }
    }
  }
}
if {$ports == 0} { error "pin_band: no port on $pin_layer in the band" }
puts "pin_band: $ports ports on $pin_layer from x [microns $span_x0] to [microns $span_x1] um"

# Tracks of a layer inside a range, as positions in database units
proc tracks {layer low high} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} { error "pin_band: no track grid on $layer" }
  set positions [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions { expr {$position >= $low && $position <= $high ? $position : [continue]} }]
}

# Mark the tracks that a box covers, with the layer's width and spacing around each track
proc cover {layer positions x0 y0 x1 y1 name} {
  upvar $name marks
  set tech_layer [$::tech findLayer $layer]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical && ($y1 <= $::band_y0 || $y0 >= $::band_y1)} return
  if {!$vertical && ($x1 <= $::band_x0 || $x0 >= $::band_x1)} return
  set low [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  foreach position $positions {
    if {$position + $reach > $low && $position - $reach < $high} { set marks($position) 1 }
  }
}

foreach layer {M5 M6} {
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set all [expr {$vertical ? [tracks $layer $band_x0 $band_x1] : [tracks $layer $band_y0 $band_y1]}]
  set in_span [expr {$vertical ? [tracks $layer $span_x0 $span_x1] : $all}]

  # Straps of both rails
  array unset strap
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        cover $layer $all [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] strap
      }
    }
  }

  # Signal routing, with the vias left out
  array unset signal
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$path_shape cget -layer] getName] ne $layer} continue
        cover $layer $all [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] signal
      }
    }
  }

  set taken [llength [lmap position $in_span { expr {[info exists strap($position)] ? 1 : [continue]} }]]
  set used [llength [lmap position $in_span { expr {[info exists signal($position)] ? 1 : [continue]} }]]
  set free [llength [lmap position $in_span {
    expr {[info exists strap($position)] || [info exists signal($position)] ? [continue] : 1}
  }]]
  set needed [expr {$layer eq $pin_layer ? $ports : 0}]
  set where [expr {$vertical ? "in the port span" : "across the band's height"}]
  puts [format "pin_band: %s %s: %d tracks %s, %d taken by straps, %d needed by ports, %d used by signal routing, %d free" \
    $layer [expr {$vertical ? "vertical" : "horizontal"}] [llength $in_span] $where $taken $needed $used $free]
}
