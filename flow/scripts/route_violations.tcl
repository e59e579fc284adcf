# Markers that a detailed route left, read from its -output_drc report
#
# The router holds a net with a non-default rule to that rule's spacing, which for the clock
# tree's nets is twice the LEF's, and sign-off holds such nets to the LEF's spacing only. A
# spacing marker with such a net among its sources can therefore stand, to be judged by
# sign-off's routing and DRC checks; every other marker, and any line of the report that is not
# understood, stops the stage. Returns the number of markers that stand.
proc route_violations {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set kinds [dict create]
  set standing 0
  set type ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {[regexp {^\s+bbox = } $line]} continue
    if {![regexp {^\s+srcs: (.*)$} $line -> sources] || $type eq ""} {
      error "route violations: line not understood in $report: $line"
    }
    set ruled 0
    # the names keep their escapes (g_slice\[0\]), so the sources are split on blanks, not as a list
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        set ruled 1
      }
    }
    if {![string match "*Spacing*" $type] || !$ruled} {
      error "route violations: $type between $sources, not a spacing to a net with a non-default rule"
    }
    dict incr kinds $type
    incr standing
    set type ""
  }
  if {$type ne ""} {
    error "route violations: a marker of $type without sources in $report"
  }
  puts "route violations: $standing left, each a spacing to a net with a non-default rule\
    ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"
  return $standing
}
