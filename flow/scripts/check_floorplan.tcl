# Floorplan and scan targets of one placed level, against its database and the flow's settings

set level $::env(RWB_LEVEL)
set database $::env(RWB_IN)
set limits signoff/$level.limits.toml
set misses 0

proc result {name offenders {detail ""}} {
  global misses
  if {[llength $offenders]} {
    puts "MISS $name: [lrange $offenders 0 7][expr {[llength $offenders] > 8 ? " and [expr {[llength $offenders] - 8}] more" : ""}]"
    incr misses
  } else {
    puts "OK   $name $detail"
  }
}

foreach file [list $database $limits $::env(RWB_SDC)] {
  if {![file readable $file]} {
    puts "MISS input: $file is missing"
    exit 1
  }
}
if {$level ni {rwb_slice rwb_top}} {
  puts "MISS input: no targets for level $level"
  exit 1
}

source $::env(RWB_SCRIPTS)/libraries.tcl
read_db $database
read_views_liberty SS
read_mode_sdc func

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Instances of one master in index order, as the floorplan places them
proc by_index {master} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] < 2} {
    return [lmap name $names { $block findInst $name }]
  }
  set numbers [lmap name $names { regexp -all -inline {\d+} $name }]
  for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
    if {[llength [lsort -unique [lmap row $numbers { lindex $row $i }]]] == [llength $names]} {
      set ranked [lsort -integer -index 0 [lmap name $names row $numbers { list [lindex $row $i] $name }]]
      return [lmap pair $ranked { $block findInst [lindex $pair 1] }]
    }
  }
  return {}
}

# cells and utilization
set placed_cells 0
set slvt_cells 0
set cell_area 0
set spare_cells 0
set spare_area 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  # spare cells and their ties (spare_cells.tcl) are counted apart
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr placed_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
result placed $unplaced
puts "placed_cells $placed_cells"
puts "spare_cells $spare_cells"
set slvt [expr {$placed_cells ? 100.0 * $slvt_cells / $placed_cells : 0}]
result vt [expr {$slvt <= 25.0 ? {} : [list [format "SLVT %.1f%% of cells, at most 25" $slvt]]}] [format "SLVT %.1f%% of placed cells" $slvt]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# The function's cells are held to the plan; the spares' share is given beside them.
set utilization [expr {100.0 * ($cell_area - $spare_area) / $core_area}]
set spare_share [expr {100.0 * $spare_area / $core_area}]
if {$level eq "rwb_slice"} {
  result utilization [expr {abs($utilization - 54.0) <= 1.0 ? {} : [list [format "%.2f%%, planned 54 +-1" $utilization]]}] \
    [format "%.2f%% (cells, taps and macros over the core), spares %.2f%% beside it" $utilization $spare_share]
} else {
  puts [format "utilization %.2f%%, spares %.2f%% beside it" $utilization $spare_share]
}

# macros where the plan puts them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set placement {}
if {$level eq "rwb_slice"} {
  # Banks along the north edge in index order, as two facing pairs with 20 um channels.
  set banks [by_index fakeram_256x128]
  if {[llength $banks] != 4} {
    lappend placement "found [llength $banks] banks, not four with one index"
  } else {
    foreach bank $banks orientation {MY R0 MY R0} {
      if {[$bank getOrient] ne $orientation} {
        lappend placement "[$bank getName] is [$bank getOrient], planned $orientation"
      }
      if {abs([microns [expr {[$core yMax] - [[$bank getBBox] yMax]}]]) > 1.0} {
        lappend placement "[$bank getName] is off the north edge"
      }
    }
    foreach {first second} $banks {
      set gap [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      if {$gap < 19.0 || $gap > 21.0} {
        lappend placement [format "channel %s to %s is %.2f um, planned about 20" [$first getName] [$second getName] $gap]
      }
    }
    for {set i 1} {$i < 4} {incr i} {
      if {[[[lindex $banks $i] getBBox] xMin] <= [[[lindex $banks [expr {$i - 1}]] getBBox] xMin]} {
        lappend placement "banks not west to east in index order"
      }
    }
  }
} else {
  # Slices along the north edge west to east, channels of at most 10 um.
  set slices [by_index rwb_slice]
  if {[llength $slices] != 4} {
    lappend placement "found [llength $slices] slices, not four with one index"
  } else {
    foreach slice $slices {
      if {[$slice getOrient] ne "R0"} {
        lappend placement "[$slice getName] is [$slice getOrient], planned R0"
      }
      if {abs([microns [expr {[$core yMax] - [[$slice getBBox] yMax]}]]) > 1.0} {
        lappend placement "[$slice getName] is off the north edge"
      }
    }
    for {set i 1} {$i < 4} {incr i} {
      set gap [microns [expr {[[[lindex $slices $i] getBBox] xMin] - [[[lindex $slices [expr {$i - 1}]] getBBox] xMax]}]]
      if {$gap <= 0 || $gap > 10.0} {
        lappend placement [format "channel before %s is %.2f um, planned at most 10" [[lindex $slices $i] getName] $gap]
      }
    }
    # SRAMs in the spine at the east end, the staging pair facing across its channel.
    set spine_top [[[lindex $slices 0] getBBox] yMin]
    set staging [by_index fakeram7_64x256]
    set header [by_index fakeram7_256x32]
    foreach sram [concat $staging $header] orientation {MY R0 R0} {
      if {[$sram getOrient] ne $orientation} {
        lappend placement "[$sram getName] is [$sram getOrient], planned $orientation"
      }
      if {[[$sram getBBox] yMax] > $spine_top || [[$sram getBBox] xMin] < [$die xMin] + 0.7 * [$die dx]} {
        lappend placement "[$sram getName] is not in the east end of the spine"
      }
    }
    if {[llength $staging] == 2} {
      set gap [microns [expr {[[[lindex $staging 1] getBBox] xMin] - [[[lindex $staging 0] getBBox] xMax]}]]
      if {$gap < 19.0 || $gap > 21.0} {
        lappend placement [format "staging channel is %.2f um, planned about 20" $gap]
      }
    }
  }
}
result macros $placement "[llength $macros] macros as planned"

# Keep-outs: no row and no cell within 2 um of a macro.
set halo [expr {round(2.0 * $dbu) - 1}]
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep]} {
      lappend crowded "row [$row getName] by [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $keep]} {
      lappend crowded "[$inst getName] by [$macro getName]"
    }
  }
}
result keep-outs $crowded "2 um clear around every macro"

