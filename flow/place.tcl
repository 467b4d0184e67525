# Global placement with scan

source flow/common.tcl
source flow/scan.tcl
open_stage pdn

# Swap every register for its scan twin ahead of placement, so the placer sees its area
scan_swap

# Hold the level's anchors in place during global placement, where it has any
set anchored {}
if {[file exists flow/$level/anchors.tcl]} {
  source flow/$level/anchors.tcl
  set anchored [place_anchors]
}

# Place globally, timing-driven
global_placement -timing_driven -density $place_density
foreach inst $anchored { $inst setPlacementStatus PLACED }

# Stitch the chains by location, then legalise
scan_stitch $scan_chains $scan_chain_limit $scan_band $scan_first_port
detailed_placement
check_placement
check_constraints

estimate_parasitics -placement
write_db $build/place.odb
stage_report place
