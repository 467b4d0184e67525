# Pin order and placement

# Port names of one signal or bus, bit 0 first
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} { lappend bits [list $index [$bterm getName]] }
  }
  if {![llength $bits]} { error "pins: no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Ports of a sequence of names, with a cluster inserted at its middle
proc pin_order {sequence {centre {}}} {
  set ordered {}
  foreach name $sequence { lappend ordered {*}[port_bits $name] }
  set cluster {}
  foreach name $centre { lappend cluster {*}[port_bits $name] }
  set middle [expr {[llength $ordered] / 2}]
  return [concat [lrange $ordered 0 [expr {$middle - 1}]] $cluster [lrange $ordered $middle end]]
}

# Tracks from low to high (um) on a track grid, leaving out those within reach of a strap pattern
proc free_tracks {low high track_offset track_pitch {straps {}} {origin 0} {clearance 0}} {
  if {[llength $straps]} {
    # pdngen centres the first strap of each pair on the offset
    set strap_lo [expr {[dict get $straps offset] - [dict get $straps width] / 2}]
    set strap_hi [expr {$strap_lo + 2 * [dict get $straps width] + [dict get $straps spacing]}]
    set strap_pitch [dict get $straps pitch]
  }
  set tracks {}
  set first [expr {$track_offset + ceil(($low - $track_offset) / $track_pitch) * $track_pitch}]
  for {set x $first} {$x <= $high} {set x [expr {$x + $track_pitch}]} {
    if {[llength $straps]} {
      set distance [expr {$x - $origin - $strap_lo + $clearance}]
      set phase [expr {$distance - floor($distance / $strap_pitch) * $strap_pitch}]
      if {$phase < $strap_hi - $strap_lo + 2 * $clearance} continue
    }
    lappend tracks $x
  }
  return $tracks
}

# Spread pins evenly over tracks along one edge (south: x tracks, west: y tracks)
proc spread_pins {pins tracks edge layer length width} {
  set free [llength $tracks]
  set count [llength $pins]
  if {$count > $free} { error "pins: $count pins on $free tracks" }
  set index 0
  foreach pin $pins {
    set track [lindex $tracks [expr {$count > 1 ? round($index * ($free - 1) / double($count - 1)) : $free / 2}]]
    switch $edge {
      south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      west { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $pins] pins on the $edge edge over $free free $layer tracks"
}
