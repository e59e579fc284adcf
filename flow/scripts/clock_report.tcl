# Clock insertion and skew of a routed slice at each corner, against the specification's limits

source $::env(RWB_SCRIPTS)/corners.tcl
read_db $::env(RWB_IN)
read_corner_views
set ::clock_tree_built 1
set ::rwb_every_mode 1
read_mode_sdc func
set_propagated_clock [all_clocks]
# Extracted parasitics of the routed slice, else placement estimates before routing
if {[info exists ::env(RWB_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RWB_SPEF)
  }
} else {
  set_estimate_rc
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

# Insertion is the 595 ps cap less what the top's trunk spends on reaching the slice pins.
set max_insertion $::env(RWB_MAX_INSERTION_PS)
set max_skew $::env(RWB_MAX_SKEW_PS)

# Arrival of the rising clock at a pin, {late mean} in ps for one corner. The mean lies
# midway between the early and the late arrival, so that the derates do not count as skew.
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
        set time($side) [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [list $time(max) [expr {($time(min) + $time(max)) / 2}]]
}

# Flops and latches, not the clock gates, whose own checks cover them
set sinks {}
set banks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match */ICG* $cell]} continue
  if {[string match fakeram* [file tail $cell]]} {
    lappend banks $pin
  } else {
    lappend sinks $pin
  }
}
puts "[llength $sinks] register clock pins, [llength $banks] bank clock pins"

# arrivals are found by a timing update
sta::worst_slack_cmd max
set failures 0
foreach corner {slow fast} {
  set latest {0 {}}
  set early {1e9 {}}
  set late {-1e9 {}}
  foreach pin $sinks {
    lassign [arrival $pin $corner] insertion mean
    if {$insertion > [lindex $latest 0]} {
      set latest [list $insertion [get_full_name $pin]]
    }
    if {$mean < [lindex $early 0]} {
      set early [list $mean [get_full_name $pin]]
    }
    if {$mean > [lindex $late 0]} {
      set late [list $mean [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  set insertion_verdict [expr {[lindex $latest 0] <= $max_insertion ? "PASS" : "FAIL"}]
  set skew_verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
  puts [format "%s insertion %s: %.1f ps at %s (limit %s)" $insertion_verdict $corner \
    {*}$latest $max_insertion]
  puts [format "%s skew %s: %.1f ps, %.1f at %s to %.1f at %s (limit %s)" $skew_verdict $corner \
    $skew {*}$early {*}$late $max_skew]
  foreach pin $banks {
    puts [format "  bank %s: %.1f ps late, %.1f mean" [get_full_name $pin] {*}[arrival $pin $corner]]
  }
  incr failures [expr {($insertion_verdict eq "FAIL") + ($skew_verdict eq "FAIL")}]
}
if {$failures} {
  exit 1
}
