# Parasitics of the routed database

source flow/common.tcl
source flow/finish.tcl
read_db $build/droute.odb

# Extract with the kit's rules, as the final stage does
extract_spef $build/eco.before.spef
