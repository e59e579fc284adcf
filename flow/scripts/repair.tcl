# Timing repair after the clock tree: setup at SS, then hold at FF

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
read_corner_views

read_tree_sdc
set_estimate_rc
set_dont_use $::env(RWB_DONT_USE)
estimate_with_trunk -placement
read_tree_sdc
report_corners "before repair"

# A level may ask for slew and capacitance margin, since detailed routes load long nets more
# than the estimates do.
if {[info exists ::env(RWB_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(RWB_SLEW_MARGIN) -cap_margin $::env(RWB_SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(RWB_SETUP_MARGIN) -repair_tns 100
report_corners "after setup repair"

# Hold buffers go in last, and setup stays met while they do.
repair_hold -hold_margin $::env(RWB_HOLD_MARGIN) -max_buffer_percent 40
report_corners "after hold repair"

detailed_placement
check_placement
estimate_with_trunk -placement
read_tree_sdc
report_corners "legal"
report_design_area
write_endpoint_slacks [file dirname $::env(RWB_OUT)]/slacks/repair

write_db $::env(RWB_OUT)
