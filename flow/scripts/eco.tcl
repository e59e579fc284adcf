# Last repair on the routed database, on extracted parasitics: slew misses by Vt swap, then
# hold misses by hold buffers and an incremental route, if asked
#
# A driver that misses the slew limit is swapped to its SLVT twin, which has the same footprint
# and pins, so no cell moves and no wire changes. Hold misses left after extraction get buffers:
# existing cells are locked, the new ones are legalised around them, only the nets that they
# touch lose their wires, and the router fills those in while every other wire stays.

source $::env(RWB_SCRIPTS)/corners.tcl
# The extra hold uncertainty at the slices' clk pins stands for the trunk's wires that the
# estimates lack; here the wires are extracted, so the SDC's own uncertainty holds.
unset -nocomplain ::env(RWB_MACRO_HOLD_UNCERTAINTY) ::env(RWB_SRAM_HOLD_UNCERTAINTY)
set out_dir [file dirname $::env(RWB_OUT)]
exec env RWB_IN=$::env(RWB_IN) RWB_SPEF=$out_dir/eco.spef \
  openroad -no_splash -no_init -exit $::env(RWB_SCRIPTS)/extract.tcl > $out_dir/logs/eco_extract.log 2>@1

read_db $::env(RWB_IN)
read_corner_views
set ::clock_tree_built 1
set ::rwb_every_mode 1
read_mode_sdc func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
read_tree_sdc
report_corners "routed"
write_endpoint_slacks $out_dir/slacks/routed
puts [format "routed: %d slew, %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Drivers of the nets whose loads miss the limit, with the kit's flavour suffix swapped
set db [ord::get_db]
set swapped {}
foreach round {1 2 3} {
  set drivers {}
  report_check_types -max_slew -violators > $out_dir/eco_slew_$round.rpt
  set file [open $out_dir/eco_slew_$round.rpt]
  set violators {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      dict set violators $name 1
    }
  }
  close $file
  if {[sta::max_slew_violation_count] > 0 && ![dict size $violators]} {
    error "eco: the slew report was not understood"
  }
  foreach name [dict keys $violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend swapped "$name $master"
    incr count
  }
  puts "eco round $round: [dict size $drivers] drivers of slew misses, $count swapped to SLVT"
  if {!$count} break
}
# A driver whose net still misses in SLVT takes the next larger buffer of its flavour, which the
# legalisation and incremental route below place and wire. On the first top with spare cells a
# port buffer's 140 um net stayed at 0.34 ns of slew at SS in SLVT (limit 0.32).
set resized {}
if {[sta::max_slew_violation_count] > 0} {
  set buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(S?L)$} $master -> size flavour]} continue
    set index [lsearch -exact $buffers $size]
    foreach larger [lrange $buffers [expr {$index + 1}] end] {
      set twin [$db findMaster ${larger}_ASAP7_75t_$flavour]
      if {$twin ne "NULL" && [$twin getWidth] > [[$inst getMaster] getWidth]} {
        $inst swapMaster $twin
        lappend resized $inst
        lappend swapped "$name $master to [$twin getName]"
        break
      }
    }
  }
  if {[llength $resized]} {
    puts "eco: [llength $resized] drivers still missing slew in SLVT take a larger buffer"
  }
}
report_corners "eco"
puts [format "eco: %d slew, %d capacitance violations, %d cells swapped" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $swapped]]
foreach entry $swapped {
  puts "  swapped $entry"
}

# Wires wider than 0.033 um need 0.072 um of spacing on M6 and M7 by the LEF. A rule under the
# LEF's spacing for its width is raised here to it. That does not mend wires already routed too
# close to a rule wire: the router's checker does not see them, and the top's spacing stage
# (wide_spacing.tcl) measures and reroutes them. A layer whose spacing a rule leaves at 0 takes
# the LEF's own (the trunk's rule sets only M6 and M7), so it is left alone: raising it started a
# detailed route of the whole fourth top for nothing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set respaced {}
foreach ndr [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getSpacing] == 0} continue
    set needed [$layer getSpacing [$rule getWidth] 0]
    if {[$rule getSpacing] < $needed} {
      lappend respaced "[$ndr getName] [$layer getName] [$rule getSpacing] to $needed"
      $rule setSpacing $needed
    }
  }
}
if {[llength $respaced]} {
  puts "eco spacing: rules raised to the LEF's spacing (dbu): [join $respaced {, }]"
}

