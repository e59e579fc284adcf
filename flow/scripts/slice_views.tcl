# Timing view of the routed slice for the top, one corner a session

source $::env(RWB_SCRIPTS)/libraries.tcl
read_db $::env(RWB_IN)
set corner $::env(RWB_CORNER)
read_views_liberty $corner

# The view carries no case analysis, drivers or derates, since the top applies its own.
# Its clock latency is the routed tree's.
set ::clock_tree_built 1
set ::rwb_every_mode 1
set ::rwb_view_session 1
read_mode_sdc func
set_propagated_clock [all_clocks]
read_spef $::env(RWB_SPEF)

write_timing_model -library_name rwb_slice_$corner -cell_name rwb_slice $::env(RWB_OUT)
