# Lookup engine top floorplan

source flow/common.tcl
source flow/pins.tcl

# Read the synthesized netlist
open_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master, in the dictionary order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}
set partitions [instances_of $partition_master]
set actions [instances_of $action_master]
set tables [instances_of $table_master]
puts "floorplan: [llength $partitions] partitions, [llength $actions] action SRAMs, [llength $tables] indirection tables"
if {[llength $partitions] != 4 || [llength $actions] % 2 || [llength $tables] != 2} {
  error "floorplan: expected 4 partitions, an even number of action SRAMs and 2 tables"
}
set west_actions [lrange $actions 0 [expr {[llength $actions] / 2 - 1}]]
set east_actions [lrange $actions [expr {[llength $actions] / 2}] end]
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
lassign [size_of [lindex $actions 0]] action_width action_height
lassign [size_of [lindex $tables 0]] table_width table_height

# Choose the channel: the smallest that leaves two halos between neighbours and makes the
# partition pitch a whole number of M7 pitches
set m7_pitch [dict get $strap_m7 pitch]
set partition_pitch [expr {ceil(($partition_width + 2 * $macro_halo) / $m7_pitch) * $m7_pitch}]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > $partition_channel_max} { error "floorplan: channel $channel um over $partition_channel_max um" }
puts [format "floorplan: channel %.3f um, partition pitch %.3f um (%d M7 pitches)" $channel $partition_pitch \
  [expr {round($partition_pitch / $m7_pitch)}]]

# Size the core: the macro row sets the width, the spine adds to the height
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_count [expr {[llength $actions] + [llength $partitions]}]
set core_width [snap_up [expr {[llength $actions] * $action_width + [llength $partitions] * $partition_width \
  + ($row_count - 1) * $channel}] [microns [$site getWidth]]]
set core_height [expr {$partition_height + $spine_height}]
if {$action_height + $macro_halo > $core_height} { error "floorplan: the action SRAMs do not fit the core height" }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_layers

# Place the row along the north edge: the west action SRAMs mirrored (pins east), the four
# partitions, the east action SRAMs (pins west)
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set bottom [microns [$core yMin]]
set x $left
foreach action $west_actions {
  place_macro -macro_name [$action getName] -location [list $x [expr {$top - $action_height}]] -orientation MY
  set x [expr {$x + $action_width + $channel}]
}
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x [expr {$top - $partition_height}]] -orientation R0
  puts "floorplan: [$partition getName] at x $x"
  set x [expr {$x + $partition_width + $channel}]
}
foreach action $east_actions {
  place_macro -macro_name [$action getName] -location [list $x [expr {$top - $action_height}]] -orientation R0
  set x [expr {$x + $action_width + $channel}]
}

# Place the indirection tables at the spine centre, pins facing each other across the front end
set centre [expr {($left + $right) / 2}]
set table_y [expr {$bottom + ($spine_height - $table_height) / 2}]
place_macro -macro_name [[lindex $tables 0] getName] \
  -location [list [expr {$centre - $table_gap / 2 - $table_width}] $table_y] -orientation MY
place_macro -macro_name [[lindex $tables 1] getName] \
  -location [list [expr {$centre + $table_gap / 2}] $table_y] -orientation R0

# Keep standard cells out of a halo around each macro
foreach inst [concat $partitions $actions $tables] { keep_out $inst $macro_halo }

# Insert taps and end caps, cutting the rows under the macros and their halos
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# West edge: AHB-Lite and test pins, north to south, below the west action SRAMs
set west_top [expr {$top - $action_height - $macro_halo}]
set west_tracks [lreverse [free_tracks $core_margin $west_top 0.012 $west_pitch]]
set west_pins [pin_order $west_sequence]
spread_pins $west_pins [lrange $west_tracks 0 [expr {[llength $west_pins] - 1}]] west $west_layer $pin_length 0.024

# South edge: both pipes around the centre, clk and rst_n between them, clear of the M5 straps
set south_tracks [free_tracks [expr {$centre - $south_span / 2}] [expr {$centre + $south_span / 2}] \
  0.012 0.048 $strap_m5 $core_margin 0.036]
set south_pins [pin_order $south_sequence $south_centre]
spread_pins $south_pins $south_tracks south $south_layer $pin_length 0.024

set placed [expr {[llength $west_pins] + [llength $south_pins]}]
set ports 0
foreach bterm [$block getBTerms] { incr ports }
if {$placed != $ports} { error "floorplan: $placed pins placed of $ports ports" }

write_db $build/floorplan.odb
stage_report floorplan
