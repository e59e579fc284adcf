# Clock tree of a level: the slice's from the clk pin at the middle of its south edge, the top's
# from the clk pin at its southwest corner

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
read_corner_views
set ::rwb_every_mode 1
read_mode_sdc func
set_estimate_rc
set_dont_use $::env(RWB_DONT_USE)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers around them. Take their clock pins off and hang them on the register tree afterwards.
# The top's slices come off too, for a trunk of their own.
set trunk_masters {}
if {[info exists ::env(RWB_CLOCK_TRUNK)]} {
  set trunk_masters $::env(RWB_CLOCK_TRUNK_MASTERS)
}
set banks {}
set trunk_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[[$inst getMaster] getName] in $trunk_masters} {
    lappend trunk_sinks $inst
  } else {
    lappend banks $inst [$iterm getNet]
  }
  $iterm disconnect
}

if {[info exists ::env(RWB_CLOCK_TRUNK)]} {
  source $::env(RWB_SCRIPTS)/$::env(RWB_CLOCK_TRUNK)
}

set tree_options {}
if {[info exists ::env(RWB_CLOCK_OPTIONS)]} {
  set tree_options $::env(RWB_CLOCK_OPTIONS)
}

repair_clock_inverters
clock_tree_synthesis -root_buf $::env(RWB_CLOCK_BUFFER) -buf_list $::env(RWB_CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(RWB_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(RWB_CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load \
  {*}$tree_options

# The builder gives each tree's root nets a rule of twice the LEF's spacing on every layer, M1 to
# M9. Where such a net reaches a pin on M1 or M2 it stands closer to the rails than its own rule
# allows, though not closer than the LEF's: a router session read back on the fourth routed top
# counted 749 such spacing markers (M1 259, M2 488, M3 2), which sign-off's routing check and the
# DRC deck did not find. The same nets take a rule of the tree's own here, with twice the LEF's
# spacing only on the clock's routing layers (M4 up), where their long runs lie; below, the LEF's
# spacing holds for them as for every other net. With the builder's 179 rules so confined on the
# fourth routed top's own routes, one router pass counted no marker.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_nets $net
  }
}
set tree_widths {}
set tree_spacings {}
set on_clock_layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq "M4"} {
    set on_clock_layers 1
  }
  if {$on_clock_layers} {
    lappend tree_widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}]
    lappend tree_spacings [$layer getName] [expr {2 * [$layer getSpacing] / double($dbu)}]
  }
  if {[$layer getName] eq $::env(RWB_MAX_LAYER)} break
}
if {[llength $ruled_nets]} {
  create_ndr -name clock_tree -width $tree_widths -spacing $tree_spacings
  set tree_rule [$block findNonDefaultRule clock_tree]
  foreach net $ruled_nets {
    $net setNonDefaultRule $tree_rule
  }
}
puts "clock tree rule: [llength $ruled_nets] root nets at twice the LEF's spacing on $tree_spacings um"

# Leaf nets of a clock net's own tree, past the tree's buffers but not past a clock gate
proc leaf_nets {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$iterm isClocked] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nearest register clock pin of a net, in dbu
proc sink_distance {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Leaf clusters held to their diameter
# The tree builder can leave a leaf spread far wider than the cluster diameter (on the second
# routed top, one BUFx12 drove 20 flops over 175 um, at 128 ps of slew). Such a leaf's sinks are
# halved along their longer side until each part fits, and every part past the first gets a copy
# of the leaf buffer, fed from the leaf buffer's own input.
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A leaf whose sinks lie on both sides of a macro is split as well: on the third routed slice a
# leaf of four sinks within 25 um had its buffer legalised west of an SRAM and three sinks east
# of it, and its wire over the macro gave 60.3 ps of clock slew at TT, against 21 ps on every
# other leaf.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {sinks} {
  global macro_boxes
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
    # a span in one axis only has no area: it crosses where it runs through the box
    if {($x0 == $x1 || $y0 == $y1) && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0 \
        && (($x0 < $bx0 && $x1 > $bx1) || ($y0 < $by0 && $y1 > $by1))} {
      return 1
    }
  }
  return 0
}

