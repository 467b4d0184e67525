# Drop of both rails on a placed database

set start [clock seconds]
proc progress {text} { puts "grid_drop: \[[expr {[clock seconds] - $::start}] s\] $text" }
proc need {path} {
  if {![file isfile $path]} { error "grid_drop: missing file $path" }
  return $path
}
set level $::env(LEVEL)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]
set_thread_count $threads
set database [need $::env(GRID_DB)]
set power_table $::env(GRID_POWER)
source [need build/$level/kit.tcl]
source flow/$level/settings.tcl

# Timer power of every instance, in a session of its own, because analyze_power_grid adds its
# own estimate to the set power of cells that have a Liberty view
if {[info exists ::env(GRID_STEP)] && $::env(GRID_STEP) eq "power"} {

  # Read the typical views: the kit's cells, the SRAM copies without internal power, and the partition at the top
  suppress_message STA 1212
  foreach library $::env(TYPICAL_LIB_FILES) { read_liberty [need $library] }
  if {[info exists partition_master]} { read_liberty [need build/$partition_master/views/${partition_master}_typical.lib] }
  read_db $database
  progress "read $database"

  # Set vectorless activity as in the flat analysis: data inputs toggle in half the cycles, resets and scan data stay still
  set ::env(SIGNOFF_MODE) func
  read_sdc [need constraints/${level}_func.sdc]
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set_power_activity -input -activity 0.5
  set_power_activity -input_ports [get_ports -quiet {rst_n hresetn scan_in*}] -activity 0.0

  # Write one row an instance, in watts
  file mkdir [file dirname $power_table]
  set table [open $power_table w]
  puts $table "instance\tcell\ttotal_w"
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $watts] \t]
    set total [expr {$total + $watts}]
  }
  close $table
  progress [format "timer power %.1f mW, written to %s" [expr {$total * 1e3}] $power_table]
  exit 0
}

# Analyse with no Liberty loaded, so that the grid draws only the power set below
if {[llength [sta::get_libs -quiet *]]} { error "grid_drop: a Liberty library is loaded, which would add to the cells' power" }
set sources_file [need $::env(GRID_SOURCES)]
set output $::env(GRID_OUT)
file mkdir $output
set supply 0.7
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $database"

# Read the cell power. Sign-off's table of the workload activity is used where a sign-off run has
# written one, because the vectorless spread puts about twice sign-off's current into the front end
# at the spine centre's south edge. The timer table, scaled by GRID_CELL_MW, is the fallback.
set activity_table build/signoff/$level/power/instances.tsv
set vectorless [expr {![file isfile $activity_table]}]
if {!$vectorless} { set power_table $activity_table }
set handle [open [need $power_table]]
set header [split [gets $handle] \t]
set column [lsearch -exact $header total_w]
if {[lindex $header 0] ne "instance" || $column < 0} { error "grid_drop: $power_table has no instance and total_w columns" }
array set cell_power {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields $column]
  if {![string is double -strict $watts]} { error "grid_drop: $power_table: cannot read the line '$line'" }
  set cell_power([string map {\\ {}} [lindex $fields 0]]) $watts
}
close $handle
progress "read [array size cell_power] instance powers from $power_table"

# SRAM estimates and the drop limit from the level's locked limits
set macro_mw {}
set handle [open [need signoff/$level.limits.toml]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} { dict set macro_mw $master $value }
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} { set limit_pct $value }
}
close $handle

# Partitions draw the in-place power of the last virus run (46.3 mW each) at their pins
set partition_mw [expr {[info exists ::env(GRID_PARTITION_MW)] ? $::env(GRID_PARTITION_MW) : 46.3}]

# Power of every instance, the same on both rails. With the timer table, GRID_CELL_MW scales the
# level's own cells to a measured total, such as the virus run's, keeping the vectorless spread.
set cell_total 0.0
set macro_total 0.0
set powers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists partition_master] && $master eq $partition_master} {
    set macro_watts [expr {$partition_mw / 1e3}]
    set watts 0.0
  } else {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists cell_power($name)]} { error "grid_drop: $power_table has no row for $name" }
    set watts $cell_power($name)
    set macro_watts [expr {[dict exists $macro_mw $master] ? [dict get $macro_mw $master] / 1e3 : 0.0}]
  }
  set cell_total [expr {$cell_total + $watts}]
  set macro_total [expr {$macro_total + $macro_watts}]
  lappend powers [$inst getName] $watts $macro_watts
}
set scale 1.0
if {$vectorless && [info exists ::env(GRID_CELL_MW)] && $::env(GRID_CELL_MW) ne ""} {
  set scale [expr {$::env(GRID_CELL_MW) / 1e3 / $cell_total}]
  progress [format "cells scaled by %.3f from %.1f mW" $scale [expr {$cell_total * 1e3}]]
  set cell_total [expr {$cell_total * $scale}]
}
foreach {name watts macro_watts} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale + $macro_watts}]
}
set total_mw [expr {($cell_total + $macro_total) * 1e3}]
set power_text [format "%.1f mW, cells %.1f, partitions and SRAM estimates %.1f, so %.1f mA a rail" \
  $total_mw [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$total_mw / $supply}]]
