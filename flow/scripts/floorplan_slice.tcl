# rwb_slice floorplan: outline from the synthesized area, banks along the north edge, pins on the south edge

source $::env(RWB_SCRIPTS)/libraries.tcl
read_views_lef
suppress_message ORD 2011
read_verilog $::env(RWB_NETLIST)
link_design rwb_slice

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Cell area as placed, with every plain flop of the core as its scan twin and a tap cell about
# every 25 um of each row. Utilization counts cells, taps and macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set utilization $::env(RWB_UTILIZATION)
set tap_area_per_um2 [expr {0.108 * 0.27 / (25.0 * $row_height)}]
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_area_per_um2)}]

# Square core, never narrower than the bank row: four banks, two 20 um channels and the middle gap.
set bank_width 16.72
set bank_height 84.0
set channel 20.0
set bank_row [expr {4 * $bank_width + 2 * $channel + 4.0}]
set core_width [expr {max(sqrt($core_area), $bank_row)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The margin keeps pins clear of the rows.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, target %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# Banks in index order. The bank index is the one number in which their instance names differ.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 4} {
  error "expected four fakeram_256x128 banks, found [llength $banks]"
}
set numbers [lmap name $banks { regexp -all -inline {\d+} $name }]
set index_at -1
for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
  if {[llength [lsort -unique [lmap row $numbers { lindex $row $i }]]] == 4} {
    set index_at $i
    break
  }
}
if {$index_at < 0} {
  error "bank instance names carry no index: $banks"
}
set ranked [lsort -integer -index 0 [lmap name $banks row $numbers { list [lindex $row $index_at] $name }]]
set banks [lmap pair $ranked { lindex $pair 1 }]

# Two facing pairs along the north edge. The macro's pins sit on its west edge, so banks 0
# and 2 are mirrored to face east toward banks 1 and 3 across their channels. The y origin
# is a multiple of the M4 pitch, which puts every pin on a track.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set bank_x [list \
  $core_left \
  [expr {$core_left + ceil(($bank_width + $channel) / $site_width) * $site_width}] \
  [expr {$core_left + floor(($core_width - 2 * $bank_width - $channel) / $site_width) * $site_width}] \
  [expr {$core_right - $bank_width}]]
foreach name $banks x $bank_x orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
  puts "placed $name at [format %.3f $x] [format %.3f $bank_y] $orientation"
}

# Keep-out of 2 um around each bank, by cutting the rows there.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins on the south edge: the write port toward the west, where the broadcast comes from,
# the coded stream toward the east and the packer, control in the middle around clk.
set mid [expr {$die_width / 2}]
set span [expr {$die_width - 2 * $margin}]
set west_end [expr {$margin + 0.45 * $span}]
set east_start [expr {$margin + 0.55 * $span}]
set write_pins {}
set stream_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend write_pins "wr_data\[$bit\]"
  lappend stream_pins "cs_data\[$bit\]"
}
lappend write_pins {wr_col[0]} {wr_col[1]} {wr_col[2]} {wr_col[3]} {wr_col[4]} {wr_col[5]} wr_word {wr_line[0]} {wr_line[1]} {wr_line[2]} wr_valid
set_io_pin_constraint -region bottom:[format %.3f $margin]-[format %.3f $west_end] -group -order -pin_names $write_pins
set_io_pin_constraint -region bottom:[format %.3f $west_end]-[format %.3f $mid] -group -order \
  -pin_names {rst_n cfg_rotation[0] cfg_rotation[1] cfg_delta_en test_mode bist_mode bist_start scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] cs_credit}
set_io_pin_constraint -region bottom:[format %.3f $mid]-[format %.3f $east_start] -group -order \
  -pin_names {scan_out[0] scan_out[1] scan_out[2] scan_out[3] bist_done bist_fail[0] bist_fail[1] bist_fail[2]
    bist_fail[3] dr_valid dr_col[0] dr_col[1] dr_col[2] dr_col[3] dr_col[4] dr_col[5] dr_lower
    cs_valid cs_last cs_col[0] cs_col[1] cs_col[2] cs_col[3] cs_col[4] cs_col[5] cs_lower cs_block cs_delta}
set_io_pin_constraint -region bottom:[format %.3f $east_start]-[format %.3f [expr {$die_width - $margin}]] -group -order \
  -pin_names $stream_pins
place_pin -pin_name clk -layer M5 -location [list [expr {round($mid / 0.048) * 0.048 + 0.012}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $::env(RWB_OUT)
