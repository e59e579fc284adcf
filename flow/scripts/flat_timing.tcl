# Flat timing of the whole engine in OpenSTA, one mode and one corner a session

set mode $::env(RWB_MODE)
set corner $::env(RWB_CORNER)
set min_slack $::env(RWB_MIN_SLACK_PS)
set title "$mode $corner"

# inputs
set inputs [list $::env(RWB_TOP_NETLIST) $::env(RWB_TOP_SPEF) $::env(RWB_SLICE_NETLIST) $::env(RWB_SLICE_SPEF) \
  $::env(RWB_SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL input $title: $file is missing"
    exit 1
  }
}

# libraries.tcl is written for openroad, which names message suppression differently.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $::env(RWB_SCRIPTS)/libraries.tcl
read_views_liberty $corner

read_verilog $::env(RWB_TOP_NETLIST)
read_verilog $::env(RWB_SLICE_NETLIST)
link_design rwb_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == rwb_slice" *] { get_full_name $cell }]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  puts "FAIL input $title: slice instances are {$slices}, not u_slice0 to u_slice3"
  exit 1
}

# parasitics
# The slices' SPEF goes after the top's, because reading the top's drops the slice side of
# every net that crosses a slice pin.
proc read_parasitics {} {
  global slices
  read_spef $::env(RWB_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(RWB_SLICE_SPEF)
  }
}
puts "flat $title: top [file tail $::env(RWB_TOP_NETLIST)] with [file tail $::env(RWB_TOP_SPEF)],\
  slices [file tail $::env(RWB_SLICE_NETLIST)] with [file tail $::env(RWB_SLICE_SPEF)]"
read_parasitics

# constraints
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# The top's SDC reaches only the top's own cells, so the slice's own settings are repeated here
# for its four copies. Outside scan the slice's scan-enable retiming flop holds its low level,
# and its banks have a typical view only, so they take 10% each way.
if {$mode in {func bist}} {
  set retiming [get_pins [lmap slice $slices { string cat $slice "/scan_en_q\$*/QN" }]]
  if {[llength $retiming] != 4} {
    puts "FAIL input $title: [llength $retiming] scan-enable retiming flops in the slices, not four"
    exit 1
  }
  set_case_analysis 1 $retiming
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram_256x128/fakeram_256x128]

# The SDC sets output loads after the parasitics were read, and OpenSTA times those nets
# wrongly until the SPEF is read again.
read_parasitics

# Every loaded net is annotated. Input ports that drive nothing have no parasitics, nor do
# the open outputs of spare cells.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  puts "FAIL parasitics $title: [llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
  exit 1
}

# slack
# Only the sign-off corners are judged. A typical session serves the clock targets.
set judged [expr {$corner in {SS FF}}]
set failures 0
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL $check $title: no path was timed"
    incr failures
    continue
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set verdict [expr {$worst >= $min_slack ? "PASS" : "FAIL"}]
  if {!$judged} {
    set verdict " "
  }
  puts [format "%s %s %s: wns %.1f ps, tns %.1f ps, %d endpoints below 0, worst at %s (limit %s)" \
    $verdict $check $title $worst $total $count $endpoint $min_slack]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# Worst register endpoint of each level, to set beside each level's own sign-off
set levels {}
foreach pin [all_registers -data_pins] {
  set level [expr {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice] ? $slice : "top"}]
  dict lappend levels $level $pin
}
foreach {check side} {setup max hold min} {
  set figures {}
  foreach level [lsort [dict keys $levels]] {
    set paths [find_timing_paths -path_delay $side -to [dict get $levels $level] -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend figures [format "%s %.1f" $level [get_property [lindex $paths 0] slack]]
    }
  }
  puts "  $check $title at register endpoints, ps: [join $figures {, }]"
}

# worst paths
set report $::env(RWB_REPORT)
set stream [open $report w]
puts $stream "Flat timing, mode $mode, corner $corner, slices $slices"
close $stream
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

if {[info exists ::env(RWB_CLOCK_TARGETS)]} {
  source $::env(RWB_SCRIPTS)/clock_targets.tcl
}

puts "flat session $title finished with $failures failures"
exit [expr {$failures > 0}]
