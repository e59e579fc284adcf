# Scan chains of a stitched level, traced from scan_in to scan_out past buffers and lockup latches

read_db $::env(RWB_IN)
set block [ord::get_db_block]
set chain_count 4
set failures 0

proc verdict {name offenders what} {
  global failures
  if {[llength $offenders]} {
    puts "FAIL $name: [llength $offenders] $what: [lrange $offenders 0 9]"
    incr failures
  } else {
    puts "PASS $name"
  }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

proc root_net {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [net_of $driver A]
  }
  return $net
}

# Loads of a net past buffers, as {iterm ...} and the ports reached
proc loads {net} {
  set found {}
  set ports {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend todo [net_of [$iterm getInst] Y]
      } else {
        lappend found $iterm
      }
    }
  }
  return [list $found $ports]
}

# Clock branch of every register and latch: one per clock gate, and the ungated clock. The tree
# builder may copy a gate with a large fanout (clone_N_ and the gate's name). The copy takes the
# same enable at the same level of the same tree, so its flops stay on the gate's branch, and
# sign-off's shift-mode hold covers the skew between the two as between any two leaves.
set branch_of {}
set todo [list [[$block findBTerm clk] getNet] ungated]
while {[llength $todo]} {
  set todo [lassign $todo net branch]
  foreach iterm [lindex [loads $net] 0] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend todo [net_of $inst GCLK] [regsub {^clone_\d+_} [$inst getName] {}]
    } else {
      dict set branch_of [$inst getName] $branch
    }
  }
}

proc branch {name} {
  global branch_of
  if {[dict exists $branch_of $name]} {
    return [dict get $branch_of $name]
  }
  return unclocked
}

# chains
set first_stage {^(.*)\.meta((\\\[\d+\\\])?)$}
set on_chain {}
set lengths {}
set broken {}
set unlocked {}
set wrong_clock {}
set bad_ends {}
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set branch ""
  set latch ""
  while {1} {
    lassign [loads $net] found ports
    set next [lmap iterm $found {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      set flop_pin [expr {$pin eq "SI" && [string match SDFH* $master]}]
      set latch_pin [expr {$pin eq "D" && [string match DLL* $master]}]
      if {!$flop_pin && !$latch_pin} continue
      $iterm getInst
    }]
    if {[llength $next] == 0 && "scan_out\[$index\]" in $ports} break
    if {[llength $next] != 1 || [dict exists $on_chain [[lindex $next 0] getName]]} {
      lappend broken "chain $index after [llength $flops] flops"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    dict set on_chain $name $index

    # A lockup latch takes the clock of the branch it leaves.
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[branch $name] ne $branch} {
        lappend wrong_clock $name
      }
      set latch $name
      incr lockups
      set net [net_of $inst Q]
      continue
    }

    set flop_branch [branch $name]
    if {$branch ne "" && $flop_branch ne $branch && $latch eq ""} {
      lappend unlocked $name
    }
    set previous [regsub {\$.*$} [lindex $flops end] {}]
    if {[regexp $first_stage $previous -> prefix bit] && [regsub {\$.*$} $name {}] ne "$prefix.q$bit"} {
      lappend bad_ends "$previous is followed by $name"
    }
    lappend flops $name
    set branch $flop_branch
    set latch ""
    set net [net_of $inst QN]
  }
  if {[regexp $first_stage [regsub {\$.*$} [lindex $flops end] {}]]} {
    lappend bad_ends "chain $index ends on [lindex $flops end]"
  }
  lappend lengths [llength $flops]
}
verdict scan/chains $broken "chains that fork, loop or stop short of scan_out"

# every scan flop on a chain
set missing {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
verdict scan/coverage $missing "scan flops on no chain"

# balance within 2%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
set apart [expr {$spread > 2.0 ? [list [format "%.2f%%" $spread]] : {}}]
verdict scan/balance $apart "chains more than 2% apart"

verdict scan/lockups [concat $unlocked $wrong_clock] \
  "branch crossings without a lockup latch on the source clock"
verdict scan/synchronisers $bad_ends \
  "synchroniser first stages not followed by their own second stage"

# every SE pin retimed alike from scan_en
proc retiming_of {net} {
  set flops 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match DFF* [[$driver getMaster] getName]]} {
      incr flops
      set net [net_of $driver D]
    } else {
      set net [net_of $driver A]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    return 0
  }
  return $flops
}
set depth_of {}
set depths {}
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set net [net_of $inst SE]
  if {$net eq "NULL"} {
    lappend stray [$inst getName]
    continue
  }
  set net [root_net $net]
  if {![dict exists $depth_of [$net getName]]} {
    dict set depth_of [$net getName] [retiming_of $net]
  }
  set depth [dict get $depth_of [$net getName]]
  if {$depth == 0} {
    lappend stray [$inst getName]
  }
  dict set depths $depth 1
}
if {[dict size $depths] > 1} {
  lappend stray "retiming depths [dict keys $depths]"
}
verdict scan/enable $stray "SE pins not retimed alike from scan_en"

puts [format "scan chains: %d scan flops in chains of %s, spread %.2f%%, %d lockup latches" \
  $scan_flops [join $lengths /] $spread $lockups]
if {$failures} {
  exit 1
}
