# Spare cells for metal-only fixes, and the place of the metal-programmable revision cells
#
# Runs on the globally placed level, before detailed placement (specification, Spare cells and
# the metal revision). A cluster of spare gates and one core-clock flop is dropped at every
# point of a diamond lattice over the standard-cell rows, whose points lie at most the pitch
# less a margin from any point of the rows, Manhattan distance; denser where the registers of
# named units gather; and wherever a function cell would still lie further from a cluster.
# Clusters keep out of the macros' halos, the channels between macros and the clock's entry.
#
# Settings (environment):
#   RWB_SPARE_PITCH        pitch, um: the largest distance from a function cell to a spare of
#                          each type
#   RWB_SPARE_MARGIN       um kept under the pitch for the cluster's width and legalisation
#   RWB_SPARE_CLUSTER      masters of one cluster; the flops among them take the core clock
#   RWB_SPARE_DENSE        name patterns of registers beside which clusters stand at half the
#                          lattice's spacing, and RWB_SPARE_DENSE_EXCLUDE patterns taken out
#   RWB_SPARE_DENSE_MIN    registers of those units in a half-spacing bin that earn a cluster
#   RWB_SPARE_KEEPOUT      um kept from macros (beyond their row cut), channels and clock entry
#   RWB_SPARE_CHANNEL_MAX  um: a gap between two macros up to this wide is a channel
#   RWB_SPARE_APB          at the top: clock port, flop master and count of the APB-clock
#                          spares beside the register bank
#   RWB_SPARE_BANK         name pattern of the register bank's registers
#   RWB_REVISION           name pattern of the revision's tie cells, placed in one row beside
#                          the register bank
#   RWB_TRUNK_MASTERS      masters whose clk pins the top's trunk feeds (its line is kept clear)
#   RWB_SPARE_NEAR_CELLS   1: lattice points with no function cell within half a spacing are left out

read_db $::env(RWB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "spare cells: $name is not set"
  }
  return $default
}

set pitch [um [setting RWB_SPARE_PITCH]]
set margin [um [setting RWB_SPARE_MARGIN]]
set spacing [expr {$pitch - $margin}]
set keepout [um [setting RWB_SPARE_KEEPOUT]]
set channel_max [um [setting RWB_SPARE_CHANNEL_MAX]]
set cluster_masters {}
foreach name [setting RWB_SPARE_CLUSTER] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend cluster_masters $master
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set core_clock [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# rows and what the clusters keep out of

set row_height 0
set site_width 0
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $rows_at]]
# sites are counted from the core's edge
set site_origin [[$block getCoreArea] xMin]

set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
}
# channels: the gap between two macros that face each other across at most channel_max
set channels 0
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$gap > 0 && $gap <= $channel_max && $high > $low} {
      lappend blocked [list [expr {$ax1 - $keepout}] [expr {$low - $keepout}] [expr {$bx0 + $keepout}] [expr {$high + $keepout}]]
      incr channels
    }
  }
}
# the clock's entry: the clk pin, and at the top the trunk's line under the slices' clk pins
# and its rise from the pin (top_clock_trunk.tcl draws them after placement)
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set port_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
lappend blocked [list [expr {$port_x - 2 * $keepout}] [expr {$port_y - 2 * $keepout}] \
  [expr {$port_x + 2 * $keepout}] [expr {$port_y + 2 * $keepout}]]
set trunk_pins {}
if {[info exists ::env(RWB_TRUNK_MASTERS)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(RWB_TRUNK_MASTERS) [[$inst getMaster] getName]] >= 0} {
      lappend trunk_pins [lrange [[$inst findITerm clk] getAvgXY] 1 2]
    }
  }
}
if {[llength $trunk_pins]} {
  set xs [lmap pin $trunk_pins {lindex $pin 0}]
  set trunk_y [expr {[tcl::mathfunc::min {*}[lmap pin $trunk_pins {lindex $pin 1}]] - [um 2]}]
  lappend blocked [list [expr {min($port_x, [tcl::mathfunc::min {*}$xs]) - $keepout}] [expr {$trunk_y - $keepout}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $keepout}] [expr {$trunk_y + $keepout}]]
  lappend blocked [list [expr {$port_x - $keepout}] $port_y [expr {$port_x + $keepout}] $trunk_y]
}
puts [format "spare cells: %d macros, %d channels and the clock's entry kept %.1f um clear" \
  [llength $macros] $channels [expr {double($keepout) / $dbu}]]

