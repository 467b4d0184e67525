# Bank partition floorplan

source flow/common.tcl
source flow/pins.tcl

# Read the synthesized netlist
open_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
puts "floorplan: [llength $srams] $sram_master instances"

# Sum the area, each register at the area of its scan twin, since placement swaps them all
set cell_area 0.0
set macro_area 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF\w*_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr registers
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2 (%d registers as scan), macros %.1f um2" $cell_area $registers $macro_area]

# Pair the SRAMs of each entry. The high half (SRAM 2e+1) is the one whose spare write bits are tied low.
proc tied_low {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set spare_bit {wd_in[127]}
set entries {}
foreach inst $srams {
  set wrapper [string range [$inst getName] 0 [expr {[string last / [$inst getName]] - 1}]]
  set scope [regsub {[./][^./]*$} $wrapper ""]
  set half [expr {[tied_low $inst $spare_bit] ? "high" : "low"}]
  dict set entries $scope $half $inst
}
set entry_scopes [lsort -dictionary [dict keys $entries]]
set entry_count [llength $entry_scopes]
foreach scope $entry_scopes {
  if {![dict exists $entries $scope low] || ![dict exists $entries $scope high]} {
    error "floorplan: entry $scope lacks a low or high SRAM"
  }
}

# Size the core: the SRAM row sets the width, the area at the target utilization the height
set group_pitch [expr {2 * $sram_width + $channel_width + 2 * $macro_halo}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set core_width [snap_up [expr {$entry_count * $group_pitch - 2 * $macro_halo}] $site_width]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_height [expr {round($core_area / $core_width / $grid_step) * $grid_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_layers

# Place the SRAM row along the north edge: in each entry's group, SRAM 2e faces east and SRAM 2e+1 west
set core [$block getCoreArea]
set sram_y [expr {[microns [$core yMax]] - $sram_height}]
set entry 0
foreach scope $entry_scopes {
  set x [expr {[microns [$core xMin]] + $entry * $group_pitch}]
  set low [dict get $entries $scope low]
  set high [dict get $entries $scope high]
  place_macro -macro_name [$low getName] -location [list $x $sram_y] -orientation MY
  place_macro -macro_name [$high getName] -location [list [expr {$x + $sram_width + $channel_width}] $sram_y] -orientation R0
  puts "floorplan: entry $entry: [$low getName] MY, [$high getName] R0 at x $x"
  incr entry
}

# Keep standard cells out of a halo around each SRAM
foreach inst $srams { keep_out $inst $macro_halo }

# Insert taps and end caps, cutting the rows under the SRAMs and their halos
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order the ports west to east, with the test, clock and reset ports at the centre
set pins [pin_order $pin_sequence $centre_pins]
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "floorplan: [llength $pins] pins ordered, [llength [$block getBTerms]] ports"
}

# Spread them over the M5 tracks that the core grid's M5 straps leave free
set tracks [free_tracks $core_margin [expr {$die_width - $core_margin}] 0.012 0.048 $strap_m5 $core_margin 0.036]
spread_pins $pins $tracks south $pin_layer $pin_length 0.024

write_db $build/floorplan.odb
stage_report floorplan
