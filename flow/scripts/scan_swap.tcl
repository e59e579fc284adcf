# Scan flop replacement: every plain flop of the core clock becomes its SDFH twin

read_db $::env(RWB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

proc is_buffer {master} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} [$master getName]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Sinks of a net, followed through buffers and inverters
proc sinks_through_buffers {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# core clock domain: flops reached from the clk port through buffers and clock gates
set clock_flops {}
set todo [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [sinks_through_buffers $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lappend todo [net_of $inst GCLK]
    } elseif {$pin eq "CLK"} {
      dict set clock_flops [$inst getName] 1
    }
  }
}

# The scan-enable pipeline flops stay plain. The first is fed by the scan_en port, a later one by
# the one before it. The net into the clock gates' SE pins is the retimed enable of this level.
set pipeline {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [sinks_through_buffers $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $clock_flops [$inst getName]]} {
        dict set pipeline [$inst getName] 1
        foreach pin {Q QN} {
          set out [net_of $inst $pin]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
  }
  set front $next
}
puts "scan-enable pipeline: [dict keys $pipeline]"

# Back through buffers to the net that the enable's own gate drives.
proc root_net {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [net_of $driver A]
  }
  return $net
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [net_of $inst SE]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set net [root_net $net]
      dict set enable_nets [$net getName] $net
    }
  }
}
if {[dict size $enable_nets] == 1} {
  set scan_enable [lindex [dict values $enable_nets] 0]
  puts "scan enable net: [$scan_enable getName]"
} else {
  # No single gated enable to follow, so hold SE low from one tie cell until the chains are stitched.
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
  set scan_enable [odb::dbNet_create $block scan_enable_tied]
  [$tie findITerm L] connect $scan_enable
  puts "scan enable net: tied low ([dict size $enable_nets] clock-gate enables found)"
}

# Swap by hand, since swapMaster needs equal pin lists. SI takes the flop's own D for now,
# so the flop captures the same data whatever SE does until the chains are stitched.
set swapped 0
foreach name [dict keys $clock_flops] {
  set inst [$block findInst $name]
  if {[dict exists $pipeline $name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set clock [net_of $inst CLK]
  set data [net_of $inst D]
  set output [net_of $inst QN]
  $inst rename ${name}.plain
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D] connect $data
  [$twin findITerm SI] connect $data
  [$twin findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$twin findITerm QN] connect $output
  }
  incr swapped
}
puts "scan flops: $swapped of [dict size $clock_flops] core flops, [dict size $pipeline] left plain in the scan-enable pipeline"

write_db $::env(RWB_OUT)
