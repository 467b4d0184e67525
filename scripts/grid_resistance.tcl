# Supply grid resistance without a library

# Set the platform's layer and via resistance, and the extraction rules' for M8 and M9, which the
# platform leaves out. With no Liberty loaded the units are ohm and metre, so the platform's kohm/um
# and kohm values are scaled. An upper sheet resistance, in ohm a square, replaces the extraction
# rules' for M8 and M9.
proc grid_resistance {rc_script {upper_sheet ""}} {
  set handle [open $rc_script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
      set_layer_rc -layer $layer -resistance [expr {$value * 1e9}] -capacitance 1e-10
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via value]} {
      set_layer_rc -via $via -resistance [expr {$value * 1e3}]
    }
  }
  close $handle
  if {$upper_sheet eq ""} {
    set_layer_rc -layer M8 -resistance 8.4e6 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e6 -capacitance 1e-10
    return
  }
  set tech [ord::get_db_tech]
  foreach layer {M8 M9} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron]) * 1e-6}]
    set_layer_rc -layer $layer -resistance [expr {$upper_sheet / $width}] -capacitance 1e-10
  }
}