proc overlaps {box} {
  global blocked
  lassign $box x0 y0 x1 y1
  foreach other $blocked {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# A row at y holds x0..x1
proc row_holds {y x0 x1} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment low high orient
    if {$low <= $x0 && $x1 <= $high} {
      return $orient
    }
  }
  return ""
}

# Lower left corner of a free spot of the given width over `height` rows, nearest to a point
# (Manhattan) within a reach, or "" if there is none
proc free_spot {x y width height reach} {
  global row_ys row_height site_width
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $height * $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    for {set dx 0} {$dx <= $reach - $dy} {incr dx $site_width} {
      foreach sign {1 -1} {
        set x0 [expr {$::site_origin + (($x + $sign * $dx - $width / 2 - $::site_origin) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $width}]
        set ok 1
        for {set r 0} {$r < $height} {incr r} {
          if {[row_holds [expr {$row_y + $r * $row_height}] $x0 $x1] eq ""} {
            set ok 0
            break
          }
        }
        if {!$ok || [overlaps [list $x0 $row_y $x1 [expr {$row_y + $height * $row_height}]]]} continue
        set distance [expr {$dx + $dy}]
        if {$distance < $best_distance} {
          set best [list $x0 $row_y]
          set best_distance $distance
        }
        break
      }
      if {$best ne "" && $dx + $dy >= $best_distance} break
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# cluster shape: the masters in two rows of about equal width

set cluster_rows {{} {}}
set widths {0 0}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cluster_masters] {
  set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset cluster_rows $r [concat [lindex $cluster_rows $r] [list $master]]
  lset widths $r [expr {[lindex $widths $r] + [$master getWidth]}]
}
# one tie-low cell a cluster, in its narrower row, and a tie-high one if any master has a set
# or reset pin
set needs_high 0
foreach master $cluster_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {SETN RESETN}} {
      set needs_high 1
    }
  }
}
set ties [list $tie_low]
if {$needs_high} {
  lappend ties $tie_high
}
foreach tie $ties {
  set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset cluster_rows $r [concat [lindex $cluster_rows $r] [list $tie]]
  lset widths $r [expr {[lindex $widths $r] + [$tie getWidth]}]
}
set cluster_width [expr {(max([lindex $widths 0], [lindex $widths 1]) + $site_width - 1) / $site_width * $site_width}]
puts [format "spare cells: cluster of %d cells, %.3f um wide over two rows" \
  [llength [concat {*}$cluster_rows]] [expr {double($cluster_width) / $dbu}]]

# ----------------------------------------------------------------------------
# points

set core [$block getCoreArea]
set points {}
proc add_point {x y reach} {
  global points cluster_width
  set spot [free_spot $x $y $cluster_width 2 $reach]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot x0 y0
  lappend points [list [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $::row_height}]]
  return 1
}

