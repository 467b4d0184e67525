# Supply sources of a sign-off configuration

# Points of one rail in a sources file, as a flat list of layer, x and y in um
proc supply_sources {file net} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "sources\\.$net = (\[^\n\]*)" $text -> points]} { error "no sources.$net in $file" }
  set found {}
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] { lappend found $layer $x $y }
  if {![llength $found]} { error "sources.$net in $file has no point" }
  return $found
}
