# Constraint gate for one mode: every SDC name matches and every endpoint is constrained

source $::env(RWB_SCRIPTS)/libraries.tcl
read_db $::env(RWB_IN)
read_views_liberty SS
set mode $::env(RWB_MODE)
set failures 0

# The timer warns and carries on when a name matches nothing, so read its messages back.
utl::teeStringBegin
read_mode_sdc $mode
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
if {[llength $unmatched]} {
  puts "FAIL sdc/$mode: [llength $unmatched] warnings while reading the SDC"
  foreach line $unmatched {
    puts "  $line"
  }
  incr failures
} else {
  puts "PASS sdc/$mode"
}

# An asynchronous input has no input delay, and an endpoint that only it reaches has no
# clocked arrival. A set_max_delay bounds both instead.
proc bounded {end object} {
  if {$end eq "from"} {
    set ends [find_timing_paths -from [get_ports $object] -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_pins -quiet $object] -path_delay max -group_path_count 1]
  }
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

# Until the chains are stitched, no SI pin is fed by a flop, a lockup latch or a scan input,
# and scan outputs have nothing to time.
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      set stitched 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      set stitched 1
    }
  }
  if {$stitched} break
}

# unconstrained endpoints, inputs and outputs without delays, unclocked registers, loops
set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  if {[string match "*input port*missing set_input_delay*" [lindex $problem 0]]} {
    set objects [lmap port $objects { expr {[bounded from $port] ? [continue] : $port} }]
  }
  if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
    set objects [lmap pin $objects { expr {[string match */* $pin] && [bounded to $pin] ? [continue] : $pin} }]
  }
  if {!$stitched} {
    set objects [lsearch -all -inline -not -glob $objects {scan_out*}]
  }
  if {[llength $objects]} {
    lappend problems [list [lindex $problem 0] {*}$objects]
  }
}
if {[llength $problems]} {
  puts "FAIL constrained/$mode"
  foreach problem $problems {
    puts "  [lindex $problem 0] [lrange $problem 1 10]"
  }
  incr failures
} else {
  puts "PASS constrained/$mode[expr {$stitched ? "" : " (scan outputs wait for the chains)"}]"
}

# The mode's levels arrive where they are used: the slices' test pins at the top, and every
# scan flop's SE outside scan. A wrong polarity on a held QN pin shows here.
set test_level [expr {$mode in {shift capture} ? 1 : 0}]
set bist_level [expr {$mode eq "bist" ? 1 : 0}]
set wrong {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rwb_slice"} {
    foreach {pin level} [list test_mode $test_level bist_mode $bist_level] {
      set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/$pin"]]
      if {$value ne $level} {
        lappend wrong "[$inst getName]/$pin is $value, not $level"
      }
    }
  } elseif {[string match SDF* $master] && $mode in {func bist}} {
    set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/SE"]]
    if {$value ne "0"} {
      lappend wrong "[$inst getName]/SE is $value, not 0"
    }
  }
}
if {[llength $wrong]} {
  puts "FAIL levels/$mode: [llength $wrong] pins: [lrange $wrong 0 9]"
  incr failures
} else {
  puts "PASS levels/$mode"
}

if {$failures} {
  error "$failures constraint checks failed in $mode"
}
