# Targets of the routed engine that sign-off does not measure: slice outline, channels, Vt mix, size and IR sum

set failures 0

proc verdict {pass name text} {
  global failures
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} {
    incr failures
  }
}

# Each database is read into a database of its own, so that all three stay open together.
proc open_block {file} {
  if {![file readable $file]} {
    verdict 0 input "$file is missing"
    return NULL
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    verdict 0 input "$file can't be read: $message"
    return NULL
  }
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

# Counted as the floorplan check does: placed_cells leaves out macros, taps, fill and decap,
# and the utilization takes cells, taps and macros over the core. Spare cells and their ties
# (spare_*, spare_cells.tcl) are counted apart, and the utilization is given without them too.
proc count_cells {block} {
  set cells 0
  set spares 0
  set slvt 0
  set area 0.0
  set spare_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set cell_area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $cell_area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  return [dict create cells $cells spares $spares slvt $slvt unplaced $unplaced core_area $core_area \
    utilization [expr {100.0 * $area / $core_area}] \
    function_utilization [expr {100.0 * ($area - $spare_area) / $core_area}] \
    spare_utilization [expr {100.0 * $spare_area / $core_area}]]
}

set slice [open_block $::env(RWB_SLICE_DB)]
set placed_slice [open_block $::env(RWB_SLICE_PLACED_DB)]
set top [open_block $::env(RWB_TOP_DB)]

# every cell placed
set counts {}
foreach {level block file} [list rwb_slice $slice $::env(RWB_SLICE_DB) rwb_top $top $::env(RWB_TOP_DB)] {
  if {$block eq "NULL"} continue
  dict set counts $level [count_cells $block]
  set unplaced [dict get $counts $level unplaced]
  verdict [expr {$unplaced == 0}] "placed $level" "$unplaced unplaced instances in $file"
}

# slice outline
# The specification's 54% sets the outline from the placed netlist. The tree and the repair
# buffers that come later raise the final figure, so the final slice must keep that outline,
# and its final utilization is reported beside it. The function's cells are held to the 54%;
# the spares' share is given beside them.
set planned [expr {100.0 * $::env(RWB_SLICE_UTILIZATION)}]
set tolerance $::env(RWB_UTILIZATION_TOLERANCE)
if {$slice ne "NULL" && $placed_slice ne "NULL"} {
  set placed [count_cells $placed_slice]
  set placed_utilization [dict get $placed function_utilization]
  set final_utilization [dict get $counts rwb_slice utilization]
  verdict [expr {abs($placed_utilization - $planned) <= $tolerance}] "slice utilization" \
    [format "function %.2f%% when placed, planned %.0f +-%s, and spares %.2f%% (%.2f%% with them); %.2f%% final with the tree, repair buffers and spares (%.2f%% without the spares)" \
      $placed_utilization $planned $tolerance [dict get $placed spare_utilization] [dict get $placed utilization] \
      $final_utilization [dict get $counts rwb_slice function_utilization]]
  set placed_core [dict get $placed core_area]
  set final_core [dict get $counts rwb_slice core_area]
  verdict [expr {abs($final_core - $placed_core) < 0.01}] "slice outline" \
    [format "core %.1f um2 final, %.1f um2 when placed" $final_core $placed_core]
}

# channels between the slices
set max_channel $::env(RWB_MAX_CHANNEL_UM)
if {$top ne "NULL"} {
  set boxes {}
  foreach index {0 1 2 3} {
    set inst [$top findInst u_slice$index]
    if {$inst eq "NULL"} {
      verdict 0 channels "no instance u_slice$index in the top"
      break
    }
    lappend boxes [$inst getBBox]
  }
  if {[llength $boxes] == 4} {
    set widths {}
    foreach west [lrange $boxes 0 2] east [lrange $boxes 1 3] {
      lappend widths [microns $top [expr {[$east xMin] - [$west xMax]}]]
    }
    set narrow [tcl::mathfunc::min {*}$widths]
    set wide [tcl::mathfunc::max {*}$widths]
    verdict [expr {$narrow > 0 && $wide <= $max_channel}] channels \
      "[join [lmap width $widths { format %.2f $width }] {, }] um from u_slice0 eastward (at most $max_channel)"
  }
}

# SLVT share at each level
set max_slvt $::env(RWB_MAX_SLVT_PCT)
dict for {level count} $counts {
  set cells [dict get $count cells]
  set share [expr {$cells ? 100.0 * [dict get $count slvt] / $cells : 100.0}]
  verdict [expr {$share <= $max_slvt}] "vt $level" \
    [format "SLVT %d of %d placed cells, %.1f%% (at most %s%%)" [dict get $count slvt] $cells $share $max_slvt]
}

# engine size against the customer's estimate
set estimate $::env(RWB_ENGINE_CELLS)
set spread $::env(RWB_ENGINE_CELLS_TOLERANCE_PCT)
if {[dict exists $counts rwb_slice] && [dict exists $counts rwb_top]} {
  set slice_cells [dict get $counts rwb_slice cells]
  set top_cells [dict get $counts rwb_top cells]
  set total [expr {$top_cells + 4 * $slice_cells}]
  set slice_spares [dict get $counts rwb_slice spares]
  set top_spares [dict get $counts rwb_top spares]
  set spares [expr {$top_spares + 4 * $slice_spares}]
  set function [expr {$total - $spares}]
  set difference [expr {100.0 * ($total - $estimate) / $estimate}]
  set function_difference [expr {100.0 * ($function - $estimate) / $estimate}]
  verdict [expr {abs($difference) <= $spread && abs($function_difference) <= $spread}] "engine cells" \
    [format "%d placed cells (top %d + 4 x slice %d), %+d or %+.1f%% against about %d (within %s%%); without the %d spare and tie cells (top %d + 4 x slice %d, %.2f%%), %d, %+.1f%%" \
      $total $top_cells $slice_cells [expr {$total - $estimate}] $difference $estimate $spread \
      $spares $top_spares $slice_spares [expr {100.0 * $spares / $total}] $function $function_difference]
}

# spare cells: counts by type, ties, open outputs and reach (check_spares.tcl)
source $::env(RWB_SCRIPTS)/check_spares.tcl
set spare_types [lsort -unique $::env(RWB_SPARE_CLUSTER)]
foreach {level block} [list rwb_slice $slice rwb_top $top] {
  if {$block eq "NULL"} continue
  incr failures [spare_check $block $level $spare_types $::env(RWB_SPARE_PITCH)]
}
if {$top ne "NULL"} {
  incr failures [revision_check $top $::env(RWB_REVISION) $::env(RWB_REVISION_VALUE)]
}

# IR drop of the two levels
# A slice's rails hang from the top's grid, so the two static drops add. Both are figures at
# workload power, and the specification's limit holds at 1.25 times that power.
set scale $::env(RWB_IR_POWER_SCALE)
set max_ir $::env(RWB_MAX_IR_PCT)
set drops {}
foreach {level file} [list rwb_top $::env(RWB_TOP_REPORT) rwb_slice $::env(RWB_SLICE_REPORT)] {
  if {![file readable $file]} {
    verdict 0 "ir $level" "$file is missing"
    continue
  }
  if {[catch {exec jq -e {.checks.ir.figures.ir_drop_pct.value | numbers} $file} value] ||
      ![string is double -strict $value]} {
    verdict 0 "ir $level" "$file has no figure ir_drop_pct under its ir check"
    continue
  }
  catch {exec jq -r {.checks.ir.status} $file} status
  puts [format "  ir %s: %.3f%% at workload power, check %s in %s" $level $value $status $file]
  lappend drops $value
}
if {[llength $drops] == 2} {
  set sum [expr {[lindex $drops 0] + [lindex $drops 1]}]
  set scaled [expr {$sum * $scale}]
  verdict [expr {$scaled <= $max_ir}] "ir sum" \
    [format "(%.3f + %.3f)%% x %s = %.3f%% (at most %s%%)" {*}$drops $scale $scaled $max_ir]
}

if {$failures} {
  puts "layout and IR targets: $failures missed"
  exit 1
}
puts "layout and IR targets: every one met"
