#!/bin/bash
# GDS of one level, merged by KLayout from the final DEF
set -euo pipefail

level=$1
shift
build=build/$level
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}

# Read the kit's LEF list from the level's settings
lefs=$(sed -n 's/^set ::env(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$/\2/p' "$build/kit.tcl")

# Write a technology file with absolute LEF paths, so that the DEF finds every cell's vias
echo "gds: $level: technology file"
"$python" "${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files $lefs --reference-dir "$build"

# Merge the cell layouts, and the hardened blocks' given on the command line, into the DEF
echo "gds: $level: merge"
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
cells="$cells $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"

# The kit's SRAM and register file models are LEF only, and stay empty cells in the GDS.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" \
  -rd in_files="$cells" -rd seal_file="" -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py"
test -s "$build/final.gds"
echo "gds: $level: $build/final.gds written"
