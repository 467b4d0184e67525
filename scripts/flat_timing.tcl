# Flat timing of the lookup engine

set check_name flat
source [file join [file dirname [info script]] check_report.tcl]

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} { return $::env(FLAT_$name) }
  return $default
}

# Run a command and return its messages, failing on any warning or error that matches a pattern,
# except those that an optional proc explains
proc run_checked {label pattern command {explained ""}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { append text "\nError: $message" }
  set bad 0
  foreach line [split $text \n] {
    if {[regexp -nocase $pattern $line]} {
      if {$explained ne "" && [$explained $line]} {
        puts "  $label: $line (the top leaves this partition port open)"
        continue
      }
      incr bad
      if {$bad <= 20} { puts "  $label: $line" }
    }
  }
  if {$bad} { failure "$label gave $bad messages ([string trim [lindex [split [string trim $text] \n] 0]] ...)" }
  return [list $status $text]
}

# Pin or port of a name that a report printed, whose brackets may be part of an instance name
proc find_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [get_pins -quiet $candidate]
    if {$object eq ""} { set object [get_ports -quiet $candidate] }
    if {[llength $object] == 1} { return $object }
  }
  return ""
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set out [setting OUT build/checks_flat/$mode.$corner]
file mkdir $out
if {![info exists check_name]} { set check_name flat_timing }
set name "$check_name $mode $corner"
if {$corner ni {slow fast}} { failure "corner '$corner' is neither slow nor fast"; finish $name }
if {$mode ni {func shift}} { failure "mode '$mode' is neither func nor shift"; finish $name }
sta::set_thread_count [setting THREADS 2]

# Inputs of the session
set top_netlist [setting TOP_NETLIST build/acl_engine/final.v]
set bank_netlist [setting BANK_NETLIST build/acl_bank/final.v]
set top_spef [setting TOP_SPEF build/acl_engine/final.spef]
set bank_spef [setting BANK_SPEF build/acl_bank/final.spef]
set parasitics [expr {$top_spef ne "none" || $bank_spef ne "none"}]
set inputs [list $top_netlist $bank_netlist build/acl_engine/kit.tcl build/acl_bank/kit.tcl \
  constraints/acl_engine_$mode.sdc]
foreach spef [list $top_spef $bank_spef] { if {$spef ne "none"} { lappend inputs $spef } }
progress "mode $mode, corner $corner, netlists $top_netlist and $bank_netlist"
if {$parasitics} {
  progress "parasitics $top_spef (top) and $bank_spef (each partition)"
} else {
  progress "parasitics: none, every figure of this run is without wire load or wire delay"
}
foreach file $inputs {
  if {![file readable $file]} { failure "missing input $file" }
}
if {[llength $failures]} { finish $name }

