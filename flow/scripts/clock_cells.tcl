# Cells of a level's clock network, by role and master: the top's trunk (its H, the spine's trunk
# and taps), the delay stages that balance the taps, the chain and the slices' side, the trees'
# inner buffers (the builder's, branch and bank buffers), the leaves (buffers that drive register
# clock pins) and the clock gates.
#
# RWB_IN database. Fails on a database without any clock buffer.

read_db $::env(RWB_IN)
set block [ord::get_db_block]

proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked] \
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set role gates
  } elseif {![string match BUF* $master] && ![string match INV* $master]} {
    continue
  } elseif {[regexp {_delay(_[0-9]+)?$|^register_tree_delay_|^slice_trunk_delay_} $name]} {
    set role delay
  } elseif {[regexp {^(slice_trunk_|spine_clock_root|spine_tap_)} $name]} {
    set role trunk
  } elseif {[regexp {^(clkbuf_|bank_clock_buffer_)} $name]} {
    set role [expr {[drives_registers $inst] ? "leaf" : "tree"}]
  } else {
    continue
  }
  dict incr counts "$role $master"
}
if {![llength [dict keys $counts]]} {
  puts "FAIL clock cells: no clock buffer in $::env(RWB_IN)"
  exit 1
}
foreach role {trunk delay tree leaf gates} {
  set total 0
  set parts {}
  foreach key [lsort [dict keys $counts "$role *"]] {
    set count [dict get $counts $key]
    incr total $count
    lappend parts "$count [lindex $key 1]"
  }
  if {$total} {
    puts [format "clock %-5s %5d: %s" $role $total [join $parts {, }]]
  }
}
