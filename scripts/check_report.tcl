# Progress and verdict of a project check

set started [clock seconds]
set failures {}

# Print a progress line with the time since the start
proc progress {text} {
  puts [format "%s: %4ds  %s" $::check_name [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

# Record a failure and carry on, so that one run lists them all
proc failure {text} {
  lappend ::failures $text
  puts "$::check_name: failure: $text"
  flush stdout
}

# Print the verdict and leave with its status
proc finish {name} {
  puts ""
  if {[llength $::failures]} {
    puts "FAIL $name ([llength $::failures] failures: [join $::failures {; }])"
    exit 1
  }
  puts "PASS $name"
  exit 0
}
