# rwb_top constraints for the four modes, in ps and fF

source /opt/signoff/sdc.tcl

set rwb_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set rwb_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set rwb_mode $::env(SIGNOFF_MODE)
}
if {$rwb_mode ni {func bist shift capture}} {
  error "rwb_top.sdc: no mode $rwb_mode"
}

# core clock
set clk_period [expr {$rwb_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# TAP clock
create_clock -name tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# mode controls
set test_mode_value [expr {$rwb_mode in {shift capture}}]
set bist_mode_value [expr {$rwb_mode eq "bist"}]
set scan_en_value [expr {$rwb_mode eq "shift"}]

# TEST_CTRL holds test_mode and bist_mode static while a mode runs, so each mode times one value.
# Its flops have only QN, which takes the opposite level, and the whole fanout hangs behind it.
# Design-rule repair goes without any case analysis, so that it covers every mode at once.
if {![info exists ::rwb_every_mode]} {
  set_case_analysis [expr {!$test_mode_value}] [get_pins {u_ctrl.u_tap.test_mode$*/QN}]
  set_case_analysis [expr {!$bist_mode_value}] [get_pins {u_ctrl.u_tap.bist_mode$*/QN}]
}

# scan_en is low outside scan and high through a shift. Capture leaves it free, so it is timed at speed.
if {$rwb_mode ne "capture" && ![info exists ::rwb_every_mode]} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Outside scan the retiming flops hold the low level too, the first in u_ctrl and the second
# in every unit. Their only output is QN, so QN is held high. In shift they stay free, because
# OpenSTA passes no clock through a gate whose SE is held high, and that would leave the gated
# registers untimed.
if {$rwb_mode in {func bist} && ![info exists ::rwb_every_mode]} {
  set_case_analysis 1 [get_pins {u_ctrl.scan_en_q1$*/QN}]
  set_case_analysis 1 [get_pins {*.scan_en_q$*/QN}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging and header SRAMs have a typical view only, so they take 10% each way.
foreach sram {fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram/$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $sram/$sram]
}

# port budgets, from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# pixel input, from the composer next to us
set_input_delay {*}$core -max 400 [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_output_delay {*}$core -max 400 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# AXI write master, toward a distant NoC port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 550 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 550 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
set_input_delay {*}$tap -max 20000 [get_ports {tap_trst_n tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_trst_n tap_tms tap_tdi}]
# IEEE 1149.1 launches TDO and its enable on the falling edge of TCK, so their 20 ns are
# counted from that edge. The customer has still to confirm this reference edge.
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports {tap_tdo tap_tdo_en}]

# scan, 45% of the period outside
set scan_share [expr {0.45 * $clk_period}]
set_input_delay {*}$core -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# rst_n asserts asynchronously and is released through the core's reset synchroniser, which
# the tester bypasses in scan. Bound it by one core period instead of a clocked budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings. Every one goes through a request and acknowledge handshake with two-flop
# synchronisers, and the data it carries is held from before the request until the
# acknowledge. A bound of one core period keeps the data ahead of the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