# Function cells on bins of 2 um, for the lattice and the fill below
set cell_bins [dict create]
set bin_size [um 2]
# the rows' cut around each macro (floorplan_slice.tcl, floorplan_top.tcl)
set row_cut [um 2]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] \
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Global placement leaves a few cells over a macro, which detailed placement moves out: such a
  # cell is taken at the nearest edge of the macro's row cut.
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    set x0 [expr {$x0 - $row_cut}]
    set y0 [expr {$y0 - $row_cut}]
    set x1 [expr {$x1 + $row_cut}]
    set y1 [expr {$y1 + $row_cut}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edge [lindex [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
      lassign $edge -> x y
    }
  }
  set x [expr {$x / $bin_size}]
  set y [expr {$y / $bin_size}]
  dict set cell_bins "$x $y" [list [expr {$x * $bin_size + $bin_size / 2}] [expr {$y * $bin_size + $bin_size / 2}]]
}
# A function cell's bin within a reach (Manhattan) of a point
proc cells_near {x y reach} {
  global cell_bins bin_size
  set span [expr {$reach / $bin_size + 1}]
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      if {![dict exists $cell_bins "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
      lassign [dict get $cell_bins "[expr {$bx + $dx}] [expr {$by + $dy}]"] cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# Diamond lattice: points a spacing apart along x and y on alternate rows, which puts every
# place within one spacing (Manhattan) of a point, with half the points of a square grid.
set lattice 0
set empty 0
set near_cells_only [expr {[info exists ::env(RWB_SPARE_NEAR_CELLS)] && $::env(RWB_SPARE_NEAR_CELLS)}]
set columns [expr {int(ceil(double([$core dx]) / $spacing))}]
set lines [expr {int(ceil(double([$core dy]) / $spacing))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
for {set j 0} {$j <= $lines} {incr j} {
  for {set i 0} {$i <= $columns} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {round([$core xMin] + $i * $step_x)}]
    set y [expr {round([$core yMin] + $j * $step_y)}]
    # With RWB_SPARE_NEAR_CELLS, a point with no function cell within half a spacing is left
    # out: it serves no cell that its neighbours and the fill below would not, and its flop
    # hangs alone on a distant clock leaf (a corner flop of the first top with spares took
    # 158 ps of clock slew at TT).
    if {$near_cells_only && ![cells_near $x $y [expr {$spacing / 2}]]} {
      incr empty
      continue
    }
    incr lattice [add_point $x $y [expr {$spacing / 2}]]
  }
}
puts [format "spare cells: lattice of %.2f x %.2f um, %d points with room, %d left out with no function cell near" \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $lattice $empty]

# Denser beside the named units' registers: a cluster for each bin of half the spacing that holds
# enough of them, at their centre, unless a cluster is already within a quarter spacing.
set dense 0
if {[info exists ::env(RWB_SPARE_DENSE)] && $::env(RWB_SPARE_DENSE) ne ""} {
  set excluded [setting RWB_SPARE_DENSE_EXCLUDE none]
  set bin [expr {$spacing / 2}]
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|ASYNC)} $master]} continue
    set match 0
    foreach pattern $::env(RWB_SPARE_DENSE) {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set match 0
      }
    }
    if {!$match} continue
    lassign [$inst getLocation] x y
    dict lappend members "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
  }
  dict for {key places} $members {
    if {[llength $places] < [setting RWB_SPARE_DENSE_MIN]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $spacing / 4} {
        set near 1
      }
    }
    if {!$near} {
      incr dense [add_point $x $y [expr {$spacing / 4}]]
    }
  }
  puts "spare cells: $dense clusters beside the registers of $::env(RWB_SPARE_DENSE)"
}

# Function cells still further than the spacing from every point get a cluster of their own,
# the furthest first, on bins of 2 um.
proc farthest {} {
  global cell_bins points
  set worst -1
  set where {}
  dict for {key place} $cell_bins {
    lassign $place x y
    set nearest 1e18
    foreach point $points {
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $place
    }
  }
  return [list $worst {*}$where]
}
set filled 0
while {1} {
  lassign [farthest] worst x y
  if {$worst <= $spacing} break
  if {$filled >= 100 || ![add_point $x $y [expr {$spacing / 2}]]} {
    error [format "spare cells: function cells at %.2f %.2f um lie %.2f um from the nearest cluster, and no cluster fits within reach" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($worst) / $dbu}]]
  }
  incr filled
}
puts [format "spare cells: %d clusters added where function cells lay beyond %.1f um; furthest now %.2f um from a cluster's centre" \
  $filled [expr {double($spacing) / $dbu}] [expr {double($worst) / $dbu}]]

# ----------------------------------------------------------------------------
# cells

set held {}
proc tie_net {name master} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {[string match TIEHI* [$master getName]] ? "H" : "L"}]] connect $net
  lappend ::held $inst $net
  return [list $inst $net]
}

# Each input of a spare goes to the cluster's tie-low net, set and reset pins to its tie-high
# net, and a flop's clock to the given clock net. Outputs stay open. Gates and ties are
# dont_touch; flops are left free for the tree builder.
proc connect_spare {inst low high clock} {
  set flop 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {$pin eq "CLK"} {
      $iterm connect $clock
      set flop 1
    } elseif {$pin in {SETN RESETN}} {
      $iterm connect $high
    } else {
      $iterm connect $low
    }
  }
  if {!$flop} {
    lappend ::held $inst
  }
}

