# Final database, DEF, netlist and parasitics of the routed slice, and its timing at both corners

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
set out_dir [file dirname $::env(RWB_OUT)]

# Database and DEF go out ahead of extraction, which drops the router's patches.
write_def $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v
write_db $::env(RWB_OUT)

# ASAP7 has one set of extraction rules, which both corners take.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/final.spef

read_corner_views
set ::clock_tree_built 1
set ::rwb_every_mode 1
read_mode_sdc func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
report_corners "routed"
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
report_design_area
puts [format "final: %d slew, %d capacitance violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
