# Markers that a detailed route left, read from its -output_drc report
#
# Each marker is a "violation type:" line followed by its "srcs:" and "bbox = ... on Layer" lines.
# Any marker stops the stage, with the count of each kind and layer; so do a line of the report
# that is not understood, a marker without its sources or box, and a missing report. Until the
# tree's rule was confined to the clock's own layers (cts.tcl), the top's hold ECO kept 749 spacing
# markers between root nets of that rule and the M1 and M2 rails, and this check let such markers
# stand. Returns 0.
proc route_violations {report} {
  if {![file exists $report]} {
    error "route violations: no report $report"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set marker {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $marker]} {
        lappend markers $marker
      }
      set marker [dict create type $type]
    } elseif {[llength $marker] && [regexp {^\s+srcs: (.*)$} $line -> sources]} {
      dict set marker sources $sources
    } elseif {[llength $marker] && [regexp {^\s+bbox = (.*)$} $line -> box]} {
      if {![regexp {on Layer (\S+)} $box -> layer]} {
        set layer "(layer not given)"
      }
      dict set marker layer $layer
    } else {
      error "route violations: line not understood in $report: $line"
    }
  }
  if {[llength $marker]} {
    lappend markers $marker
  }
  set kinds [dict create]
  foreach marker $markers {
    if {![dict exists $marker sources] || ![dict exists $marker layer]} {
      error "route violations: a marker of [dict get $marker type] without its sources or box in $report"
    }
    dict incr kinds "[dict get $marker type] [dict get $marker layer]"
  }
  if {[llength $markers]} {
    set examples [lmap marker [lrange $markers 0 4] {
      string cat [dict get $marker type] " on " [dict get $marker layer] " between " [dict get $marker sources]
    }]
    error "route violations: [llength $markers] markers left\
      ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]), such as: [join $examples {; }]"
  }
  puts "route violations: none in $report"
  return 0
}