proc place_row {insts x y orient} {
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

set count [dict create]
set index 0
foreach point $points {
  set tag [format "spare_%03d" $index]
  lassign $point cx cy
  set low NULL
  set high NULL
  set rows {}
  set ties_made {}
  set n 0
  foreach row_masters $cluster_rows {
    set insts {}
    foreach master $row_masters {
      set short [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      if {$master eq $::tie_low} {
        lassign [tie_net ${tag}_tielo $master] inst low
      } elseif {$master eq $::tie_high} {
        lassign [tie_net ${tag}_tiehi $master] inst high
      } else {
        set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $tag $n $short]]
        incr n
        dict incr count [$master getName]
      }
      lappend insts $inst
    }
    lappend rows $insts
  }
  foreach inst [concat {*}$rows] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      connect_spare $inst $low $high $core_clock
    }
  }
  set x0 [expr {$cx - $cluster_width / 2}]
  set y0 [expr {$cy - $row_height}]
  place_row [lindex $rows 0] $x0 $y0 [lindex [row_holds $y0 $x0 [expr {$x0 + $cluster_width}]] 0]
  set y1 [expr {$y0 + $row_height}]
  place_row [lindex $rows 1] $x0 $y1 [lindex [row_holds $y1 $x0 [expr {$x0 + $cluster_width}]] 0]
  incr index
}

# ----------------------------------------------------------------------------
# revision cells and APB-clock spares beside the register bank (top)

# Cells in one row on the free spot nearest to a point, within 20 um; returns x, y and width
proc row_beside {insts x y what} {
  set width [tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
  set spot [free_spot $x $y $width 1 [um 20]]
  if {$spot eq ""} {
    error "spare cells: no room for $what beside the register bank"
  }
  lassign $spot x y
  place_row $insts $x $y [row_holds $y $x [expr {$x + $width}]]
  return [list $x $y $width]
}

if {[info exists ::env(RWB_REVISION)] && $::env(RWB_REVISION) ne ""} {
  set bank {}
  foreach inst [$block getInsts] {
    if {[string match [setting RWB_SPARE_BANK] [$inst getName]]} {
      lappend bank [$inst getLocation]
    }
  }
  if {![llength $bank]} {
    error "spare cells: no register of the bank matches $::env(RWB_SPARE_BANK)"
  }
  set bank_x [expr {round([tcl::mathop::+ {*}[lmap p $bank {lindex $p 0}]] / double([llength $bank]))}]
  set bank_y [expr {round([tcl::mathop::+ {*}[lmap p $bank {lindex $p 1}]] / double([llength $bank]))}]
  # revision: TIEHI and TIELO of each bit side by side, bit 0 first, in one row, held in place
  set revision {}
  foreach bit {0 1 2 3 4 5 6 7} {
    foreach cell {u_high u_low} {
      set name [string map [list * "g_bit\\\[$bit\\\].$cell"] $::env(RWB_REVISION)]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spare cells: no revision cell $name"
      }
      lappend revision $inst
    }
  }
  lassign [row_beside $revision $bank_x $bank_y "the revision cells"] x y width
  foreach inst $revision {
    $inst setPlacementStatus FIRM
  }
  puts [format "spare cells: revision cells in one row at %.3f %.3f um, held in place" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend blocked [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]

  # APB-clock flops, with their reset and set pins tied high, next to them
  lassign [setting RWB_SPARE_APB] apb_port apb_master apb_count
  set apb_clock [[$block findBTerm $apb_port] getNet]
  set master [$db findMaster $apb_master]
  set apb_insts {}
  lassign [tie_net spare_apb_tielo $tie_low] inst low
  lappend apb_insts $inst
  lassign [tie_net spare_apb_tiehi $tie_high] inst high
  lappend apb_insts $inst
  for {set i 0} {$i < $apb_count} {incr i} {
    set inst [odb::dbInst_create $block $master [format "spare_apb_%02d_%s" $i [regsub {_ASAP7_75t_\w+$} $apb_master {}]]]
    connect_spare $inst $low $high $apb_clock
    lappend apb_insts $inst
    dict incr count "$apb_master on $apb_port"
  }
  row_beside $apb_insts $bank_x $bank_y "the APB-clock spares"
}

# Spare gates, tie cells and the tie nets become dont_touch once every spare is connected to its
# ties and supplies (global_connect skips dont_touch cells). The revision's tie cells and nets are
# dont_touch from global placement on (global_place.tcl).
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

set total 0
dict for {master n} $count {
  puts [format "spare cells: %4d %s" $n $master]
  incr total $n
}
puts "spare cells: $total spares in [llength $points] clusters ($lattice lattice, $dense dense, $filled filled)"

write_db $::env(RWB_OUT)
