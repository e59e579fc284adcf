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

set tree_options {}
if {[info exists ::env(RWB_CLOCK_OPTIONS)]} {
  set tree_options $::env(RWB_CLOCK_OPTIONS)
}
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(RWB_CLOCK_BUFFER) -buf_list $::env(RWB_CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(RWB_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(RWB_CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load \
  {*}$tree_options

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

if {[info exists ::env(RWB_CLOCK_TRUNK)]} {
  source $::env(RWB_SCRIPTS)/$::env(RWB_CLOCK_TRUNK)
}
global_connect

detailed_placement
check_placement

write_db $::env(RWB_OUT)
