#!/bin/bash
# Synthesis of one level
set -euo pipefail

level=$1
shift
root=$(pwd)
build=$root/build/$level
orfs=$build/orfs
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

orfs_make() {
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$orfs" NUM_CORES=8 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" "$@"
}

# Write the SRAM Liberty copies that every later step reads
python3 scripts/sram_liberty.py --out build/kit

# Run Yosys through the platform's scripts, from scratch
echo "synth: $level: yosys"
rm -rf "$orfs"
orfs_make do-yosys-canonicalize do-yosys "$@"
results=$orfs/results/asap7/$level/base
cp "$results/1_2_yosys.v" "$build/synth.v"

# Record the kit files and cell choices for the later stages
echo "synth: $level: kit settings"
{
  echo "# Kit settings of $level, written by flow/synth.sh"
  orfs_make print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES \
    print-FAST_LIB_FILES print-TYPICAL_LIB_FILES print-DONT_USE_CELLS print-TAP_CELL_NAME print-PLACE_SITE \
    print-MAKE_TRACKS print-SET_RC_TCL print-HOLD_BUF_CELL "$@" |
    sed -n 's/^\([A-Z_]*\): *\(.*\)$/set ::env(\1) {\2}/p'
} > "$build/kit.tcl"

# Report the cell count and area
stat=$orfs/reports/asap7/$level/base/synth_stat.txt
cp "$stat" "$build/synth_stat.txt"
echo "synth: $level: $(grep -E " cells$" "$stat" | tail -1)"
