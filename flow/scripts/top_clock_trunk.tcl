# Slice clock trunk of the top, sourced by cts.tcl once the register tree is built
#
# The slices' clk pins stand in a row along the top of the spine, symmetric about the outline's
# centre. An H of buffers from the clk pin reaches all four at one latency, and a delay chain in
# front of the register tree then matches the spine's registers to the slices' own registers.

set trunk_master [[ord::get_db] findMaster $::env(RWB_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(RWB_CLOCK_BUFFER)]
set span [expr {round($::env(RWB_TRUNK_SPAN) * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]

proc pin_location {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Buffer centred on a point, driving a new net
proc trunk_buffer {master name x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers every span or less along an L from one point to another, first along y, then x
proc trunk_wire {name input x0 y0 x1 y1} {
  global span trunk_master
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $span)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [trunk_buffer $trunk_master ${name}_$i $x $y $net]
  }
  return $net
}

# geometry
set slices [lsort -integer -index 1 [lmap inst $trunk_sinks {
  list $inst [lindex [pin_location [$inst findITerm clk]] 0]
}]]
if {[llength $slices] != 4} {
  error "the trunk expects four slices, found [llength $slices]"
}
set pin_y [tcl::mathfunc::min {*}[lmap entry $slices {lindex [pin_location [[lindex $entry 0] findITerm clk]] 1}]]
set trunk_y [expr {$pin_y - 2 * $dbu}]
set xs [lmap entry $slices {lindex $entry 1}]
set centre_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2 * $dbu}]

# The root buffer sits at the clk pin, so that the port drives one short wire.
set root_net [trunk_buffer $trunk_master slice_trunk_root $port_x $port_y $clock_net]
set centre_net [trunk_wire slice_trunk_centre $root_net $port_x $port_y $centre_x $trunk_y]
set index 0
foreach side_x [list $west_x $east_x] pair [list [lrange $slices 0 1] [lrange $slices 2 3]] side {west east} {
  set side_net [trunk_wire slice_trunk_$side $centre_net $centre_x $trunk_y $side_x $trunk_y]
  foreach entry $pair {
    lassign $entry inst x
    set leaf_net [trunk_wire slice_trunk_leaf_$index $side_net $side_x $trunk_y $x $trunk_y]
    [$inst findITerm clk] connect $leaf_net
    puts [format "%s clk on %s" [$inst getName] [$leaf_net getName]]
    incr index
  }
}

# The slices' own latency, midway between the earliest and the latest register, from the
# slow view's clock tree arcs
proc slice_latency {} {
  set text [read [set file [open $::env(RWB_SLICE_VIEWS)/rwb_slice_SS.lib]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $kind in the slice's slow view"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}
set internal [slice_latency]

# Mean rising arrival at the slow corner over a list of clock pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "slow" && [string match "*clock prop*" [$path tag]]} {
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
        break
      }
    }
    $paths finish
  }
  if {!$count} {
    error "no clock arrival found"
  }
  expr {$sum / $count}
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![string match */ICG* $cell] && ![string match */fakeram* $cell] && ![string match */rwb_slice $cell]} {
    lappend register_pins $pin
  }
}
set slice_pins [lmap entry $slices {sta::find_pin [[lindex $entry 0] getName]/clk}]

proc balance {} {
  global register_pins slice_pins internal
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set spine [mean_arrival $register_pins]
  set pins [mean_arrival $slice_pins]
  puts [format "clock balance: spine registers %.1f ps, slice pins %.1f ps, slice registers %.1f ps" \
    $spine $pins [expr {$pins + $internal}]]
  expr {$pins + $internal - $spine}
}

# Delay chain in front of the register tree: every load of the clk net but the trunk's root
# moves behind it.
set root_inst [$block findInst slice_trunk_root]
set tree_inputs [lmap iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq $root_inst || ![$iterm isInputSignal]} continue
  set iterm
}]
set chain_net [odb::dbNet_create $block register_tree_delay_net]
$chain_net setSigType CLOCK
foreach iterm $tree_inputs {
  $iterm disconnect
  $iterm connect $chain_net
}
set stage_x $port_x
set stage_y [expr {$port_y + 2 * $dbu}]
set stages 0
set driver [odb::dbInst_create $block $delay_master register_tree_delay_$stages]
$driver setLocation $stage_x $stage_y
$driver setPlacementStatus PLACED
[$driver findITerm A] connect $clock_net
[$driver findITerm Y] connect $chain_net
proc add_stage {} {
  global block clock_net root_inst delay_master stage_x stage_y stages
  incr stages
  set head [lindex [lmap iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $root_inst || ![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  set net [odb::dbNet_create $block register_tree_delay_net_$stages]
  $net setSigType CLOCK
  $head disconnect
  $head connect $net
  set stage [odb::dbInst_create $block $delay_master register_tree_delay_$stages]
  $stage setLocation $stage_x [expr {$stage_y + $stages * [$delay_master getHeight]}]
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect $clock_net
  [$stage findITerm Y] connect $net
}

# One stage shows what a stage is worth, and the rest go in together. The chain stops within
# half a stage of the slices.
set gap [balance]
if {$gap > 0} {
  add_stage
  set next [balance]
  set step [expr {max(5.0, $gap - $next)}]
  set gap $next
  set more [expr {int(round($gap / $step))}]
  if {$more > 0} {
    for {set i 0} {$i < min($more, 40)} {incr i} {
      add_stage
    }
    set gap [balance]
  }
}
puts [format "clock balance: %d delay stages, slices later than the spine by %.1f ps" [expr {$stages + 1}] $gap]
