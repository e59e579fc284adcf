# Scan definition of a routed level, traced from scan_in to scan_out in its database

source $::env(RWB_SCRIPTS)/libraries.tcl
read_views_liberty TT
read_db $::env(RWB_IN)
set block [ord::get_db_block]
set design [$block getName]

proc verilog_name {name} {
  string map {\\ {}} $name
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)\w*_ASAP7} [master_name $inst]
}

proc is_inverter {inst} {
  regexp {^INV\w*_ASAP7} [master_name $inst]
}

# Roles of a cell's timing arcs, and the clock edge that each role starts from
proc arc_edges {inst} {
  global arc_edges_of
  set master [master_name $inst]
  if {![info exists arc_edges_of($master)]} {
    set edges {}
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL" && $cell ne ""} {
      foreach arc_set [$cell timing_arc_sets] {
        dict set edges [$arc_set role] [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
    set arc_edges_of($master) $edges
  }
  return $arc_edges_of($master)
}

proc is_flop {inst} {
  dict exists [arc_edges $inst] "Reg Clk to Q"
}

proc is_latch {inst} {
  dict exists [arc_edges $inst] "Latch D to Q"
}

# Clock port and branch behind a clock pin. A branch is the nearest clock gate upstream, or
# ungated. The tree builder's copies of a gate (clone_N_) take its enable, so they count as the gate.
proc clock_of {inst pin} {
  global clock_cache
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no clock"
  }
  set key [$net getName]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set branch ungated
  set gated 0
  while {1} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName]/$pin has no driver"
    }
    set cell [$driver getInst]
    if {[is_buffer $cell]} {
      set net [net_of $cell A]
    } elseif {[string match ICG* [master_name $cell]]} {
      if {!$gated} {
        set branch [verilog_name [regsub {^clone_\d+_} [$cell getName] {}]]
        set gated 1
      }
      set net [net_of $cell CLK]
    } else {
      error "clock of [$inst getName]/$pin passes [$cell getName] ([master_name $cell])"
    }
  }
  set clock_cache($key) [list [lindex $ports 0] $branch]
  return $clock_cache($key)
}

# Source of a scan enable pin: the port, the flops that retime it and whether the path inverts
proc enable_of {net} {
  set flops 0
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan enable net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set output [[$driver getMTerm] getName]
    if {[is_buffer $cell]} {
      set net [net_of $cell A]
    } elseif {[is_inverter $cell]} {
      set inverted [expr {!$inverted}]
      set net [net_of $cell A]
    } elseif {[is_flop $cell] && [$cell findITerm D] ne "NULL"} {
      incr flops
      set inverted [expr {$inverted ^ ($output eq "QN")}]
      set net [net_of $cell D]
    } else {
      error "scan enable net [$net getName] is driven by [$cell getName] ([master_name $cell])"
    }
    if {$net eq "NULL"} {
      error "scan enable path ends open at [$cell getName]"
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $flops $inverted]
}

# Hardened blocks and their own definitions
set block_chains {}
set block_enable {}
foreach path [expr {[info exists ::env(RWB_BLOCK_SCANDEFS)] ? $::env(RWB_BLOCK_SCANDEFS) : {}}] {
  set file [open $path]
  set name ""
  while {[gets $file line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
      design {
        set name [lindex $fields 1]
      }
      enable {
        dict set block_enable $name [lrange $fields 1 end]
      }
      chain {
        lassign $fields - index in out length clock edge inverts
        dict set block_chains $name $in [list $index $out $length $clock $edge $inverts]
      }
    }
  }
  close $file
  if {$name eq "" || ![dict exists $block_chains $name] || ![dict exists $block_enable $name]} {
    error "$path gives no design, enable or chain"
  }
}

