# Detailed routing from the global routes, M2 to M6

read_db $::env(RWB_IN)
set report_dir [file dirname $::env(RWB_OUT)]

set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

write_db $::env(RWB_OUT)
