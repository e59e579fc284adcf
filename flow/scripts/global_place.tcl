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
set_wire_rc -clock -layer M5

set_dont_use $::env(RWB_DONT_USE)

# One tie cell per load, so that placement does not drag a single tie across the block.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_placement -density $::env(RWB_PLACE_DENSITY)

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

# Tie cells and buffers from repair join the supply nets.
global_connect

write_db $::env(RWB_OUT)
