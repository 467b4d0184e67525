# Bank partition power grid

source flow/common.tcl
open_stage floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, the M6 straps as pins for the top's M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6] -extend_to_boundary

# Interleave a second set of M6 straps over the SRAM row, from the row's lower edge to the core's top
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_bottom [$core yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_offset [expr {($row_bottom - [$core yMin]) / double($dbu)}]
set band_count [expr {int(([$core yMax] - $row_bottom) / double($dbu) / [dict get $sram_strap_m6 pitch])}]
add_pdn_stripe -grid core -layer M6 {*}[strap_options [dict replace $sram_strap_m6 \
  offset [expr {$band_offset + [dict get $sram_strap_m6 offset]}]]] -number_of_straps $band_count \
  -extend_to_boundary

# Add an M5 pair just inside each edge of every channel between SRAMs. The core straps stop at the
# SRAM halos, so a channel's rails could reach M5 only through the one or two straps that fall inside
# it, and the SRAM clock buffers at the channel edges dropped up to 8 mV on those rails.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
set srams [lsort -integer -index 0 $srams]

# Note the south pins, whose tracks the new pairs must leave free in the pin band too
set pin_spans {}
foreach port [[ord::get_db_block] getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} { lappend pin_spans [list [microns [$box xMin]] [microns [$box xMax]]] }
    }
  }
}
proc clear_of_pins {low high} {
  global pin_spans
  foreach span $pin_spans {
    if {[lindex $span 1] + 0.024 > $low && [lindex $span 0] - 0.024 < $high} { return 0 }
  }
  return 1
}

# Move each pair inward from the edge in steps of the M5 track until it lies between two pins.
# pdngen centres the pair's first strap on its offset.
set strap_width [dict get $strap_m5 width]
set strap_left [expr {[microns [$core xMin]] + [dict get $strap_m5 offset]}]
set strap_pitch [dict get $strap_m5 pitch]
set pair_width [expr {2 * $strap_width + [dict get $strap_m5 spacing]}]
set channel_straps 0
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  set channel_left [expr {[microns [lindex $left 1]] + $macro_halo}]
  set channel_right [expr {[microns [lindex $right 0]] - $macro_halo}]
  if {$channel_right - $channel_left < 2 * ($channel_strap_inset + $pair_width)} continue
  foreach {x step} [list [expr {$channel_left + $channel_strap_inset}] 0.048 \
      [expr {$channel_right - $channel_strap_inset - $pair_width}] -0.048] {
    for {set tries 0} {$tries < 20} {incr tries} {
      set low [expr {$x - $strap_width / 2}]
      if {[clear_of_pins $low [expr {$low + $pair_width}]]} break
      set x [expr {$x + $step}]
    }
    if {$tries == 20} { error "pdn: no place between the pins for an M5 pair near $x um" }

    # Leave out a pair where a core pair inside the channel already lies within the clearance
    set core_pair [expr {$strap_left + round(($x - $strap_left) / $strap_pitch) * $strap_pitch}]
    if {$core_pair >= $channel_left && $core_pair + $pair_width <= $channel_right &&
        abs($core_pair - $x) < $pair_width + $channel_strap_clearance} continue
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [dict get $strap_m5 spacing] \
      -pitch $strap_pitch -offset [expr {$x - [microns [$core xMin]]}] -number_of_straps 1
    incr channel_straps
  }
}
puts "pdn: $channel_straps M5 pairs added at channel edges"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: dense M5 straps over each SRAM, tied to its M4 rails and to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $sram_strap_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
stage_report pdn