# A buffer of the given master at the middle of a group of sinks ({iterm x y} each), fed from
# the input net, whose new net takes the group's sinks
proc part_buffer {master name net_name input part} {
  global block
  set xs [lmap sink $part {lindex $sink 1}]
  set ys [lmap sink $part {lindex $sink 2}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sink $part {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc split_sinks {sinks diameter size} {
  lassign [sink_span $sinks] width height
  if {(($width + $height <= $diameter && [llength $sinks] <= $size) && ![crosses_macro $sinks]) \
      || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $diameter $size] \
    [split_sinks [lrange $sorted $half end] $diameter $size]
}

set leaf_diameter_um $::env(RWB_CLOCK_CLUSTER_DIAMETER)
set leaf_size $::env(RWB_CLOCK_CLUSTER_SIZE)
if {[info exists ::env(RWB_CLOCK_LEAF_DIAMETER)]} {
  set leaf_diameter_um $::env(RWB_CLOCK_LEAF_DIAMETER)
  set leaf_size $::env(RWB_CLOCK_LEAF_SIZE)
}
set leaf_diameter [expr {round($leaf_diameter_um * [$block getDbUnitsPerMicron])}]
set split_leaves 0
set split_buffers 0
set fed_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]]
  }
  set parts [split_sinks $sinks $leaf_diameter $leaf_size]
  if {[llength $parts] < 2} continue
  incr split_leaves

  # Copies beside their parent leaf, or below it (RWB_CLOCK_LEAF_SPLIT=below). Below, the leaf
  # buffer drives one copy for each part, so its split sinks are one stage later, and the net
  # above keeps the loads that the tree builder gave it. Beside it, that net takes every copy:
  # on the top 19 loads over 50 um, 77 ps of wire at FF to the farthest leaf.
  set below [expr {[info exists ::env(RWB_CLOCK_LEAF_SPLIT)] && $::env(RWB_CLOCK_LEAF_SPLIT) eq "below"}]
  if {$below} {
    set input $leaf_net
    set copied $parts
  } else {
    set input [[$inst findITerm A] getNet]
    set copied [lrange $parts 1 end]
    set xs [lmap sink [lindex $parts 0] {lindex $sink 1}]
    set ys [lmap sink [lindex $parts 0] {lindex $sink 2}]
    $inst setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) \
      - [[$inst getMaster] getWidth] / 2}] [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  }
  dict set fed_nets [$input getName] $input
  foreach part $copied {
    part_buffer [$inst getMaster] clkbuf_leaf_split_$split_buffers clknet_leaf_split_$split_buffers \
      $input $part
    incr split_buffers
  }
}
puts [format "leaf clusters: %d leaves over %.0f um or %d sinks split, %d buffers added" $split_leaves \
  $leaf_diameter_um $leaf_size $split_buffers]

# A gated tree of the builder's can hang registers straight on a buffer far from them: on the
# rebuilt top one drove six flops and a lockup latch 92 um away, at 78.7 ps of clock slew at TT.
# A buffer that drives only registers moves to their middle if it stands more than half a
# leaf's span away, and the net that feeds it is recentred below.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![$iterm isClocked] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_diameter / 2} continue
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  set input [[$inst findITerm A] getNet]
  dict set fed_nets [$input getName] $input
  incr moved_leaves
}
puts "leaf clusters: $moved_leaves leaf buffers moved to their sinks"

