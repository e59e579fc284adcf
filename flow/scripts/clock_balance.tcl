# Balance of the top's register tree against the slices' registers
#
# The register tree hangs on a chain of delay stages from the trunk's centre. A stage is added or
# taken off at the chain's input end, so the register tree's own buffers never move.

# Delay stages are of RWB_CLOCK_DELAY_BUFFER where set, else of the tree's own buffer.
if {[info exists ::env(RWB_CLOCK_DELAY_BUFFER)]} {
  set balance_master [[ord::get_db] findMaster $::env(RWB_CLOCK_DELAY_BUFFER)]
} else {
  set balance_master [[ord::get_db] findMaster $::env(RWB_CLOCK_BUFFER)]
}
if {$balance_master eq "NULL"} {
  error "clock balance: no delay stage cell"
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

proc spine_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {![string match */ICG* $cell] && ![string match */fakeram* $cell] && ![string match */rwb_slice $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slice_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == rwb_slice"] {
    lappend pins [sta::find_pin [get_full_name $cell]/clk]
  }
  if {[llength $pins] != 4} {
    error "expected four slice clock pins, found [llength $pins]"
  }
  return $pins
}

# Slices' registers later than the spine's, in ps, on the parasitics loaded now
proc clock_gap {} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set spine [mean_arrival [spine_register_pins]]
  set pins [mean_arrival [slice_clock_pins]]
  set internal [slice_latency]
  puts [format "clock balance: spine registers %.1f ps, slice pins %.1f ps, slice registers %.1f ps" \
    $spine $pins [expr {$pins + $internal}]]
  expr {$pins + $internal - $spine}
}

# The chain's first stage, the one on the feed net
proc chain_head {feed_net} {
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isInputSignal] && [string match register_tree_delay_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc chain_length {feed_net} {
  set count 0
  set inst [chain_head $feed_net]
  while {$inst ne "NULL"} {
    incr count
    set next NULL
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match register_tree_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  return $count
}

proc unused_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# A new first stage beside the present one, or beside the given point on an empty chain
proc add_chain_stage {feed_net x y} {
  global balance_master
  set block [ord::get_db_block]
  set head [chain_head $feed_net]
  if {$head ne "NULL"} {
    lassign [$head getLocation] x y
    set y [expr {$y + [$balance_master getHeight]}]
    set moved [list [$head findITerm A]]
  } else {
    set moved {}
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isInputSignal] && ![string match slice_trunk_* [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
  }
  set name [unused_name register_tree_delay]
  set stage [odb::dbInst_create $block $balance_master $name]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  [$stage findITerm A] connect $feed_net
  [$stage findITerm Y] connect $net
  return $stage
}

proc remove_chain_stage {feed_net} {
  set head [chain_head $feed_net]
  if {$head eq "NULL"} {
    error "no delay stage left to remove"
  }
  set net [[$head findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed_net
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
}

# Stages go in or out until the gap is within the tolerance or changes sign. The parasitics
# proc gives the timing its wires after every change.
proc balance_chain {feed_net x y tolerance parasitics} {
  set gap [$parasitics]
  set step {}
  set stages [chain_length $feed_net]
  for {set round 0} {$round < 40 && abs($gap) > $tolerance} {incr round} {
    if {$gap > 0} {
      add_chain_stage $feed_net $x $y
    } elseif {[chain_head $feed_net] ne "NULL"} {
      remove_chain_stage $feed_net
    } else {
      break
    }
    set next [$parasitics]
    if {$next * $gap < 0} {
      if {abs($next) > abs($gap)} {
        if {$gap > 0} {
          remove_chain_stage $feed_net
        } else {
          add_chain_stage $feed_net $x $y
        }
        set next [$parasitics]
      }
      set gap $next
      break
    }
    set gap $next
  }
  puts [format "clock balance: %d delay stages (%d before), slices later than the spine by %.1f ps, tolerance %.1f ps" \
    [chain_length $feed_net] $stages $gap $tolerance]
  return $gap
}

# Register clock pins below a clock buffer, through the tree's buffers, inverters and clock gates
proc tree_register_pins {inst} {
  set pins {}
  set todo [list [[$inst findITerm Y] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend todo [[$load findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend todo [[$load findITerm Y] getNet]
      } elseif {[$iterm isClocked] && ![[$load getMaster] isBlock]} {
        lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The spine's taps, each the root of a tree of its own, get delay stages ahead of them until each
# is within half a stage of the latest tap's first figure, on placement estimates. The target
# stays fixed, since chasing a tap that a stage has just made the latest adds stages to all.
proc balance_taps {taps tolerance} {
  global balance_master
  set block [ord::get_db_block]
  set pins [dict create]
  foreach tap $taps {
    dict set pins [$tap getName] [tree_register_pins $tap]
  }
  set target {}
  set step 16.0
  set added 0
  set before {}
  for {set round 0} {$round < 12} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set means [dict create]
    foreach tap $taps {
      dict set means [$tap getName] [mean_arrival [dict get $pins [$tap getName]]]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    if {[llength $before]} {
      set steps [lmap name $before {expr {[dict get $means $name] - [dict get $previous $name]}}]
      set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
    puts "clock taps: [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }] ps"
    set before {}
    foreach tap $taps {
      if {$target - [dict get $means [$tap getName]] > $step / 2} {
        lappend before [$tap getName]
      }
    }
    if {![llength $before]} break
    set previous $means
    foreach name $before {
      set tap [$block findInst $name]
      set input [[$tap findITerm A] getNet]
      set stage_name [unused_name ${name}_delay]
      set stage [odb::dbInst_create $block $balance_master $stage_name]
      lassign [$tap getLocation] x y
      $stage setLocation $x [expr {$y - [$balance_master getHeight]}]
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${stage_name}_net]
      $net setSigType CLOCK
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $net
      incr added
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "clock taps: %d delay stages added, %.1f ps a stage, spread %.1f ps (tolerance %.1f)" \
    $added $step $spread $tolerance]
}
