# Four placement-ordered scan chains a level, with lockup latches between clock branches

read_db $::env(RWB_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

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
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

# Back through buffers to the net that a gate or a flop drives
proc root_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [net_of $driver A]
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# clock branches
# A branch is the set of flops behind one clock gate, or the flops on the ungated clock.
set branch_of {}
set todo [list [[$block findBTerm clk] getNet] ungated]
while {[llength $todo]} {
  set todo [lassign $todo net branch]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend todo [net_of $inst Y] $branch
    } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lappend todo [net_of $inst GCLK] [$inst getName]
    } elseif {$pin eq "CLK"} {
      dict set branch_of [$inst getName] $branch
    }
  }
}

# scan flops
# Only the core clock's plain flops were swapped to SDFH, so the scan-enable pipeline, the reset
# synchronisers and every pclk and tck flop are already out.
set scan_flops {}
set register_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $branch_of [$inst getName]]} {
      error "scan flop [$inst getName] is not on the core clock"
    }
    dict set scan_flops [$inst getName] $inst
    dict set register_of [regsub {\$.*$} [$inst getName] {}] $inst
  }
}

# Synchroniser first stages
# Each first stage is stitched straight into its own second stage, so that it still feeds that
# flop alone and never ends a chain.
set second_stage {}
dict for {register inst} $register_of {
  if {[regexp {^(.*)\.meta((\\\[\d+\\\])?)$} $register -> prefix index]} {
    if {![dict exists $register_of $prefix.q$index]} {
      error "no second stage for synchroniser flop [$inst getName]"
    }
    set next [dict get $register_of $prefix.q$index]
    if {[dict get $branch_of [$next getName]] ne [dict get $branch_of [$inst getName]]} {
      error "synchroniser [$inst getName] spans two clock branches"
    }
    dict set second_stage [$inst getName] $next
  }
}

# Units to order: a flop, or a synchroniser's two stages, grouped by branch
set units {}
set seconds [lmap inst [dict values $second_stage] {$inst getName}]
dict for {name inst} $scan_flops {
  if {$name in $seconds} continue
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $branch_of $name] [list $x $y $members]
}

# Serpentine over the branch's own box, in columns about as wide as the flops stand apart along them
proc serpentine {units westward} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, round(sqrt([llength $units] * $width / double($height))))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / double($width)))}]
    if {$westward} {
      set column [expr {$columns - 1 - $column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Branches follow each other west to east by centroid and sweep in turn each way, so that
# each starts about where the last one ended.
set centroids {}
dict for {branch list} $units {
  set sum 0
  foreach unit $list {
    incr sum [lindex $unit 0]
  }
  lappend centroids [list $branch [expr {$sum / [llength $list]}]]
}
set order {}
set westward 0
foreach entry [lsort -integer -index 1 $centroids] {
  set branch [lindex $entry 0]
  foreach unit [serpentine [dict get $units $branch] $westward] {
    lappend order [list $branch [lindex $unit 2]]
  }
  set westward [expr {!$westward}]
}

# Four chains of equal length are cut from the one order, never inside a synchroniser pair.
set total [dict size $scan_flops]
set chains {}
set chain {}
set count 0
foreach entry $order {
  lassign $entry branch members
  foreach inst $members {
    lappend chain [list $inst $branch]
  }
  incr count [llength $members]
  set cut [expr {round(([llength $chains] + 1) * $total / double($chain_count))}]
  if {$count >= $cut && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Retimed scan enables
# Each unit of the top has its own copy of the last retiming stage, and a slice has one. Every
# scan flop and clock gate must take its SE from scan_en through the same number of flops.
set retimed_by {}
proc retiming_of {net} {
  global retimed_by
  set name [$net getName]
  if {[dict exists $retimed_by $name]} {
    return [dict get $retimed_by $name]
  }
  set flops 0
  while {[set driver [driver_of $net]] ne "NULL"} {
    if {[string match DFF* [[$driver getMaster] getName]]} {
      incr flops
      set net [net_of $driver D]
    } else {
      set net [net_of $driver A]
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq "" || [$port getName] ne "scan_en"} {
    set flops 0
  }
  dict set retimed_by $name $flops
  return $flops
}

set enable_users [dict values $scan_flops]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enable_users $inst
  }
}
set enables {}
foreach inst $enable_users {
  set net [net_of $inst SE]
  if {$net eq "NULL"} {
    error "[$inst getName] has no scan enable"
  }
  set net [root_net $net]
  dict set enables [$net getName] [retiming_of $net]
}
set depths [lsort -unique [dict values $enables]]
if {[llength $depths] != 1 || [lindex $depths 0] == 0} {
  error "scan enables are not all retimed alike from scan_en: $enables"
}
puts "scan enable: [dict size $enables] copies, each retimed by $depths flops"

# Stitch. SDFH has only QN, so every flop inverts the chain: a bit leaves a chain of
# length L inverted when L is odd, and the shift patterns allow for it.
set report_file [file join [file dirname $::env(RWB_OUT)] scan_chains.txt]
set report [open $report_file w]
puts $report "# scan enable: [dict size $enables] copies, each retimed by $depths flops"
puts $report "# chain position instance branch"
set lockups 0
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous {}
  set position 0
  set wire 0
  foreach entry $chain {
    lassign $entry inst branch
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign [[lindex $previous 0] getLocation] previous_x previous_y
      incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }

    # A lockup latch, open while the source branch's clock is low, holds the bit through the
    # high phase, so that a late clock on the far branch cannot take the next one.
    if {$previous ne "" && [lindex $previous 1] ne $branch} {
      set source [lindex $previous 0]
      lassign [$source getLocation] source_x source_y
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_${index}_$lockups $source_x $source_y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [net_of $source CLK]
      set net [odb::dbNet_create $block scan_lockup_${index}_${lockups}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [net_of $inst QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${index}_$position]
      [$inst findITerm QN] connect $net
    }
    puts $report "$index $position [$inst getName] $branch"
    set previous $entry
    incr position
  }

  # The RTL ties scan_out low, through the flow's port buffer if there is one. The last flop
  # takes the tie's place, and a buffer of our own keeps the port's load off its net otherwise.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer NULL
  set driver [driver_of $out_net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set port_buffer $driver
    set driver [driver_of [net_of $driver A]]
  }
  if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] is not tied off"
  }
  set tie_pin [expr {[string match TIEHI* [[$driver getMaster] getName]] ? "H" : "L"}]
  set tie_net [net_of $driver $tie_pin]
  odb::dbInst_destroy $driver
  if {$port_buffer eq "NULL"} {
    set port_buffer [new_cell BUFx2_ASAP7_75t_L scan_out_buffer_$index $x $y]
    [$port_buffer findITerm Y] connect $out_net
  } else {
    [$port_buffer findITerm A] disconnect
    odb::dbNet_destroy $tie_net
  }
  [$port_buffer findITerm A] connect $net

  set wire [expr {$wire / double($dbu)}]
  puts [format "chain %d: %d flops, %.0f um from flop to flop" $index $position $wire]
  incr index
}
close $report

set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan chains: %d flops in %d chains of %s, spread %.2f%%, %d lockup latches" \
  $total $chain_count [join $lengths /] $spread $lockups]

# new cells onto the supply nets and into rows
global_connect
detailed_placement
check_placement

write_db $::env(RWB_OUT)
