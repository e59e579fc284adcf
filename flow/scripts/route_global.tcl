# Global routing to M6, then timing and hold on the routes

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
read_corner_views
read_tree_sdc
set_estimate_rc
set_dont_use $::env(RWB_DONT_USE)

# Signals from M2 and the clock from M4, each up to M6. The power straps on M5 and M6 take their
# own share of those layers, so the router keeps a quarter of every layer in reserve as the platform does.
set_global_routing_layer_adjustment M2-$::env(RWB_MAX_LAYER) 0.25

# The top's spine is dense, and its detailed routing spent most of its time on M2 and M3 near
# the pins, so the top keeps more of those layers in reserve.
if {[info exists ::env(RWB_LAYER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(RWB_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set report_dir [file dirname $::env(RWB_OUT)]
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 30 -verbose

estimate_with_trunk -global_routing
read_tree_sdc
report_corners "global route"

# Misses that the routes reveal are mended here, where the router can still follow.
set setup_short [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(RWB_SETUP_MARGIN) / 2.0}]
set hold_short [expr {[sta::worst_slack_cmd min] < 0}]
set slew_repair [info exists ::env(RWB_SLEW_MARGIN)]
if {$setup_short || $hold_short || $slew_repair} {
  global_route -start_incremental
  if {$slew_repair} {
    repair_design -slew_margin $::env(RWB_SLEW_MARGIN) -cap_margin $::env(RWB_SLEW_MARGIN)
  } else {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(RWB_SETUP_MARGIN) -repair_tns 100
  repair_hold -hold_margin $::env(RWB_HOLD_MARGIN)

  # Timing repair can leave a long net on a weak driver after design repair. On the second
  # routed slice one BUFx2 drove 214 um of wire and ten loads, at 0.44 ns of slew.
  if {$slew_repair} {
    repair_design -slew_margin $::env(RWB_SLEW_MARGIN) -cap_margin $::env(RWB_SLEW_MARGIN)
  } else {
    repair_design
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
  estimate_with_trunk -global_routing
  read_tree_sdc
  report_corners "after repair"
}
report_design_area
write_endpoint_slacks [file dirname $::env(RWB_OUT)]/slacks/global_route

write_db $::env(RWB_OUT)
