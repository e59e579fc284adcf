# The top's slice trunk on wide M6 and M7 wires, routed ahead of every other net, and the register
# tree's delay chain balanced again on the trunk's extraction

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
read_corner_views
set ::clock_tree_built 1
set ::rwb_every_mode 1
read_mode_sdc func
set_estimate_rc
set_dont_use $::env(RWB_DONT_USE)
set block [ord::get_db_block]
set out_dir [file dirname $::env(RWB_OUT)]
regsub {\.odb(\.partial)?$} $::env(RWB_OUT) {} stem

# trunk nets, the clk port's own included, and the spine's root net where the spine has taps
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach net [$block getNets] {
  if {[string match slice_trunk_*_net [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {[$block findInst spine_tap_0] ne "NULL"} {
  lappend trunk_nets [[[$block findInst spine_clock_root] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {[string match slice_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "trunk: [llength $trunk_nets] nets"

# Five times the least width, the next one that M6 and M7 allow. Only these nets are routed here,
# so they may take M6 and M7 whatever their loads. The detailed router keeps this spacing from a
# trunk wire as if the wire had the layer's own width: at 0.096 um it put signals on the second
# track from the trunk's centre line, 0.032 um from its edge, where the LEF asks 0.072 um, and at
# 0.128 um on the third. The top's spacing stage after the ECO (wide_spacing.tcl) routes such
# signals again. The global router stops (GRT-0228) when one edge's usage reaches
# 40 times its capacity, and where the five stacked buffers of the centre's delay chain meet the
# trunk that edge holds few tracks: 1005 of 800 at 0.192 um, and 808 at 0.128 um once the
# buffers were legalised a little apart, so 0.096 um. Wider spacing did not keep the trunk's load
# from growing in detailed routing anyway: the net after the slices' delay stages went from 28 fF
# on this extraction to 47 fF on the third routed top and 49 fF on the fourth (less coupling to
# neighbours, more ground from the wires crossing above and below), about 27 ps at the slices.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.096 M7 0.096}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route [lmap net $trunk_nets {$net getName}]
global_route -verbose

# The detailed router follows the guides on M6 and M7 and needs the layers below only to reach
# the buffers' pins.
set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M6-M7
detailed_route -verbose 0
source $::env(RWB_SCRIPTS)/route_ahead.tcl
keep_routed_ahead $trunk_nets $stem $out_dir trunk

# Balance on the extracted trunk and the placement estimates of every other net
source $::env(RWB_SCRIPTS)/clock_balance.tcl
set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)
proc trunk_gap {} {
  estimate_with_trunk -placement
  clock_gap
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set feed_net [[[$block findInst spine_clock_root] findITerm A] getNet]
while {[string match register_tree_delay_* [[driver_of $feed_net] getName]]} {
  set feed_net [[[driver_of $feed_net] findITerm A] getNet]
}
set head [chain_head $feed_net]
if {$head ne "NULL"} {
  lassign [$head getLocation] chain_x chain_y
} else {
  lassign [[[lindex [lmap iterm [$feed_net getITerms] {
    if {![$iterm isInputSignal] || [string match slice_trunk_* [[$iterm getInst] getName]]} continue
    set iterm
  }] 0] getInst] getLocation] chain_x chain_y
}
set stages_before [chain_length $feed_net]
balance_chain $feed_net $chain_x $chain_y $::env(RWB_BALANCE_TOLERANCE) trunk_gap

# A changed chain leaves the feed net's extraction with pins it no longer has, so from here on
# that net is estimated like the rest until the whole top is routed.
if {[chain_length $feed_net] != $stages_before} {
  set names [open $stem.nets w]
  foreach net $trunk_nets {
    if {$net ne $feed_net} {
      puts $names [$net getName]
    }
  }
  close $names
  exec python3 $::env(RWB_SCRIPTS)/spef_nets.py $stem.all.spef $stem.nets $::env(RWB_TRUNK_SPEF) 2>@1
  puts "trunk: [$feed_net getName] left to the estimates, since the chain changed"
}
file delete $stem.all.spef

detailed_placement
check_placement
estimate_with_trunk -placement
report_corners "trunk routed"
write_db $::env(RWB_OUT)