# Next scan element on a net, past buffers and inverters: {kind inst pin parity} and the scan_out
# ports reached, with their parity
proc next_element {net} {
  global block_chains
  set found {}
  set ports {}
  set inverted 0
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net parity]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName] $parity
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend todo [net_of $inst Y] $parity
      } elseif {[is_inverter $inst]} {
        lappend todo [net_of $inst Y] [expr {!$parity}]
      } elseif {$pin eq "SI" && [is_flop $inst]} {
        lappend found [list flop $inst $pin $parity]
      } elseif {$pin eq "D" && [is_latch $inst]} {
        lappend found [list lockup $inst $pin $parity]
      } elseif {[[$inst getMaster] isBlock] && [dict exists $block_chains [master_name $inst] $pin]} {
        lappend found [list block $inst $pin $parity]
      }
    }
  }
  return [list $found $ports]
}

# chains
set scan_ins [lmap bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  list $index [$bterm getName]
}]
if {![llength $scan_ins]} {
  error "$design has no scan_in port"
}

set chains {}
set on_chain {}
set ended {}
foreach entry [lsort -integer -index 0 $scan_ins] {
  lassign $entry index scan_in
  set net [[$block findBTerm $scan_in] getNet]
  set elements {}
  set length 0
  set inverted 0
  set clocks {}
  set edges {}
  set branch ""
  set lockup {}
  while {1} {
    lassign [next_element $net] found ports
    if {[llength $found] == 0 && [llength $ports] == 2} {
      set inverted [expr {$inverted ^ [lindex $ports 1]}]
      set scan_out [lindex $ports 0]
      break
    }
    if {[llength $found] != 1 || [llength $ports]} {
      error "chain $index breaks after $length flops: [llength $found] scan inputs and the ports {$ports} on net [$net getName]"
    }
    lassign [lindex $found 0] kind inst pin parity
    set name [verilog_name [$inst getName]]
    set key [expr {$kind eq "block" ? "$name/$pin" : $name}]
    if {[dict exists $on_chain $key]} {
      error "chain $index meets $key a second time"
    }
    dict set on_chain $key $index
    set inverted [expr {$inverted ^ $parity}]

    if {$kind eq "lockup"} {
      if {[llength $lockup]} {
        error "chain $index has two lockup latches in a row at $name"
      }
      lassign [clock_of $inst CLK] clock latch_branch
      if {$latch_branch ne $branch} {
        error "lockup latch $name is on branch $latch_branch, not on $branch of the flop ahead of it"
      }
      set lockup [list $name $latch_branch]
      set net [net_of $inst Q]
      continue
    }

    if {$kind eq "flop"} {
      set edge [dict get [arc_edges $inst] "Reg Clk to Q"]
      lassign [clock_of $inst CLK] clock flop_branch
      set output [expr {[$inst findITerm QN] ne "NULL" && [net_of $inst QN] ne "NULL" ? "QN" : "Q"}]
      set inverted [expr {$inverted ^ ($output eq "QN")}]
      set element [list cell $length $name $flop_branch]
      set count 1
      set net [net_of $inst $output]
    } else {
      set master [master_name $inst]
      lassign [dict get $block_chains $master $pin] block_index block_out count clock edge block_inverts
      lassign [clock_of $inst $clock] clock flop_branch
      set inverted [expr {$inverted ^ ($block_inverts eq "yes")}]
      set element [list block $length $name $master $block_index $count]
      set net [net_of $inst $block_out]
    }
    dict set clocks $clock 1
    dict set edges $edge 1

    # A change of branch needs a lockup latch on the branch behind it.
    if {[llength $lockup]} {
      lappend elements [list lockup $length [lindex $lockup 0] [lindex $lockup 1] $flop_branch]
    } elseif {$branch ne "" && $flop_branch ne $branch} {
      error "chain $index passes from branch $branch to $flop_branch at $name without a lockup latch"
    }
    lappend elements $element
    set branch $flop_branch
    set lockup {}
    incr length $count
    if {$net eq "NULL"} {
      error "chain $index ends open at $name"
    }
  }
  if {[llength $lockup]} {
    error "chain $index ends on lockup latch [lindex $lockup 0]"
  }
  if {[dict size $clocks] != 1 || [dict size $edges] != 1} {
    error "chain $index has the clocks [dict keys $clocks] and edges [dict keys $edges]"
  }
  if {[dict exists $ended $scan_out]} {
    error "chains [dict get $ended $scan_out] and $index both end at $scan_out"
  }
  dict set ended $scan_out $index
  lappend chains [list $index $scan_in $scan_out $length [dict keys $clocks] [dict keys $edges] \
    [expr {$inverted ? "yes" : "no"}] $elements]
}

