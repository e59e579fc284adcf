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
# the one before it. Each unit holds a copy of the last stage, whose output drives its clock gates.
set pipeline {}
set copies {}
set front [list [[$block findBTerm scan_en] getNet]]
set depth 0
while {[llength $front]} {
  incr depth
  set next {}
  foreach net $front {
    foreach iterm [sinks_through_buffers $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $clock_flops [$inst getName]]} {
        dict set pipeline [$inst getName] $depth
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
dict for {name stage} $pipeline {
  if {$stage == $depth - 1} {
    lappend copies $name
  }
}
puts "scan-enable pipeline: [dict keys $pipeline]"

# The enable of a copy, at the polarity of its clock gates' SE. A QN-only flop drives it
# through an inverter.
proc enable_of {name} {
  global block
  set inst [$block findInst $name]
  set out [net_of $inst Q]
  if {$out ne "NULL"} {
    return $out
  }
  foreach iterm [[net_of $inst QN] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      return [net_of $load Y]
    }
  }
  error "scan-enable copy $name drives no inverter"
}

# Each copy serves the scan flops of its own unit, the one named by the instance prefix
# before its last dot. A flop takes the copy with the longest prefix in common, the
# shallowest on a tie. Units without clock gates have no copy, and their flops take the
# distributor's, as do the few loose flops of the top.
# A slice has a single copy.
set copy_parts {}
set copy_enable {}
foreach name $copies {
  set parts [lrange [split $name .] 0 end-1]
  dict set copy_parts $name $parts
  dict set copy_enable $name [enable_of $name]
}
set default_copy [lindex $copies 0]
foreach name $copies {
  if {[dict get $copy_parts $name] eq {u_distributor}} {
    set default_copy $name
  }
}
if {[llength $copies] > 1 && [dict get $copy_parts $default_copy] ne {u_distributor}} {
  error "no scan-enable copy in u_distributor among: $copies"
}
puts "scan-enable copies: [llength $copies], default $default_copy"

proc enable_for {name} {
  global copies copy_parts copy_enable default_copy
  set parts [split $name .]
  set best $default_copy
  set best_common 0
  set best_depth 0
  foreach copy $copies {
    set unit [dict get $copy_parts $copy]
    set common 0
    foreach a $parts b $unit {
      if {$a ne $b || $a eq {}} break
      incr common
    }
    if {$common > $best_common || ($common == $best_common && $common > 0 && [llength $unit] < $best_depth)} {
      set best $copy
      set best_common $common
      set best_depth [llength $unit]
    }
  }
  return [dict get $copy_enable $best]
}

# Swap by hand, since swapMaster needs equal pin lists. SI takes the flop's own D for now,
# so the flop captures the same data whatever SE does until the chains are stitched.
set served {}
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
  [$twin findITerm SE] connect [enable_for $name]
  if {$output ne "NULL"} {
    [$twin findITerm QN] connect $output
  }
  dict incr served [[[$twin findITerm SE] getNet] getName]
  incr swapped
}
dict for {net count} $served {
  puts "  $count scan flops on $net"
}
puts "scan flops: $swapped of [dict size $clock_flops] core flops, [dict size $pipeline] left plain in the scan-enable pipeline"

write_db $::env(RWB_OUT)
