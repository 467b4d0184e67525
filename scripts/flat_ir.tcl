# Flat static IR drop of the top and its partitions

set build build/checks_ir
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
set start [clock seconds]
file mkdir $build

proc need {path} {
  if {![file isfile $path]} { error "flat_ir: missing file $path" }
  return $path
}
proc progress {text} { puts "flat_ir: \[[expr {[clock seconds] - $::start}] s\] $text" }
proc plain {name} { string map {\\ {}} $name }

# Kit of each level, as written by synthesis
foreach level {acl_bank acl_engine} {
  source [need build/$level/kit.tcl]
  set kit($level,lefs) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set kit($level,typical) $::env(TYPICAL_LIB_FILES)
  set kit($level,rc) $::env(SET_RC_TCL)
}

# Typical Liberty of the level: the kit's cells, and the SRAM copies without internal power
proc typical_libraries {level} {
  set libraries [lsearch -all -inline -not -glob $::kit(acl_bank,typical) */build/kit/*]
  lappend libraries {*}[lsort [glob -nocomplain build/kit/*.lib]]
  if {$level eq "acl_engine"} { lappend libraries build/acl_bank/views/acl_bank_typical.lib }
  foreach library $libraries { need $library }
  return $libraries
}

# Instance power of one level
if {[info exists ::env(IR_POWER_LEVEL)]} {
  set level $::env(IR_POWER_LEVEL)
  set database [need $::env(IR_DB)]
  progress "power of $level from $database"
  suppress_message STA 1212
  foreach library [typical_libraries $level] { read_liberty $library }
  read_db $database
  if {[info exists ::env(IR_DEF_OUT)]} {
    write_def $::env(IR_DEF_OUT)
    progress "wrote $::env(IR_DEF_OUT)"
  }

  # Hold the test inputs at their functional values, as sign-off's func mode does
  set ::env(SIGNOFF_MODE) func
  read_sdc [need constraints/${level}_func.sdc]
  source $kit($level,rc)
  estimate_parasitics -placement

  # Vectorless activity: data inputs and SRAM outputs toggle in half the cycles, resets and
  # scan data stay still. This stands in for the workload's activity until sign-off has its table.
  set_power_activity -input -activity 0.5
  set_power_activity -input_ports [get_ports -quiet {rst_n hresetn scan_in*}] -activity 0.0
  set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]]
  set macros [concat {*}[lmap master $masters { get_cells -filter "ref_name == $master" }]]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  set_power_activity -pins $macro_outputs -activity 0.5
  progress "activity 0.5 on [llength $macro_outputs] outputs of [llength $macros] macros"

  # Write one row an instance, in watts
  set table [open $build/$level.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  set count 0
  foreach inst [get_cells *] {
    set parts [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $parts] != 4} { error "flat_ir: no power for [get_full_name $inst]" }
    puts $table [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] {*}$parts] \t]
    set total [expr {$total + [lindex $parts 3]}]
    incr count
  }
  close $table
  progress [format "power of %s: %d instances, %.2f mW (SRAMs without their estimate), written to %s" \
    $level $count [expr {$total * 1e3}] $build/$level.instances.tsv]
  exit 0
}

# Inputs of the analysis
set top_layout [need $::env(IR_TOP_DEF)]
set bank_layout [need $::env(IR_BANK_DEF)]
set output [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : $build}]
file mkdir $output
set supply 0.7
set virus_scale 1.25
set limit_pct 3.0

# Top layout with every cell and SRAM view, the partition's abstract included
progress "top layout $top_layout"
read_lef [need [lindex $kit(acl_engine,lefs) 0]]
foreach lef [lsort -unique [concat [lrange $kit(acl_engine,lefs) 1 end] [lrange $kit(acl_bank,lefs) 1 end]]] {
  read_lef [need $lef]
}
read_def $top_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source flow/acl_engine/settings.tcl

# Partition layout in a database of its own
progress "partition layout $bank_layout"
set bank_db [odb::dbDatabase_create]
odb::read_lef $bank_db [need [lindex $kit(acl_bank,lefs) 0]]
foreach lef [lrange $kit(acl_bank,lefs) 1 end] { odb::read_lef $bank_db [need $lef] }
odb::read_def [$bank_db getTech] $bank_layout
set bank [[$bank_db getChip] getBlock]
if {[$bank getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} { error "flat_ir: the layouts differ in units" }
set dbu [$block getDbUnitsPerMicron]

# Partition copies in the top
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [list [$inst getName] $inst] }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] { lindex $pair 1 }]
if {[llength $partitions] == 0} { error "flat_ir: no $partition_master instance in $top_layout" }
set bank_die [$bank getDieArea]
set bank_master [[lindex $partitions 0] getMaster]
if {[$bank_die dx] != [$bank_master getWidth] || [$bank_die dy] != [$bank_master getHeight]} {
  error "flat_ir: the partition layout ([$bank_die dx] x [$bank_die dy]) is not the size of its abstract"
}

# Leave out the M6-to-M7 vias over one partition, to show that the check fails on such a grid
if {[info exists ::env(IR_CUT_LANDING)] && $::env(IR_CUT_LANDING) ne ""} {
  set victim [$block findInst $::env(IR_CUT_LANDING)]
  if {$victim eq "NULL"} { error "flat_ir: no instance $::env(IR_CUT_LANDING)" }
  set box [$victim getBBox]
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        lassign [$wire getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
  progress "bad input: $removed M6-to-M7 vias removed over $::env(IR_CUT_LANDING)"
}

# Orientations without rotation, as mirror flags in x and y
array set mirror {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
proc orient_of {flags} {
  foreach {name value} [array get ::mirror] { if {$value eq $flags} { return $name } }
}

# Copy the partition's cells and supply wires into the top, once a copy
foreach partition $partitions {
  set name [$partition getName]
  set orient [$partition getOrient]
  if {![info exists mirror($orient)]} { error "flat_ir: $name is placed in $orient, which the flattening does not handle" }
  lassign $mirror($orient) flip_x flip_y
  set box [$partition getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$bank_die dx]
  set height [$bank_die dy]
  set map_x [expr {$flip_x ? "$x0 + $width - \$x" : "$x0 + \$x"}]
  set map_y [expr {$flip_y ? "$y0 + $height - \$y" : "$y0 + \$y"}]
  progress "flattening $name at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) $orient"

  # Cells, each at its place in the top
  set count 0
  foreach inst [$bank getInsts] {
    set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
    if {$master eq "NULL"} { error "flat_ir: no LEF for [[$inst getMaster] getName]" }
    set copy [odb::dbInst_create $block $master "$name/[$inst getName]"]
    set cell_flags $mirror([$inst getOrient])
    $copy setOrient [orient_of [list [expr {[lindex $cell_flags 0] ^ $flip_x}] [expr {[lindex $cell_flags 1] ^ $flip_y}]]]
    set cell [$inst getBBox]
    set x [$cell xMin]; set xa [expr $map_x]
    set x [$cell xMax]; set xb [expr $map_x]
    set y [$cell yMin]; set ya [expr $map_y]
    set y [$cell yMax]; set yb [expr $map_y]
    $copy setLocation [expr {min($xa, $xb)}] [expr {min($ya, $yb)}]
    $copy setPlacementStatus FIRM
    incr count
  }

  # Vias of the partition, mirrored with it
  foreach via [$bank getVias] {
    set key [$via getName]
    if {[info exists copied($name,$key)]} continue
    set new_via [$block findVia "${partition_master}_${orient}_$key"]
    if {$new_via eq "NULL"} {
      set new_via [odb::dbVia_create $block "${partition_master}_${orient}_$key"]
      foreach shape [$via getBoxes] {
        set xs [list [$shape xMin] [$shape xMax]]
        set ys [list [$shape yMin] [$shape yMax]]
        if {$flip_x} { set xs [lmap v $xs {expr {-$v}}] }
        if {$flip_y} { set ys [lmap v $ys {expr {-$v}}] }
        odb::dbBox_create $new_via [$tech findLayer [[$shape getTechLayer] getName]] \
          [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
      }
    }
    set copied($name,$key) $new_via
  }

  # Supply wires and vias
  set shapes 0
  foreach net {VDD VSS} {
    set target [$block findNet $net]
    if {$target eq "NULL"} { error "flat_ir: the top has no net $net" }
    set source [$bank findNet $net]
    if {$source eq "NULL"} { error "flat_ir: the partition has no net $net" }
    foreach swire [$source getSWires] {
      set new_swire [odb::dbSWire_create $target ROUTED]
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          lassign [$wire getViaXY] x y
          set at_x [expr $map_x]
          set at_y [expr $map_y]
          if {[$wire getBlockVia] ne "NULL"} {
            odb::dbSBox_create $new_swire $copied($name,[[$wire getBlockVia] getName]) $at_x $at_y [$wire getWireShapeType]
          } else {
            odb::dbSBox_create $new_swire [$tech findVia [[$wire getTechVia] getName]] $at_x $at_y [$wire getWireShapeType]
          }
        } else {
          set x [$wire xMin]; set xa [expr $map_x]
          set x [$wire xMax]; set xb [expr $map_x]
          set y [$wire yMin]; set ya [expr $map_y]
          set y [$wire yMax]; set yb [expr $map_y]
          odb::dbSBox_create $new_swire [$tech findLayer [[$wire getTechLayer] getName]] \
            [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] \
            [$wire getWireShapeType]
        }
        incr shapes
      }
    }
  }
  progress "flattened $name: $count cells, $shapes supply shapes"
}
set partition_names [lmap partition $partitions { $partition getName }]
foreach partition $partitions { odb::dbInst_destroy $partition }
odb::dbDatabase_destroy $bank_db

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set instances [llength [$block getInsts]]
progress "flat database: $instances instances"

# Instance power: sign-off's table of each level where a whole run has written one, else this script's
proc power_table {level} {
  set signoff build/signoff/$level/power/instances.tsv
  if {[file isfile $signoff]} {
    set ::power_source($level) "$signoff (sign-off's, workload activity)"
  } else {
    set signoff [need $::build/$level.instances.tsv]
    set ::power_source($level) "$signoff (vectorless activity, sign-off has written no table)"
  }
  progress "power of $level: $::power_source($level)"
  return $signoff
}
proc read_power {path} {
  set rows {}
  set handle [open $path]
  set header [gets $handle]
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
    error "flat_ir: $path has no instance and total_w columns"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "flat_ir: $path: cannot read the line '$line'"
    }
    lappend rows [lindex $fields 0] [lindex $fields 5]
  }
  close $handle
  return $rows
}

# SRAMs count with the specification's estimates
set macro_mw {}
foreach limits [lsort [glob signoff/*.limits.toml]] {
  set handle [open $limits]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} { dict set macro_mw $master $value }
  }
  close $handle
}
if {[dict size $macro_mw] == 0} { error "flat_ir: no macro_mw estimate in signoff/*.limits.toml" }

# Per-instance power in watts, with the instance names of the flat database
array set power {}
foreach {inst watts} [read_power [power_table acl_engine]] {
  if {$inst in $partition_names} continue
  set power($inst) $watts
}
set bank_rows [read_power [power_table acl_bank]]
foreach partition $partition_names {
  foreach {inst watts} $bank_rows { set power($partition/$inst) $watts }
}

# Every cell with a function must have a row, and every row a cell
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAP)}
set missing {}
set macro_total 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![info exists power($name)]} {
    if {![regexp $physical $master]} { lappend missing $name }
    continue
  }
  set watts $power($name)
  unset power($name)
  set cell_total [expr {$cell_total + $watts}]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] / 1e3}]
    set macro_total [expr {$macro_total + [dict get $macro_mw $master] / 1e3}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $virus_scale}]
}
if {[llength $missing]} {
  error "flat_ir: [llength $missing] instances have no power, for example [lrange $missing 0 4]"
}
if {[array size power]} {
  error "flat_ir: [array size power] power rows name no instance of the layout, for example [lrange [array names power] 0 4]"
}
set virus_w [expr {$cell_total + $macro_total}]
progress [format "virus power %.1f mW (cells %.1f, SRAM estimates %.1f), analysed at %.2f times: %.1f mW, %.1f mA a rail" \
  [expr {$virus_w * 1e3}] [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] $virus_scale \
  [expr {$virus_w * $virus_scale * 1e3}] [expr {$virus_w * $virus_scale / $supply * 1e3}]]

# Wire resistance. Load no Liberty here, because analyze_power_grid adds its own power estimate to
# the figure set above for every cell with a Liberty view (174 cells of the top and 46 of each
# partition in run 21, 50 to 140 uW each).
if {[llength [sta::get_libs -quiet *]]} { error "flat_ir: a Liberty library is loaded, which would add to the cells' power" }
source scripts/grid_resistance.tcl
grid_resistance $kit(acl_engine,rc)

# Bumps: the top's sign-off sources, each a square as wide as the M9 strap of its net under it
source scripts/supply_sources.tcl
set sources_file [need signoff/acl_engine.sources.toml]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { dict lappend straps $net $wire }
    }
  }
  if {[llength [dict get $straps $net]] == 0} { error "flat_ir: no M9 strap on $net" }
}
set left_out {}
if {[info exists ::env(IR_DROP_BUMPS)] && $::env(IR_DROP_BUMPS) ne ""} {
  set left_out $::env(IR_DROP_BUMPS)
  if {[llength $left_out] != 4} { error "flat_ir: IR_DROP_BUMPS must be x1 y1 x2 y2 in microns" }
}
set bumps {VDD {} VSS {}}
set dropped 0
foreach net {VDD VSS} {
  if {[catch {supply_sources $sources_file $net} points]} { error "flat_ir: $points" }
  foreach {layer x y} $points {
    if {$layer ne "M9"} { error "flat_ir: the $net source at ($x, $y) is on $layer, not M9" }
    if {[llength $left_out] == 4} {
      lassign $left_out x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { incr dropped; continue }
    }
    set strap_width ""
    foreach wire [dict get $straps $net] {
      if {$x * $dbu < [$wire xMin] || $x * $dbu > [$wire xMax] || $y * $dbu < [$wire yMin] || $y * $dbu > [$wire yMax]} continue
      set strap_width [expr {[$wire getDX] / double($dbu)}]
      break
    }
    if {$strap_width eq ""} { error "flat_ir: the $net source at ($x, $y) lies on no $net M9 strap" }
    dict lappend bumps $net [list $x $y $strap_width]
  }
}
if {$dropped} { progress "bad input: $dropped bumps left out in ($left_out)" }

# Each rail from its own bumps, each a square as wide as the strap under it unless IR_BUMP_SIZE
# gives the side of a pad in microns
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set handle [open $output/$net.sources w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y size
    if {[info exists ::env(IR_BUMP_SIZE)] && $::env(IR_BUMP_SIZE) ne ""} { set size $::env(IR_BUMP_SIZE) }
    puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  set bump_note [format "%d VDD and %d VSS bumps, each a %.2f um square on its M9 strap" \
    [llength [dict get $bumps VDD]] [llength [dict get $bumps VSS]] $size]
  close $handle
  progress "$net: [llength [dict get $bumps $net]] bumps, written to $output/$net.sources"
}

# Connectivity, then the drop of each rail
set results {}
foreach net {VDD VSS} {
  progress "$net: checking the grid"
  check_power_grid -net $net -error_file $output/$net.connectivity.rpt
  progress "$net: solving"
  file delete $output/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $output/$net.sources -voltage_file $output/$net.voltage.csv \
    -error_file $output/$net.errors.rpt

  # Worst instance of each level, from the tool's voltage of every supply terminal
  set handle [open [need $output/$net.voltage.csv]]
  set header [gets $handle]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "flat_ir: $output/$net.voltage.csv has an unknown header '$header'"
  }
  set worst {}
  set terminals 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "flat_ir: $output/$net.voltage.csv: cannot read the line '$line'"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set level [lindex [split [plain $inst] /] 0]
    if {$level ni $partition_names || [string first / [plain $inst]] < 0} { set level acl_engine }
    if {![dict exists $worst $level] || $drop > [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $drop [plain $inst] $x $y]
    }
    incr terminals
  }
  close $handle
  if {$terminals == 0} { error "flat_ir: $output/$net.voltage.csv has no terminal" }
  dict set results $net $worst
  progress "$net: $terminals terminals read"
}

# Report: worst drop of each rail and level, against 3% of the supply at 1.25 times the virus current
set lines [list "Flat static IR drop, top and partitions together" \
  "top layout       $top_layout" "partition layout $bank_layout" \
  "power of top     $power_source(acl_engine)" "power of bank    $power_source(acl_bank)" \
  [format "virus power      %.1f mW (cells %.1f, SRAM estimates %.1f)" [expr {$virus_w * 1e3}] [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}]] \
  [format "analysed current %.1f mA a rail (%.2f times the virus)" [expr {$virus_w * $virus_scale / $supply * 1e3}] $virus_scale] \
  "sources          $bump_note" \
  "resistance       the platform's, M8 8.4e-3 and M9 8.9e-3 from the extraction rules" \
  [format "limit            %.1f%% of %.2f V = %.1f mV" $limit_pct $supply [expr {$limit_pct / 100 * $supply * 1e3}]] \
  "" [format "%-4s %-11s %9s %7s %19s  %s" rail level "drop mV" "%" "x, y um" instance]]
set verdict PASS
foreach net {VDD VSS} {
  set rail_worst 0.0
  foreach level [lsort -dictionary [dict keys [dict get $results $net]]] {
    lassign [dict get $results $net $level] drop inst x y
    lappend lines [format "%-4s %-11s %9.2f %7.3f %19s  %s" $net $level [expr {$drop * 1e3}] \
      [expr {100 * $drop / $supply}] [format "%.2f, %.2f" $x $y] $inst]
    set rail_worst [expr {max($rail_worst, $drop)}]
  }
  set pct [expr {100 * $rail_worst / $supply}]
  lappend lines [format "%-4s worst %.2f mV, %.3f%% of %.2f V (%.3f%% at the virus current): %s" $net \
    [expr {$rail_worst * 1e3}] $pct $supply [expr {$pct / $virus_scale}] [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]]
  if {$pct > $limit_pct} { set verdict FAIL }
}
lappend lines "" "runtime [expr {[clock seconds] - $start}] s, $threads threads" "FLAT IR $verdict"
set handle [open $output/flat_ir.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