# The builder can hang a lone register on a branch net, among the next level's buffers. On the
# second top with spare cells three were so hung: a spare flop in the south-east corner 85 um from
# its branch buffer, a slice's configuration register and an SRAM's read register. Leaf sizing
# below then took the branch buffer for a leaf (one became a BUFx4f driving nine leaves), and the
# routed top read 157, 97 and 80 ps of clock slew at TT at their pins (limit 60). Such a register
# gets a leaf buffer of its own at its clock pin, fed from the branch net, so that it is one stage
# later as its neighbours' registers are. A net counts as a branch when it feeds more clock buffers
# and gates than registers; the TAP's leaves, with one clock buffer among their registers, do not.
# Given its leaf in the routed top's ECO instead, the SRAM register's scan input missed hold by
# 9 ps at FF on the final extraction, since the ECO timed the changed nets without wires.
set lone_registers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
      incr buffers
    } elseif {[$iterm isClocked]} {
      lappend registers [concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {![llength $registers] || [llength $registers] >= $buffers} continue
  foreach register $registers {
    puts "clock branches: [[[lindex $register 0] getInst] getName] on [$net getName] takes a leaf of its own"
    part_buffer [$inst getMaster] clkbuf_lone_$lone_registers clknet_lone_$lone_registers $net \
      [list $register]
    incr lone_registers
  }
}
puts "clock branches: $lone_registers registers on branch nets given leaves of their own"

# The builder gives a gated tree one net from its root buffer to all of its last-level buffers.
# On the third routed top that net of g_slice[0].u_stage's gate reached 16 buffers over 156 um
# (14 of them within 10 um of each other, two 140 um east): 5.2 kohm of wire that delayed its
# western registers by 93 ps at FF and made the top's worst hold misses. A net that feeds only
# clock buffers and gates over more than RWB_CLOCK_BRANCH_SPAN um gets one buffer for each group
# of its loads within a leaf's span, at the group's middle, fed from the net.
set branch_nets 0
set branch_buffers 0
if {[info exists ::env(RWB_CLOCK_BRANCH_SPAN)]} {
  set branch_span [expr {round($::env(RWB_CLOCK_BRANCH_SPAN) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {!([string match BUF* $name] || [string match INV* $name] || [string match ICG* $name])} {
        set loads {}
        break
      }
      lappend loads [concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]]
    }
    if {[llength $loads] < 2} continue
    lassign [sink_span $loads] width height
    if {$width + $height <= $branch_span} continue
    set parts [split_sinks $loads $leaf_diameter [llength $loads]]
    if {[llength $parts] < 2} continue
    incr branch_nets
    foreach part $parts {
      part_buffer [$inst getMaster] clkbuf_branch_$branch_buffers clknet_branch_$branch_buffers $net $part
      incr branch_buffers
    }
    dict set fed_nets [$net getName] $net
  }
}
puts "clock branches: $branch_nets nets over their span split, $branch_buffers buffers added"

# Each bank gets a buffer of its own beside its clk pin, which sits at the bank's north end, far
# from the registers. Fed from the net above the nearest leaf, it matches a leaf's latency, and
# the long wire to the pin hangs on no register's leaf.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(RWB_CLOCK_BUFFER)]
set index 0
foreach {inst net} $banks {
  set iterm [$inst findITerm clk]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [leaf_nets $net] {
    set distance [sink_distance $leaf $pin_x $pin_y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $clock_buffer bank_clock_buffer_$index]
  lassign [$inst getLocation] bank_x bank_y
  if {$pin_x > $bank_x + [[$inst getMaster] getWidth] / 2} {
    set x [expr {$pin_x + $dbu}]
  } else {
    set x [expr {$pin_x - $dbu - [$clock_buffer getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$clock_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  puts [format "%s clk from %s on %s, beside leaf %s" [$inst getName] [$buffer getName] \
    [$parent getName] [$best getName]]
  incr index
}

# The copies spread the nets that feed split leaves far wider than the tree builder laid them:
# on the top one BUFx16f drove 20 loads over 219 um of wire, 140 ps to its farthest leaf at SS.
# Each such net's driver moves to the middle of its loads.
dict for {name net} $fed_nets {
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
  set master [$driver getMaster]
  $driver setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) - [$master getWidth] / 2}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) - [$master getHeight] / 2}]
}
puts "leaf clusters: [dict size $fed_nets] feeding nets recentred"

# Leaf sizing. The builder makes every buffer of RWB_CLOCK_BUFFER, the largest cell, whatever its
# load. A leaf (a buffer of the tree that drives registers) takes instead the first cell of
# RWB_CLOCK_LEAF_SIZES, in order of preference and smaller than its own, whose stage delay (input
# to output, late, at SS) is no more than RWB_CLOCK_LEAF_DELAY ps over its own cell's, and whose
# output slew is no higher than its own cell's or RWB_CLOCK_LEAF_SLEW ps, whichever is more. No
# leaf so comes later by more than that, and a leaf that drives a long wire keeps its drive. Each
# cell's figures come from one timing update with every leaf of that cell. On the placed slice,
# putting a BUFx6f in every leaf
# instead made hold before repair 28 ps worse on global routes (-81.9 against -53.5 ps at FF): a
# few leaves drive one distant register or a wide cluster.
proc clock_late_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# Stage delay and output slew of each leaf, {name {delay slew}}, on the present timing
proc leaf_stages {leaves} {
  sta::worst_slack_cmd max
  set stages [dict create]
  foreach inst $leaves {
    set name [$inst getName]
    set input [clock_late_arrival [sta::find_pin $name/A] slow]
    set output [clock_late_arrival [sta::find_pin $name/Y] slow]
    if {$input eq "" || $output eq ""} continue
    dict set stages $name [list [expr {$output - $input}] [get_property [get_pins $name/Y] slew_max]]
  }
  return $stages
}

if {[info exists ::env(RWB_CLOCK_LEAF_SIZES)]} {
  set db [ord::get_db]
  set sizes [lmap name $::env(RWB_CLOCK_LEAF_SIZES) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "leaf sizing: no cell $name"
    }
    set master
  }]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] \
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  set own [dict create]
  foreach inst $leaves {
    dict set own [$inst getName] [$inst getMaster]
  }
  set own_stages [leaf_stages $leaves]
  set tables {}
  foreach master $sizes {
    foreach inst $leaves {
      $inst swapMaster $master
    }
    lappend tables [leaf_stages $leaves]
  }
  set resized 0
  foreach inst $leaves {
    set name [$inst getName]
    set master [dict get $own $name]
    $inst swapMaster $master
    if {![dict exists $own_stages $name]} continue
    lassign [dict get $own_stages $name] delay slew
    set slew_cap [expr {max($slew, $::env(RWB_CLOCK_LEAF_SLEW))}]
    foreach size $sizes table $tables {
      if {[$size getArea] >= [$master getArea] || ![dict exists $table $name]} continue
      lassign [dict get $table $name] size_delay size_slew
      if {$size_delay <= $delay + $::env(RWB_CLOCK_LEAF_DELAY) && $size_slew <= $slew_cap} {
        $inst swapMaster $size
        incr resized
        break
      }
    }
  }
  set counts [dict create]
  foreach inst $leaves {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "leaf sizing: $resized of [llength $leaves] leaves smaller: [join [lmap {master count} $counts {string cat "$count $master"}] {, }]"
}

# The top's spine registers come back to the slices' latency by a delay chain between the end of
# the trunk's centre run and the spine's root.
if {[info exists ::env(RWB_CLOCK_TRUNK)]} {
  read_mode_sdc func
  source $::env(RWB_SCRIPTS)/clock_balance.tcl
  proc placement_gap {} {
    detailed_placement
    estimate_parasitics -placement
    clock_gap
  }
  if {[llength $spine_taps]} {
    balance_taps [lmap tap $spine_taps {$block findInst [string range [[lindex $tap 1] getName] 0 end-4]}] \
      $::env(RWB_BALANCE_TOLERANCE)
  }
  lassign [[$block findInst spine_clock_root] getLocation] chain_x chain_y
  balance_chain $centre_net $chain_x $chain_y $::env(RWB_BALANCE_TOLERANCE) placement_gap
}
global_connect

detailed_placement
check_placement

write_db $::env(RWB_OUT)
