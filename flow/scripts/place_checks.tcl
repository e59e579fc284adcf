# Placement gate: legal cells and macros, and every supply pin on its net and grid

read_db $::env(RWB_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

proc box_text {box} {
  global dbu
  format "(%.3f %.3f %.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# placement
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
verdict placed $unplaced "instances unplaced"
set legal [expr {![catch {check_placement -verbose} message]}]
verdict legal [expr {$legal ? {} : [list $message]}] "check_placement failures"

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
set off_grid {}
set loose {}
set overlaps {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name [box_text $box]"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid "$name [box_text $box]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$macro getPlacementStatus]"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend overlaps "$name [$other getName]"
    }
  }
}
puts "macros: [llength $macros]"
verdict macros/inside $outside "macros outside the core"
verdict macros/grid $off_grid "macros off the manufacturing grid"
verdict macros/fixed $loose "macros not fixed"
verdict macros/overlap $overlaps "macro pairs overlapping"

# Standard cells must stay off the macros too.
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set second [$macro getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend covered "[$inst getName] [$macro getName]"
    }
  }
}
verdict macros/clear $covered "cells on a macro"

# supply pins on their nets, and each net a connected grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/pins $unconnected "supply pins off their net"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    verdict supply/$net_name [list $net_name] "supply nets without a grid"
    continue
  }
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  verdict supply/$net_name [expr {$grid_ok ? {} : [list $message]}] "grid check failures"
}

if {$failures} {
  error "$failures placement checks failed"
}
