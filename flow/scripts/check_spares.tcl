# Spare cells of a level, as spare_cells.tcl leaves them and the flow keeps them
# (specification, Spare cells and the metal revision):
# - counted by type, with every type of the cluster present;
# - every input tied: data pins to a tie cell's net, set and reset to a tie cell's net, a flop's
#   clock to a driven net; no spare input open or on a function net;
# - no output loaded;
# - from every placed function cell, the nearest spare of each type within the pitch
#   (Manhattan distance between cell centres).
# spare_check returns the number of failed items and prints one PASS or FAIL line for each.

proc spare_verdict {pass name text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  return [expr {!$pass}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# level: name for the report; types: masters that every cluster holds; pitch_um: the pitch
proc spare_check {block level types pitch_um} {
  set failures 0
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]

  set spares {}
  set ties 0
  set functions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] \
        || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    if {[string match spare_* [$inst getName]]} {
      if {[string match TIE* $name]} {
        incr ties
      } else {
        lappend spares $inst
      }
    } else {
      lappend functions $inst
    }
  }

  # counts by type
  set count [dict create]
  foreach type $types {
    dict set count $type 0
  }
  foreach inst $spares {
    dict incr count [[$inst getMaster] getName]
  }
  set missing {}
  set listing {}
  dict for {type n} $count {
    lappend listing "$n [regsub {_ASAP7_75t_\w+$} $type {}]"
    if {$n == 0} {
      lappend missing $type
    }
  }
  incr failures [spare_verdict [expr {[llength $spares] > 0 && ![llength $missing]}] "spares $level" \
    [format "%d spares and %d tie cells beside %d function cells (%.2f%%): %s%s" [llength $spares] $ties \
      [llength $functions] [expr {[llength $functions] ? 100.0 * [llength $spares] / [llength $functions] : 0}] \
      [join $listing {, }] [expr {[llength $missing] ? "; none of $missing" : ""}]]]

  # inputs tied, outputs open
  set open {}
  set untied {}
  set loaded {}
  set inputs 0
  set clocks 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend open $pin
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getMaster]
          }
        }
        if {[$mterm getName] eq "CLK"} {
          if {[llength $drivers] || [llength [$net getBTerms]]} {
            incr clocks
          } else {
            lappend open $pin
          }
        } elseif {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]} {
          incr inputs
        } else {
          lappend untied $pin
        }
      } elseif {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
          lappend loaded $pin
        }
      }
    }
  }
  incr failures [spare_verdict [expr {![llength $open] && ![llength $untied]}] "spare inputs $level" \
    [format "%d tied, %d clock pins on a clock net; %d open, %d not on a tie cell%s" $inputs $clocks \
      [llength $open] [llength $untied] [expr {[llength $open] + [llength $untied] ? ": [lrange [concat $open $untied] 0 4]" : ""}]]]
  incr failures [spare_verdict [expr {![llength $loaded]}] "spare outputs $level" \
    [format "%d outputs loaded%s" [llength $loaded] [expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]]]

  # distance from every function cell to the nearest spare of each type, on buckets of the pitch
  set unplaced 0
  foreach inst [concat $spares $functions] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    incr failures [spare_verdict 0 "spare reach $level" "$unplaced cells unplaced"]
    return $failures
  }
  set centres [lmap inst $functions {spare_centre $inst}]
  foreach type $types {
    set buckets [dict create]
    set all {}
    foreach inst $spares {
      if {[[$inst getMaster] getName] ne $type} continue
      lassign [spare_centre $inst] x y
      dict lappend buckets "[expr {$x / $pitch}] [expr {$y / $pitch}]" [list $x $y]
      lappend all [list $x $y]
    }
    if {![llength $all]} {
      incr failures [spare_verdict 0 "spare reach $level [regsub {_ASAP7_75t_\w+$} $type {}]" "no spare of this type"]
      continue
    }
    set worst 0
    set worst_at {}
    set beyond 0
    foreach centre $centres {
      lassign $centre x y
      set bx [expr {$x / $pitch}]
      set by [expr {$y / $pitch}]
      set nearest ""
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
          if {![dict exists $buckets $key]} continue
          foreach spare [dict get $buckets $key] {
            set d [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
            if {$nearest eq "" || $d < $nearest} {
              set nearest $d
            }
          }
        }
      }
      if {$nearest eq "" || $nearest > $pitch} {
        # beyond the pitch: measured against every spare of the type, for the report
        incr beyond
        set nearest ""
        foreach spare $all {
          set d [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
          if {$nearest eq "" || $d < $nearest} {
            set nearest $d
          }
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at $centre
      }
    }
    incr failures [spare_verdict [expr {!$beyond}] "spare reach $level [regsub {_ASAP7_75t_\w+$} $type {}]" \
      [format "furthest function cell %.2f um from its nearest spare (at most %s), at %.2f %.2f um; %d cells beyond" \
        [expr {double($worst) / $dbu}] $pitch_um [expr {double([lindex $worst_at 0]) / $dbu}] \
        [expr {double([lindex $worst_at 1]) / $dbu}] $beyond]]
  }
  return $failures
}

# The revision's tie cells at the top: for each bit of the pattern's g_bit[i], a tie-high and a
# tie-low cell, both dont_touch, side by side in one row, and the bit's net on exactly one of
# them. The value that the layout gives is held to the expected one (hex).
proc revision_check {block pattern expected} {
  set failures 0
  set value 0
  set found 0
  set problems {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set cells {}
    foreach cell {u_high u_low} {
      set name [string map [list * "g_bit\\\[$bit\\\].$cell"] $pattern]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "no $name"
        continue
      }
      if {![$inst isDoNotTouch]} {
        lappend problems "$name not dont_touch"
      }
      incr found
      lappend cells $inst
    }
    if {[llength $cells] != 2} continue
    lassign $cells high low
    if {[[$high getMaster] getName] ne "TIEHIx1_ASAP7_75t_L" || [[$low getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
      lappend problems "bit $bit: cells of the wrong type"
      continue
    }
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
      lappend problems "bit $bit: cells not side by side"
    }
    set driving {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
          lappend driving $inst
        }
      }
    }
    if {[llength $driving] != 1} {
      lappend problems "bit $bit: [llength $driving] of its two cells drive a load"
      continue
    }
    if {[lindex $driving 0] eq $high} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  set expected_value [expr {$expected}]
  if {![llength $problems] && $value != $expected_value} {
    lappend problems [format "reads 0x%02x, expected 0x%02x" $value $expected_value]
  }
  incr failures [spare_verdict [expr {![llength $problems]}] "revision cells" \
    [format "%d of 16 tie cells, the layout's revision byte 0x%02x (expected 0x%02x)%s" $found $value $expected_value \
      [expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]]]
  return $failures
}