# Stop on any error of the tools or the script, as a failure
set status [catch {
  # Collect the cell and SRAM Liberty of both levels, without the partition's own timing view
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set libraries {}
  foreach level {acl_engine acl_bank} {
    source build/$level/kit.tcl
    foreach library $::env($variable) {
      if {[string match */views/acl_bank_* $library]} continue
      if {$library ni $libraries} { lappend libraries $library }
    }
  }

  # Mend the clock gate's enabled fall arc in a copy of each sequential library. Its 'when'
  # condition makes OpenSTA pass no clock edge through a gate whose test enable is held at 1,
  # so the registers behind every clock gate would go untimed in shift mode.
  set library_folder build/checks_flat/liberty
  file mkdir $library_folder
  set timing_libraries {}
  foreach library $libraries {
    if {![file readable $library]} { failure "missing Liberty $library"; continue }
    if {![string match *_SEQ_* [file tail $library]]} { lappend timing_libraries $library; continue }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set copy $library_folder/[file tail $library]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    progress "mended $count clock gate arcs in $copy"
    lappend timing_libraries $copy
  }
  if {[llength $failures]} { finish $name }

  # Read the Liberty of the corner
  suppress_msg 1111 1212
  foreach library $timing_libraries {
    run_checked "read_liberty" {^(Error|Warning)} [list read_liberty $library]
  }
  progress "read [llength $timing_libraries] Liberty files"

  # Read both netlists and link the top
  run_checked "read_verilog" {^(Error|Warning)} [list read_verilog $top_netlist]
  run_checked "read_verilog" {^(Error|Warning)} [list read_verilog $bank_netlist]
  lassign [run_checked "link_design" {^(Error|Warning)} {link_design acl_engine}] status
  if {$status} { finish $name }
  set banks {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "acl_bank"} { lappend banks [get_full_name $instance] }
  }
  set banks [lsort $banks]
  set expected [setting BANKS {u_bank0 u_bank1 u_bank2 u_bank3}]
  if {$banks ne [lsort $expected]} { failure "partition instances are {$banks}, expected {$expected}" }
  set leaf_cells [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]
  progress "linked acl_engine: partitions $banks, $leaf_cells leaf cells"

  # A partition's parasitics name its ports. A port that the top leaves open has no net in the
  # flat design, which the reader reports; that warning is explained only for an output pin of
  # a partition instance that has no net.
  proc open_partition_port {line} {
    if {![regexp {Warning 1655: .* (\S+) not connected to net (\S+)\.} $line -> port net]} { return 0 }
    set pin [lindex [get_pins -quiet $net] 0]
    if {$pin eq "" || ![$pin is_hierarchical] || [get_property $pin direction] ne "output"} { return 0 }
    if {[get_property [$pin instance] ref_name] ne "acl_bank"} { return 0 }
    return [expr {[$pin net] eq "NULL"}]
  }

  # Read the top's parasitics and each partition's, under its instance path
  proc read_parasitics {file path} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      set command [list read_spef $file]
    } else {
      set command [list read_spef -path $path $file]
    }
    run_checked "read_spef $path" {^(Error|Warning)} $command [expr {$path eq "" ? "" : "open_partition_port"}]
    sta::set_path_divider /
  }
  proc read_all_parasitics {} {
    global top_spef bank_spef
    if {$top_spef ne "none"} { read_parasitics $top_spef "" }
    if {$bank_spef ne "none"} {
      foreach path [setting SPEF_PATHS $::banks] { read_parasitics $bank_spef $path }
    }
  }
  if {$parasitics} {
    read_all_parasitics
    progress "read parasitics"
  }

  # Read the mode's constraints as sign-off reads them, with the clock tree built
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::clock_tree_built 1
  set sdc constraints/acl_engine_$mode.sdc
  run_checked "read_sdc" {^(Error|Warning)|not found} [list source $sdc]
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  progress "read $sdc, clocks [lmap clock [all_clocks] {get_name $clock}] propagated"

  if {[llength $failures]} { finish $name }

  # Read the parasitics again, because the SDC's loads are not seen by nets whose reduced
  # model was made when the SDC asked for the mean clock arrival
  if {$parasitics} {
    read_all_parasitics
    progress "read parasitics again after the constraints"

    # Check that every net with a driver and a load has its parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set handle [open $out/annotation.rpt w]
    puts $handle $text
    close $handle
    # Drivers of unloaded nets (unused inputs, the tree's dummy loads) carry nothing to time.
    # A partly annotated driver has loads that its parasitics do not reach.
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      failure "report_parasitic_annotation gave no counts, see $out/annotation.rpt"
    } else {
      set section none
      set missing {}
      set partly {}
      foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        if {![regexp {^ (\S.*)$} $line -> driver]} continue
        if {$section eq "partial"} {
          lappend partly $driver
          continue
        }
        set object [find_pin $driver]
        if {$object eq "" || [llength [get_fanout -from $object -pin_levels 1 -flat]] > 1} { lappend missing $driver }
      }
      if {[llength $missing]} {
        failure "[llength $missing] drivers of loaded nets have no parasitics ([lrange $missing 0 4] ...), see $out/annotation.rpt"
      }
      if {[llength $partly]} {
        failure "[llength $partly] drivers have loads without parasitics ([lrange $partly 0 4] ...), see $out/annotation.rpt"
      }
      if {![llength $missing] && ![llength $partly]} {
        progress "every driver of a loaded net has parasitics ($unannotated unloaded drivers have none)"
      }
    }
  }

  # Check the constraints for unclocked registers, unconstrained inputs and outputs, and loops
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set handle [open $out/check_setup.rpt w]
  puts $handle $text
  close $handle
  if {$text ne ""} {
    failure "check_setup is not clean, see $out/check_setup.rpt ([lindex [split $text \n] 0])"
  } else {
    progress "check_setup is clean"
  }

  # Accept an unconstrained endpoint only when every start of its fan-in is a port. Every port
  # has a delay (checked above), so such an endpoint is cut by one of the mode's exceptions.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set cut 0
  set open_endpoints {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set endpoint [find_pin [string trim $line]]
    set starts [expr {$endpoint eq "" ? {} : [get_fanin -to $endpoint -startpoints_only -flat]}]
    set internal [lsearch -all -inline -not [lmap start $starts { expr {[get_ports -quiet [get_full_name $start]] ne ""} }] 1]
    if {[llength $starts] && ![llength $internal]} {
      incr cut
    } else {
      lappend open_endpoints [string trim $line]
    }
  }
  if {[llength $open_endpoints]} {
    failure "[llength $open_endpoints] unconstrained endpoints with a start that is not a port ([lrange $open_endpoints 0 4] ...)"
  }
  progress "$cut unconstrained endpoints, each fed only from ports that an exception cuts"
  if {[info exists ::flat_load_only]} break

  # Worst slack of each path group, as report_checks gives it
  proc group_slacks {delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -format slack_only -digits 1
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text \n] {
      if {![regexp {^(\S.*\S)\s+(-?[0-9.]+)$} [string trim $line] -> group value]} continue
      if {![dict exists $slacks $group] || $value < [dict get $slacks $group]} { dict set slacks $group $value }
    }
    if {![regexp {Group\s+Slack} $text]} { failure "report_checks -path_delay $delay gave no slack table" }
    return $slacks
  }

  # Summarise each group, worst slack and total negative slack at each endpoint
  set notes {}
  set lines [list "Flat timing of acl_engine, mode $mode, corner $corner"]
  lappend lines "netlists: $top_netlist, $bank_netlist"
  if {$parasitics} {
    lappend lines "parasitics: $top_spef, and $bank_spef under [join $banks {, }]"
  } else {
    lappend lines "parasitics: none (no wire load or wire delay)"
  }
  lappend lines "" [format "%-22s %-6s %12s %12s %10s" group check "worst (ps)" "TNS (ps)" violations]
  foreach delay {max min} check {setup hold} {
    set slacks [group_slacks $delay]
    if {![dict size $slacks]} { failure "$check: no path group in report_checks" }

    # Sort the failing endpoints into report_checks' path groups, and check that the worst slack
    # of each agrees with its report
    set worst {}
    set totals {}
    set counts {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                        -slack_max 0] {
      if {[$path_end is_path_delay]} {
        set group "path delay"
      } elseif {[$path_end is_gated_clock]} {
        set group "gated clock"
      } elseif {[$path_end check_role] in {recovery removal}} {
        set group asynchronous
      } else {
        set group [get_name [$path_end target_clk]]
      }
      set slack [get_property $path_end slack]
      dict incr counts $group
      dict set totals $group [expr {([dict exists $totals $group] ? [dict get $totals $group] : 0) + $slack}]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
    }
    # A search for every failing endpoint can find a worse path than report_checks' own search,
    # under a path delay exception for one. Take the worse, and fail where report_checks is worse,
    # because failing endpoints were then missed.
    dict for {group slack} $worst {
      if {![dict exists $slacks $group] || [dict get $slacks $group] < $slack - 0.1} {
        failure "$check: failing endpoints of group '$group' do not match report_checks"
      } elseif {$slack < [dict get $slacks $group] - 0.1} {
        set slack [format %.1f $slack]
        set note "$check: worst slack of group '$group' is $slack ps over all endpoints, [dict get $slacks $group] ps in report_checks"
        progress $note
        lappend notes "note: $note"
        dict set slacks $group $slack
      }
    }
    dict for {group slack} $slacks {
      set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
      set total [expr {[dict exists $totals $group] ? [dict get $totals $group] : 0.0}]
      lappend lines [format "%-22s %-6s %12.1f %12.1f %10d" $group $check $slack $total $count]
      if {$slack < 0} { failure "$check slack of $group is $slack ps" }
    }
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $out/$check.rpt
  }
  progress "timed every path group"

  # Owner of a pin: the partition instance that holds it, or the top
  proc owner {pin} {
    set name [get_full_name $pin]
    foreach bank $::banks { if {[string match $bank/* $name]} { return $bank } }
    return top
  }

  # Find the worst paths through the partitions' ports that start and end in different levels
  set boundary [get_pins [lmap bank $banks { string cat $bank /* }]]
  foreach delay {max min} check {setup hold} {
    lappend lines "" "10 worst $check paths across a partition boundary"
    lappend lines [format "%10s  %-9s %-9s %s" "slack (ps)" from to "startpoint -> endpoint"]
    set count 0
    foreach path_end [lrange [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 \
                                -endpoint_path_count 1 -sort_by_slack] 0 9] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set from [owner $start]
      set to [owner $end]
      if {$from eq $to} {
        failure "$check path through a partition port stays in $from: [get_full_name $start] -> [get_full_name $end]"
      }
      lappend lines [format "%10.1f  %-9s %-9s %s -> %s" [get_property $path_end slack] $from $to \
                       [get_full_name $start] [get_full_name $end]]
      incr count
    }
    if {!$count} { failure "no $check path crosses a partition boundary" }
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/boundary_$check.rpt
  }
  progress "listed the worst paths across the partition boundaries"

  # Write the summary
  lappend lines "" "total negative slack: setup [format %.1f [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]]}]] ps, hold [format %.1f [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]]}]] ps"
  if {[llength $notes]} { lappend lines "" {*}$notes }
  set handle [open $out/summary.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
} message]
if {$status == 1} { failure "stopped: [lindex [split $message \n] 0]" }
if {$status != 3} { finish $name }