# pins on the planned edges
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
if {$level eq "rwb_slice"} {
  set plan {* south}
} else {
  set plan {pix_* west axi_* east apb_* south irq south tap_* south scan_* south clk south rst_n south}
}
set astray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend astray "[$bterm getName] unplaced"
    continue
  }
  foreach {pattern edge} $plan {
    if {[string match $pattern [$bterm getName]]} {
      if {[edge_of $bterm] ne $edge} {
        lappend astray "[$bterm getName] on [edge_of $bterm], planned $edge"
      }
      break
    }
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {$level eq "rwb_slice"} {
  set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  if {abs($clock_x - $middle) > 1.0} {
    lappend astray [format "clk at x %.2f um, planned the middle %.2f" $clock_x $middle]
  }
} elseif {$clock_x > 20.0} {
  lappend astray [format "clk at x %.2f um, planned the south-west corner" $clock_x]
}
result pins $astray

# Scan: every flop of the core clock is a scan flop, except the scan-enable pipeline.
proc driven_through_buffers {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}
set pipeline {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach flop [concat {*}[lmap net $front { driven_through_buffers $net }]] {
    if {![dict exists $pipeline [$flop getName]]} {
      dict set pipeline [$flop getName] 1
      lappend next [[$flop findITerm QN] getNet]
    }
  }
  set front $next
}
set plain {}
set scan_flops 0
set no_twin 0
set other_clocks 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    continue
  }
  if {![string match DFF* $master]} continue
  # spare flops stay off the chains (spare_cells.tcl)
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[lsearch -exact [lmap clock $clocks { get_name $clock }] clk] < 0} {
    incr other_clocks
  } elseif {[dict exists $pipeline [$inst getName]]} {
    continue
  } elseif {[string match DFFHQ* $master]} {
    lappend plain "[$inst getName] ($master)"
  } else {
    # Flops with an asynchronous reset or a falling edge have no scan twin in the kit.
    incr no_twin
  }
}
result scan $plain "$scan_flops scan flops; plain: [dict size $pipeline] in the scan-enable pipeline,\
  $no_twin without a scan twin, $other_clocks on other clocks, $spare_flops spares"

# routing layers of the block, its pins and grid, against the specification's limit
set planned [expr {$level eq "rwb_slice" ? "M6" : "M7"}]
set layers {}
set top_routing [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_routing eq "NULL" || [$top_routing getName] ne $planned} {
  lappend layers "highest routing layer is [expr {$top_routing eq "NULL" ? "unset" : [$top_routing getName]}], planned $planned"
}
set planned_level [[$tech findLayer $planned] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} && $level eq "rwb_top" ? 9 : $planned_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend layers "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {$level eq "rwb_slice"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $planned_level} {
          lappend layers "supply [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
}
set text [read [open $limits]]
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> limit_layer] || $limit_layer ne $planned} {
  lappend layers "$limits gives no top_layer $planned"
}
result layers [lsort -unique $layers] "signals up to $planned"

if {$misses} {
  puts "$level: $misses floorplan checks missed"
  exit 1
}
puts "$level: floorplan checks passed"