# Shapes of a wire, as sorted {layer-or-via xMin yMin xMax yMax} lists
proc wire_shapes {wire} {
  set rows {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "block via" : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend rows [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $rows]
}

# Hold, when RWB_ECO_HOLD is 1. The router keeps the wires of untouched nets, but its first pass
# still visits the whole level, so this costs a detailed route's start-up even for a few buffers.
# A slice keeps a floor of hold slack (RWB_ECO_HOLD_BELOW, ps), since flat timing reads hold inside
# a block a few ps worse than the block alone.
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_eco [expr {[info exists ::env(RWB_ECO_HOLD)] && $::env(RWB_ECO_HOLD)}]
set hold_floor 0
if {[info exists ::env(RWB_ECO_HOLD_BELOW)]} {
  set hold_floor $::env(RWB_ECO_HOLD_BELOW)
}
if {$hold_worst < $hold_floor && !$hold_eco} {
  puts [format "eco hold: worst %.1f ps, left as it is (RWB_ECO_HOLD is 0)" $hold_worst]
}
if {$hold_worst >= $hold_floor} {
  puts [format "eco hold: worst %.1f ps, at or over the floor of %.1f ps" $hold_worst $hold_floor]
}
set hold_repair [expr {$hold_worst < $hold_floor && $hold_eco}]
if {$hold_repair || [llength $respaced] || [llength $resized]} {
  set_dont_use $::env(RWB_DONT_USE)
  set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)
  set_global_routing_layer_adjustment M2-$::env(RWB_MAX_LAYER) 0.25
  if {[info exists ::env(RWB_LAYER_ADJUSTMENT)]} {
    foreach {layer adjustment} $::env(RWB_LAYER_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$hold_repair} {
    puts [format "eco hold: worst %.1f ps under the floor of %.1f ps, repairing" $hold_worst $hold_floor]
    set hold_margin $::env(RWB_HOLD_MARGIN)
    if {[info exists ::env(RWB_ECO_HOLD_MARGIN)]} {
      set hold_margin $::env(RWB_ECO_HOLD_MARGIN)
    }
    repair_hold -hold_margin $hold_margin -max_buffer_percent 10
  }
  set added $resized
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  # New cells keep RWB_ECO_PADDING sites from their neighbours. Abutted to a locked flop on the
  # top, a hold buffer left its SE pin without an access point for the router (DRT-1231).
  if {[info exists ::env(RWB_ECO_PADDING)] && $::env(RWB_ECO_PADDING) > 0} {
    foreach inst $added {
      dpl::set_padding_inst $inst $::env(RWB_ECO_PADDING) $::env(RWB_ECO_PADDING)
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco hold: [llength $added] cells added, [dict size $touched] nets rerouted"

  # Shapes and encoding of every other routed net's wire, to show afterwards which of them the
  # router moved. The router rewrites the encoding of some nets without moving a shape (release
  # 1.3's top: the 179 nets of the tree's rule), so a net counts as moved only if its shapes differ.
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    dict set kept [$net getName] [list [$wire length] [$wire count] [wire_shapes $wire]]
  }
  global_route -end_incremental

  # The router can stop on a pin that has no access point left (DRT-1231), after a new cell was
  # legalised beside it. The nets of that pin's cell then lose their wires too, and routing starts
  # again; on the rebuilt top's first hold ECO it stopped on the SE pin of a scan flop. The nets
  # of the cells within 2 um go too, since their wires can cover the pin's access points.
  for {set attempt 1} {1} {incr attempt} {
    sta::redirect_string_begin
    set failed [catch {detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1} message]
    set route_log [sta::redirect_string_end]
    puts $route_log
    if {!$failed} break
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name] \
        || $attempt >= 4} {
      error "eco: detailed routing stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    # the cell's own nets and those of its neighbours, whose wires may cover the pin, with new
    # global routes: rerouted on their old guides, the slice's first such retry kept 53 markers
    global_route -start_incremental
    set box [$inst getBBox]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set freed {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach \
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
        dict unset kept [$net getName]
        lappend freed [$net getName]
      }
    }
    global_route -end_incremental
    puts "eco hold: DRT-1231 at $inst_name, rerouting [llength $freed] nets of it and its neighbours, attempt [expr {$attempt + 1}]"
  }
  # Any marker that the router leaves stops the stage. The 749 spacing markers that the fourth
  # routed top's ECO kept were in its full route already, which a router session read back
  # counted although the full route's own report had none; they lay between the M1 and M2 rails
  # and root nets of the tree builder's rule, which cts.tcl now confines to the clock's layers.
  source $::env(RWB_SCRIPTS)/route_violations.tcl
  route_violations $out_dir/eco_route_drc.rpt
  set moved {}
  set encoded 0
  dict for {name before} $kept {
    lassign $before length count shapes
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
      lappend moved $name
    } elseif {[list [$wire length] [$wire count]] ne [list $length $count]} {
      incr encoded
    }
  }
  puts "eco hold: [llength $moved] of [dict size $kept] untouched nets moved by the router[expr {[llength $moved] ? ", such as [lrange $moved 0 9]" : ""}]; $encoded more rewritten with the same shapes"
}

write_db $::env(RWB_OUT)
