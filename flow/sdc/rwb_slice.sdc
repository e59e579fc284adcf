# rwb_slice constraints for the four modes, in ps and fF

source /opt/signoff/sdc.tcl

set rwb_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set rwb_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set rwb_mode $::env(SIGNOFF_MODE)
}
if {$rwb_mode ni {func bist shift capture}} {
  error "rwb_slice.sdc: no mode $rwb_mode"
}

# core clock
set clk_period [expr {$rwb_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode controls
set test_mode_value [expr {$rwb_mode in {shift capture}}]
set bist_mode_value [expr {$rwb_mode eq "bist"}]
set scan_en_value [expr {$rwb_mode eq "shift"}]

# TEST_CTRL holds test_mode and bist_mode static while a mode runs, so each mode times one value.
# Design-rule repair and timing views go without any, so that they cover every mode at once.
if {![info exists ::rwb_every_mode]} {
  set_case_analysis $test_mode_value [get_ports test_mode]
  set_case_analysis $bist_mode_value [get_ports bist_mode]
}

# scan_en is low outside scan and high through a shift. Capture leaves it free, so it is timed at speed.
if {$rwb_mode ne "capture" && ![info exists ::rwb_every_mode]} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Outside scan the retiming flop holds the low level too. Its only output is QN, so QN is held high.
# In shift the flop stays free, because OpenSTA passes no clock through a gate whose SE is held
# high, and that would leave the gated registers untimed.
if {$rwb_mode in {func bist} && ![info exists ::rwb_every_mode]} {
  set_case_analysis 1 [get_pins {scan_en_q$*/QN}]
}

# drivers and loads
# Views get no drivers either, because write_timing_model folds the clock's driver into every arc.
if {![info exists ::rwb_view_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
if {![info exists ::rwb_view_session]} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # The banks have a typical view only, so they take 10% each way.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]
}

# Every slice port is registered on both sides. The top's flop and wire take 600 ps
# of the period, and the slice keeps the rest for its own flop, setup and clock skew.
set outside [at_mean_arrival clk]
set top_share 600

# write port, configuration and control
set inputs [get_ports {rst_n wr_valid wr_data* wr_col* wr_word wr_line* cfg_rotation* cfg_delta_en cs_credit bist_start scan_en}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs

# drain notice, coded stream and BIST status
set outputs [get_ports {dr_valid dr_col* dr_lower cs_valid cs_data* cs_last cs_col* cs_lower cs_block cs_delta bist_done bist_fail*}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan pins pass through the top unregistered. The tester has 45% of the period and
# the top's wiring another 15%, so the slice sees 60% outside.
set scan_share [expr {0.60 * $clk_period}]
set_input_delay {*}$outside -max $scan_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
