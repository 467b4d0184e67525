# Parasitics of the routed database

source flow/common.tcl
read_db $build/droute.odb

# Extract with the kit's rules, as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco.before.spef
