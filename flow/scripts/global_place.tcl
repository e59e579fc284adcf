# Global placement, then buffering for slew, capacitance and fanout at SS

source $::env(RWB_SCRIPTS)/libraries.tcl
read_db $::env(RWB_IN)
read_views_liberty SS

# Repair covers every mode at once, because a net that one mode holds constant still switches in another.
set ::rwb_every_mode 1
read_mode_sdc func

# Signal routing stops at M6 in a slice and at M7 at the top. Estimates and the router both read this.
set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)

# wire estimates
# The platform takes 51 ohm/um for clock wires, but the tree will run on M5, which has 19.
source $kit/setRC.tcl
source $::env(RWB_SCRIPTS)/layer_rc.tcl
set_wire_rc -clock -layer M5

set_dont_use $::env(RWB_DONT_USE)

# The revision's tie cells (RWB_REVISION, at the top) keep their nets as synthesis left them, one
# tie-high and one tie-low cell a bit, so that a metal revision can move a bit from one to the
# other: dont_touch holds them and their nets through repair_tie_fanout and every later repair.
if {[info exists ::env(RWB_REVISION)] && $::env(RWB_REVISION) ne ""} {
  set revision 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(RWB_REVISION) [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision
  }
  if {$revision != 16} {
    error "revision: $revision tie cells match $::env(RWB_REVISION), not 16"
  }
  puts "revision: 16 tie cells and their nets held"
}

# One tie cell per load, so that placement does not drag a single tie across the block.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_placement -density $::env(RWB_PLACE_DENSITY)

# Pixel port gate at its pins
# pix_sof reaches pix_ready within the cycle and has 0.17 ns inside the engine, so the gate
# that drives pix_ready and the flops behind it go next to the pins. Wirelength alone pulls
# them toward the distributor.
set block [ord::get_db_block]
set ready_port [$block findBTerm pix_ready]
if {$ready_port ne "NULL"} {
  set micron [$block getDbUnitsPerMicron]
  set pin_box [$ready_port getBBox]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + 2 * $micron}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate NULL
  foreach iterm [[$ready_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set offset 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach source [[$iterm getNet] getITerms] {
      set flop [$source getInst]
      if {[$source isOutputSignal] && [regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} {
        incr offset
        $flop setLocation [expr {$x + 3 * $micron}] [expr {$y + ($offset - 2) * 2 * $micron}]
        $flop setPlacementStatus PLACED
      }
    }
  }
  puts "pixel port gate [$gate getName] and $offset flops at the pins"
}

# Port buffers, for the top only (RWB_BUFFER_PORTS). Every port that switches gets a buffer of
# its own between it and the logic, so that the chip sees one known load or drive at each pin.
# buffer_ports leaves out clocks and the inputs that a mode holds constant (scan_en), and those
# others get theirs from insert_buffer. Clock ports feed the tree's own buffers.
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}
proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact [clock_ports] [$bterm getName]] >= 0} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  if {[llength $iterms] > 1 || [llength [$net getBTerms]] > 1} {
    return 1
  }
  set name [[[lindex $iterms 0] getInst] getMaster]
  set name [$name getName]
  return [expr {![regexp {^(BUF|HB|TIE)} $name]}]
}
if {[info exists ::env(RWB_BUFFER_PORTS)] && $::env(RWB_BUFFER_PORTS)} {
  buffer_ports -inputs -outputs -buffer_cell $::env(RWB_PORT_BUFFER)
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![port_meets_logic $bterm]} continue
    insert_buffer -buffer_cell $::env(RWB_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]]
    incr added
  }
  set left {}
  foreach bterm [$block getBTerms] {
    if {[port_meets_logic $bterm]} {
      lappend left [$bterm getName]
    }
  }
  puts "port buffers: $added inserted after buffer_ports; ports still meeting logic: [llength $left] $left"
}

# Nets of a hundred loads or more, the retimed scan enable above all, get a timing-driven
# tree. Left to repair_design, they get a chain of slew buffers, 2.8 ns long at the top.
estimate_parasitics -placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      set loads -1
      break
    }
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [get_ports [$bterm getName]]
    }
  }
  if {$loads >= 100 && $driver ne ""} {
    puts "tree for [$net getName], $loads loads"
    rsz::fully_rebuffer $driver
  }
}

estimate_parasitics -placement
repair_design

# Setup repair, for the top only. Without it, input ports such as axi_awready drive their
# fanout trees through the x1 cells of synthesis.
if {$::env(RWB_REPAIR_SETUP)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
}

# Tie cells and buffers from repair join the supply nets.
global_connect

write_db $::env(RWB_OUT)
