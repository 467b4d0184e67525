# Lookup engine top power grid

source flow/common.tcl
open_stage floorplan

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M5/M6 straps for the spine, M7 straps over the whole die, M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_options $strap_m8] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[strap_options $strap_m9] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts apart: pdngen's default arrays break the via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: land the M7 straps on their M6 strap pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs and tables: dense M5 straps tied to their M4 rails and to the M6 above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $action_master $table_master] -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $sram_strap_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
stage_report pdn
