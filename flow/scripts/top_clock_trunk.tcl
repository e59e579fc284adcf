# Slice clock trunk of the top, sourced by cts.tcl once the register tree is built
#
# The slices' clk pins stand in a row along the top of the spine, symmetric about the outline's
# centre. An H of large buffers from the clk pin reaches all four at one latency. Its nets get wide
# wires on M6 and M7 and are routed ahead of the rest (trunk_route.tcl).

set trunk_master [[ord::get_db] findMaster $::env(RWB_TRUNK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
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

# The spine's tree is deeper than a slice's, so the slices' side of the H may start with delay
# stages of its own after the spine's tap at the centre.
set side_feed $centre_net
for {set i 1} {$i <= $::env(RWB_TRUNK_SLICE_DELAY)} {incr i} {
  set side_feed [trunk_buffer $trunk_master slice_trunk_delay_$i $centre_x [expr {$trunk_y - $i * $dbu}] $side_feed]
}

set index 0
foreach side_x [list $west_x $east_x] pair [list [lrange $slices 0 1] [lrange $slices 2 3]] side {west east} {
  set side_net [trunk_wire slice_trunk_$side $side_feed $centre_x $trunk_y $side_x $trunk_y]
  foreach entry $pair {
    lassign $entry inst x
    set leaf_net [trunk_wire slice_trunk_leaf_$index $side_net $side_x $trunk_y $x $trunk_y]
    [$inst findITerm clk] connect $leaf_net
    puts [format "%s clk on %s" [$inst getName] [$leaf_net getName]]
    incr index
  }
}

# Buffers that placement put on the clk net go, since its loads move to the spine's own root.
proc remove_net_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match slice_trunk_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    remove_net_buffers $out
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}
remove_net_buffers $clock_net

# The spine's registers, clock gates and SRAMs get a root of their own at their centroid, fed from
# the end of the centre run, and the tree builder starts from there. The delay chain that balances
# them against the slices goes between the two once the tree is built.
set root_inst [$block findInst slice_trunk_root]
set spine_loads [lmap iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq $root_inst || ![$iterm isInputSignal]} continue
  set iterm
}]
set sum_x 0
set sum_y 0
foreach iterm $spine_loads {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set spine_x [expr {round($sum_x / [llength $spine_loads])}]
set spine_y [expr {round($sum_y / [llength $spine_loads])}]
set spine_net [trunk_buffer $trunk_master spine_clock_root $spine_x $spine_y $centre_net]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $spine_net
}
set spine_root_pin [sta::find_pin spine_clock_root/Y]
puts [format "spine clock root at %.1f %.1f um: %d loads from the clk pin" \
  [expr {$spine_x / double($dbu)}] [expr {$spine_y / double($dbu)}] [llength $spine_loads]]
set tree_roots [list $spine_root_pin]

# The spine is a band about eight times as wide as it is tall. On it the tree builder's H, which
# cuts the region along x and y in turn, left leaf-level regions of 75 by 13 um and nets of its
# last level up to 148 um long; the spine's registers spread over 144 ps. With RWB_SPINE_TAPS
# set, the spine gets a trunk of its own along the band instead: a binary tree of large buffers
# on the wide trunk wires from the root at the band's middle to that many taps at equal spacing,
# each tap takes the loads in its stretch of the band, and the builder makes one tree a tap.
set spine_taps {}
if {[info exists ::env(RWB_SPINE_TAPS)] && $::env(RWB_SPINE_TAPS) > 1} {
  set tap_count $::env(RWB_SPINE_TAPS)
  set levels [expr {round(log($tap_count) / log(2))}]
  if {1 << $levels != $tap_count} {
    error "RWB_SPINE_TAPS must be a power of two, not $tap_count"
  }
  set xs [lmap iterm $spine_loads {lindex [$iterm getAvgXY] 1}]
  set band_x0 [tcl::mathfunc::min {*}$xs]
  set band_x1 [tcl::mathfunc::max {*}$xs]
  set band_width [expr {$band_x1 - $band_x0}]
  set band_centre [expr {($band_x0 + $band_x1) / 2}]
  set root_inst [$block findInst spine_clock_root]
  $root_inst setLocation [expr {$band_centre - [$trunk_master getWidth] / 2}] \
    [expr {$spine_y - [$trunk_master getHeight] / 2}]
  foreach iterm $spine_loads {
    $iterm disconnect
  }
  # tap centres, west to east, and the nets that feed them
  set feeds [list [list $band_centre $spine_net]]
  for {set level 1} {$level <= $levels} {incr level} {
    set offset [expr {$band_width / double(1 << ($level + 1))}]
    set next {}
    foreach feed $feeds {
      lassign $feed x net
      foreach side {-1 1} {
        set branch_x [expr {round($x + $side * $offset)}]
        set name slice_trunk_spine_${level}_[llength $next]
        lappend next [list $branch_x [trunk_wire $name $net $x $spine_y $branch_x $spine_y]]
      }
    }
    set feeds $next
  }
  set index 0
  foreach feed $feeds {
    lassign $feed x net
    lappend spine_taps [list $x [trunk_buffer $trunk_master spine_tap_$index $x [expr {$spine_y + $dbu}] $net]]
    incr index
  }
  set stretch [expr {$band_width / double($tap_count)}]
  foreach iterm $spine_loads {
    set x [lindex [$iterm getAvgXY] 1]
    set tap [expr {min($tap_count - 1, int(($x - $band_x0) / $stretch))}]
    $iterm connect [lindex $spine_taps $tap 1]
  }
  set tree_roots {}
  for {set index 0} {$index < $tap_count} {incr index} {
    lappend tree_roots [sta::find_pin spine_tap_$index/Y]
  }
  puts [format "spine trunk: %d taps %.1f um apart over %.1f to %.1f um" $tap_count \
    [expr {$stretch / $dbu}] [expr {$band_x0 / double($dbu)}] [expr {$band_x1 / double($dbu)}]]
}

# The tree builder starts from a clock's sources, so for the tree alone the clock is defined at
# the spine's root, or at its taps.
set period [get_property [lindex [all_clocks] 0] period]
create_clock -name clk -period $period $tree_roots
