# rwb_top floorplan: slices in a row along the north, the spine along the south, SRAMs at its east end

source $::env(RWB_SCRIPTS)/libraries.tcl
read_views_lef
suppress_message ORD 2011
read_verilog $::env(RWB_NETLIST)
link_design rwb_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_size {name} {
  global db dbu
  set master [$db findMaster $name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Instances of one master in index order. The index is the one number in which their names differ.
proc instances_by_index {master count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master, found [llength $names]"
  }
  if {$count == 1} {
    return $names
  }
  set numbers [lmap name $names { regexp -all -inline {\d+} $name }]
  for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
    if {[llength [lsort -unique [lmap row $numbers { lindex $row $i }]]] == $count} {
      set ranked [lsort -integer -index 0 [lmap name $names row $numbers { list [lindex $row $i] $name }]]
      return [lmap pair $ranked { lindex $pair 1 }]
    }
  }
  error "instance names of $master carry no index: $names"
}

# Outline. The slices stand in a row with 8 um channels, and the spine below them is 72 um
# tall, which holds the staging SRAMs with their halos and rows above them for the packer.
lassign [master_size rwb_slice] slice_width slice_height
set channel 8.064
set spine 72.0
set halo 2.0
set margin [expr {4 * $row_height}]
set pitch 0.192
set slice_x {}
for {set s 0} {$s < 4} {incr s} {
  lappend slice_x [expr {ceil(($margin + $s * ($slice_width + $channel)) / $pitch) * $pitch}]
}
set core_width [expr {ceil(([lindex $slice_x 3] + $slice_width - $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($spine + $halo + $slice_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Slices flush with the north edge, west to east, pins down toward the spine. Their x origin
# is on the M5 and M7 pitches, so the slices' pins and straps meet the top's tracks.
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set slice_y [expr {floor(($core_top - $slice_height) / 0.048) * 0.048}]
foreach name [instances_by_index rwb_slice 4] x $slice_x {
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
  puts "placed $name at [format %.3f $x] [format %.3f $slice_y] R0"
}

# SRAMs along the south edge at the east end. The two staging SRAMs face each other across a
# 20 um channel that holds the beat ring's wrappers, as the banks do in a slice, and the header
# SRAM stands back to back with the even one, its pins toward the packer. East of them a 20 um
# column is left for the AXI master beside its pins.
lassign [master_size fakeram7_64x256] staging_width staging_height
lassign [master_size fakeram7_256x32] header_width header_height
set axi_column 20.0
set sram_y [expr {ceil($margin / 0.048) * 0.048}]
set odd_x [expr {floor(($core_right - $axi_column - $staging_width) / $site_width) * $site_width}]
set even_x [expr {floor(($odd_x - 20.0 - $staging_width) / $site_width) * $site_width}]
set header_x [expr {floor(($even_x - 2 * $halo - $header_width) / $site_width) * $site_width}]
lassign [instances_by_index fakeram7_64x256 2] even odd
set header [instances_by_index fakeram7_256x32 1]
foreach name [list $even $odd $header] x [list $even_x $odd_x $header_x] orientation {MY R0 R0} {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  puts "placed $name at [format %.3f $x] [format %.3f $sram_y] $orientation"
}

# Keep-out of 2 um around every macro, by cutting the rows there.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins. Pixel input on the west edge and AXI on the east edge, both within the spine, APB
# and TAP on the south edge near the west end, and each slice's scan pins below that slice.
# The clock generator sits at the south-west corner, so clk and rst_n enter there.
set spine_top [expr {$margin + $spine}]
proc pins_of {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set_io_pin_constraint -region left:[format %.3f $margin]-[format %.3f $spine_top] -group -order \
  -pin_names [pins_of {pix_*}]
set_io_pin_constraint -region right:[format %.3f $margin]-[format %.3f $spine_top] -group -order \
  -pin_names [pins_of {axi_*}]
set_io_pin_constraint -region bottom:10-60 -group -order \
  -pin_names [concat [pins_of {apb_*}] irq [pins_of {tap_*}] scan_en [pins_of {scan_in\[[0-3]\] scan_out\[[0-3]\]}]]
for {set s 0} {$s < 4} {incr s} {
  set x [lindex $slice_x $s]
  set low [expr {4 * $s + 4}]
  set scan_pins {}
  for {set bit $low} {$bit < $low + 4} {incr bit} {
    lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region bottom:[format %.3f [expr {$x + 0.6 * $slice_width}]]-[format %.3f [expr {$x + 0.8 * $slice_width}]] \
    -group -order -pin_names $scan_pins
}
place_pin -pin_name clk -layer M5 -location [list [expr {2.0 * 0.048 * 50 + 0.012}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {2.0 * 0.048 * 60 + 0.012}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(RWB_OUT)
