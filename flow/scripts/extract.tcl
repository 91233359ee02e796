# PIGNUT-TDE parasitics of the routed database

source [file join [file dirname [info script]] setup.tcl]
read_stage $::env(ECO_FROM)

# extract the routed wires
# This session writes only the parasitics: extraction changes the router's patches, so the change
# stage reads the routed database afresh and these parasitics with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$::env(ECO_FROM).spef
puts "wrote $results_dir/$::env(ECO_FROM).spef"
