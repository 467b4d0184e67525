# Supply grid around the worst drops

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(10.0 * $dbu)}]

# Bumps of the top: a checkerboard from the die corner, as the grid script places them
set bumps {}
if {[info exists ::env(PROBE_BUMPS)]} {
  source flow/acl_engine/settings.tcl
  set die [$block getDieArea]
  set row 0
  for {set y $bump_offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
    set column 0
    for {set x $bump_offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
      lappend bumps [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y
      incr column
    }
    incr row
  }
}

# Each point: the rail's straps on every layer within 10 um, and its nearest bump
set handle [open $::env(PROBE_POINTS)]
while {[gets $handle line] >= 0} {
  lassign $line name net x y
  set x0 [expr {round(($x) * $dbu) - $reach}]
  set x1 [expr {round(($x) * $dbu) + $reach}]
  set y0 [expr {round(($y) * $dbu) - $reach}]
  set y1 [expr {round(($y) * $dbu) + $reach}]
  array unset count
  array unset width
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[$wire xMax] < $x0 || [$wire xMin] > $x1 || [$wire yMax] < $y0 || [$wire yMin] > $y1} continue
      set layer [[$wire getTechLayer] getName]
      incr count($layer)
      set width($layer) [expr {min([$wire getDX], [$wire getDY]) / double($dbu)}]
    }
  }
  set layers [lmap layer [lsort -dictionary [array names count]] {
    format "%s %d x %.3f um" $layer $count($layer) $width($layer)
  }]
  set text [format "grid: %s %s (%.1f, %.1f), 20 um square: %s" $name $net $x $y [join $layers ", "]]
  set nearest ""
  foreach {rail bx by} $bumps {
    if {$rail ne $net} continue
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest ne ""} { append text [format "; nearest %s bump %.1f um away" $net $nearest] }
  puts $text
}
close $handle
