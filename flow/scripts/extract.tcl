# Parasitics of a routed database, in a session of its own since extraction drops the router's patches

read_db $::env(RWB_IN)
set kit $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RWB_SPEF)