# Every scan flop of the level is on a chain.
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [is_flop $inst] && ![dict exists $on_chain [verilog_name [$inst getName]]]} {
    error "scan flop [$inst getName] is on no chain"
  }
}

# Scan enable: every SE pin, and every block's enable pin with the block's own depth added
set enables {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL"} {
    if {[$se getNet] eq "NULL"} {
      error "[$inst getName]/SE is open"
    }
    lassign [enable_of [$se getNet]] port flops inverted
    dict set enables [list $port $flops $inverted] 1
  }
  set master [master_name $inst]
  if {[dict exists $block_enable $master]} {
    lassign [dict get $block_enable $master] block_port level block_flops
    lassign [enable_of [net_of $inst $block_port]] port flops inverted
    dict set enables [list $port [expr {$flops + $block_flops}] [expr {$inverted ^ ($level eq "low")}]] 1
  }
}
if {[dict size $enables] != 1} {
  error "scan enables differ in port, retiming or polarity: [dict keys $enables]"
}
lassign [lindex [dict keys $enables] 0] enable_port enable_flops enable_inverted

# definition
set origin $::env(RWB_IN)
if {[info exists ::env(RWB_COMMIT)]} {
  append origin ", built at commit $::env(RWB_COMMIT)"
}
set out [open $::env(RWB_OUT).partial w]
puts $out "# $design scan definition, written by flow/scripts/write_scandef.tcl from $origin"
puts $out "#"
puts $out "# design NAME"
puts $out "# enable PORT LEVEL DEPTH"
puts $out "#   the scan enable port, its level in shift, and the flops that retime it to every SE pin"
puts $out "# chain CHAIN SCAN_IN SCAN_OUT LENGTH CLOCK EDGE INVERTS"
puts $out "#   LENGTH counts scan flops, CLOCK is a port and EDGE its active edge, INVERTS (yes or no)"
puts $out "#   tells whether a bit leaves SCAN_OUT inverted"
puts $out "# cell CHAIN POSITION INSTANCE BRANCH"
puts $out "#   a scan flop in shift order, position 0 next to SCAN_IN"
puts $out "# lockup CHAIN POSITION INSTANCE FROM_BRANCH TO_BRANCH"
puts $out "#   a lockup latch ahead of POSITION, open while the clock of FROM_BRANCH is low, that passes"
puts $out "#   the bit to TO_BRANCH"
puts $out "# block CHAIN POSITION INSTANCE DESIGN BLOCK_CHAIN LENGTH"
puts $out "#   a chain of a hardened block, in that design's own definition, which fills LENGTH positions"
puts $out "#"
puts $out "# Instance names are those of the routed Verilog netlist, without the backslash of an escaped"
puts $out "# identifier. A branch is the clock gate that drives a flop's clock, or ungated."
puts $out "design $design"
puts $out "enable $enable_port [expr {$enable_inverted ? "low" : "high"}] $enable_flops"
foreach chain $chains {
  lassign $chain index scan_in scan_out length clock edge inverts elements
  puts $out "chain $index $scan_in $scan_out $length $clock $edge $inverts"
  foreach element $elements {
    puts $out "[lindex $element 0] $index [join [lrange $element 1 end]]"
  }
}
close $out
file rename -force $::env(RWB_OUT).partial $::env(RWB_OUT)

puts "scan definition: [llength $chains] chains of [join [lmap chain $chains {lindex $chain 3}] /], enable $enable_port retimed by $enable_flops"
