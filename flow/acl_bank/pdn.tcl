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