progress "power $power_text"

# Wire resistance
# Give M8 and M9 the sheet resistance of M7, as sign-off does because the database holds none for
# them. The extraction rules' values, 16% and 11% lower, read 0.08% below sign-off on both rails.
source scripts/grid_resistance.tcl
set sheet [[[ord::get_db_tech] findLayer M7] getResistance]
grid_resistance $::env(SET_RC_TCL) $sheet
progress [format "M8 and M9 at %.3f ohm a square" $sheet]

# Sources: each point of the sign-off file as a square as wide as the M9 strap under it, the box
# sign-off feeds each bump over. A 0.1 um square read 0.2 to 0.4 mV more on every cell.
source scripts/supply_sources.tcl
set source_size [dict get $strap_m9 width]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {[catch {supply_sources $sources_file $net} points]} { error "grid_drop: $points" }
  set handle [open $output/$net.sources w]
  set count 0
  foreach {layer x y} $points {
    puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $source_size [expr {$net eq "VDD" ? $supply : 0.0}]]
    incr count
  }
  close $handle
  progress "$net: $count sources, each a $source_size um square"
}

# Median of a list of drops
proc median {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Each rail: the worst instance, the median over instances, the median in the spine centre at the
# top, and the worst pin of each partition
set over {}
set lines [list "grid_drop: $level, $database" "grid_drop: sources $sources_file" "grid_drop: cell power $power_table" \
  "grid_drop: power $power_text"]
foreach net {VDD VSS} {
  progress "$net: solving"
  check_power_grid -net $net -error_file $output/$net.connectivity.rpt
  file delete $output/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $output/$net.sources -voltage_file $output/$net.voltage.csv \
    -error_file $output/$net.errors.rpt
  array unset worst_of
  set handle [open [need $output/$net.voltage.csv]]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![info exists worst_of($inst)] || $drop > [lindex $worst_of($inst) 0]} { set worst_of($inst) [list $drop $x $y] }
  }
  close $handle
  if {[array size worst_of] == 0} { error "grid_drop: $output/$net.voltage.csv has no terminal" }

  set drops {}
  set centre {}
  set partitions {}
  set worst {0 0 0 {}}
  foreach inst [array names worst_of] {
    lassign $worst_of($inst) drop x y
    lappend drops $drop
    if {[info exists spine_height] && abs($x - [[$block getDieArea] xMax] / 2.0 / $dbu) < 75 && $y < $spine_height} {
      lappend centre $drop
    }
    if {[info exists partition_master] && [[[$block findInst $inst] getMaster] getName] eq $partition_master} {
      lappend partitions [format "%s %.3f%%" $inst [expr {100 * $drop / $supply}]]
    }
    if {$drop > [lindex $worst 0]} { set worst [list $drop $x $y $inst] }
  }
  lassign $worst drop x y inst
  if {100 * $drop / $supply > $limit_pct} { lappend over $net }
  lappend lines [format "grid_drop: %s worst %.2f mV, %.3f%% (limit %.1f%%) at (%.1f, %.1f) %s" \
    $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $limit_pct $x $y $inst]
  lappend lines [format "grid_drop: %s median %.3f%% over %d instances" $net [expr {100 * [median $drops] / $supply}] \
    [llength $drops]]
  if {[llength $centre]} {
    lappend lines [format "grid_drop: %s median %.3f%% over %d instances in the spine centre" $net \
      [expr {100 * [median $centre] / $supply}] [llength $centre]]
  }
  if {[llength $partitions]} { lappend lines "grid_drop: $net partition pins, worst: [join [lsort $partitions] {, }]" }
}
set handle [open $output/grid_drop.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
progress "written to $output/grid_drop.rpt"

# Fail over the limit, after the report is written
if {[llength $over]} {
  puts "FAIL grid_drop: [join $over { and }] over the $limit_pct% limit"
  exit 1
}
puts "PASS grid_drop: both rails within the $limit_pct% limit"
