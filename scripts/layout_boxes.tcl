# Instance boxes for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Write the die, then every placed instance with its master class
set die [$block getDieArea]
puts $out "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
  }
  puts $out "$kind\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
puts "boxes: [llength [$block getInsts]] instances written to $::env(BOXES)"
