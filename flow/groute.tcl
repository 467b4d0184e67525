# Global route and timing repair on its parasitics

source flow/common.tcl
open_stage cts

# Leave more of M2 and M3 to pin access and the detailed router, where the cells' pins and the
# SRAM pins crowd; the platform's flat 0.25 would route the lower layers fuller.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

# Route on each layer's resistance where the level asks for it, which keeps the top's long spine
# nets off M2 and M3
set route_options {}
if {[info exists groute_resistance_aware] && $groute_resistance_aware} { lappend route_options -resistance_aware }

# Route, to time the tree on global-route parasitics before repair
pin_access
global_route -allow_congestion {*}$route_options

# Read the constraints again with the tree built, so the port budgets count from the mean
# arrival on global-route parasitics. Parasitics are estimated again after the SDC because
# set_load, read after them, is timed wrongly until then.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
check_constraints
puts "groute: before repair, setup WNS slow [slack_ps max slow] ps, hold WNS fast [slack_ps min fast] ps"

# Legalise, letting a cell move further where repair put it over a macro. The default window of
# 27 um is narrower than the action SRAMs.
proc legalize {} {
  if {[catch detailed_placement message]} {
    puts "groute: detailed placement failed ($message), trying again with a wider window"
    detailed_placement -max_displacement {2000 400}
  }
}

# Repair hold with the kit's delay cells freed
proc repair_hold {} {
  global groute_hold_margin hold_buffer_percent
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Legalise and route again from scratch
proc route_again {} {
  global build route_options
  legalize
  tee -variable ::route_log [list global_route -congestion_report_file $build/groute.congestion.rpt \
    -allow_congestion -verbose {*}$route_options]
  check_placement
  estimate_parasitics -global_routing
}

# Repair slew, capacitance, setup and hold on placement parasitics, then legalise and route again
# from scratch. On global-route parasitics the repair of the top's 865 failing endpoints made no
# progress in 25 minutes, and legalising inside an incremental route crashed the router.
estimate_parasitics -placement

# Repair slew and capacitance with 10% to spare, or the level's own slew margin. The partition of
# run 12 left one pin 0.4 ps over its 320 ps slew limit once extracted.
set margin [expr {[info exists groute_slew_margin] ? $groute_slew_margin : 10}]
repair_design -slew_margin $margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
route_again

# Repair hold once more where global-route parasitics show a miss that placement parasitics hid
# (the top lost about 60 ps of hold between them in run 14)
set hold_routed [slack_ps min fast]
if {$hold_routed < 0} {
  puts "groute: hold WNS fast $hold_routed ps on global-route parasitics, repairing again"
  repair_hold
  route_again
}

# Repair slew once more on global-route parasitics, with the same margin, where the level asks for
# it. Placement parasitics put the top's 64-load select net in the merge at 177 ps (run 24), global
# route at 282 ps and extraction at 326.5 ps against 320, so only the ECO stage found it, and its
# detailed route of the one buffered net took 2 h on the routed top.
if {[info exists groute_routed_slew_repair] && $groute_routed_slew_repair} {
  proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { lappend masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
  }
  set masters_before [cell_masters]
  repair_design -slew_margin $margin -cap_margin 10
  set masters_after [cell_masters]
  set added [expr {([llength $masters_after] - [llength $masters_before]) / 2}]
  set changed [expr {$masters_after ne $masters_before}]
  puts "groute: slew repair on global-route parasitics added $added cells, cells changed: $changed"
  if {$changed} { route_again }
}
write_guides $build/groute.guide
write_db $build/groute.odb
stage_report groute

# Add the overflow of each layer to the stage report
set lines {}
set overflow ""
foreach line [split $route_log \n] {
  if {[regexp {^\s*(M\d|Total)\s+\d+\s+\d+\s+(\S+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer usage horizontal vertical total]} {
    lappend lines [format "route %-5s usage %6.2f %%  overflow %d (max %d horizontal, %d vertical)" \
      $layer $usage $total $horizontal $vertical]
    if {$layer eq "Total"} { set overflow $total }
  }
}
if {$overflow eq ""} { error "groute: no congestion table in the router's output" }
set handle [open $build/groute.rpt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Fail the stage on any overflow, after its database and reports are written
if {$overflow > 0} { error "groute: $overflow overflowing edges" }
