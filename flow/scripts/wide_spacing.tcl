# Spacing beside the wires of a wide non-default rule, on the routed top: find and repair
#
# The trunk's rule draws 0.16 um wires on M6 and M7, and the LEF asks 0.072 um beside any wire
# wider than 0.033 um. The detailed router keeps a rule's spacing from a routed rule wire as if
# that wire had the layer's own width (0.032 um), and its checker does not see the miss: with the
# rule at 0.096 um it put signals on the second track beside the trunk, 0.032 um from its edge,
# and reported no marker, as at 0.064 um before; at 0.128 um the nearest track it used was the
# third, 0.096 um away. This stage measures every M6 and M7 shape of every other net against the
# rule wires' own shapes, frees the nets that come closer than the LEF's spacing for the rule's
# width, raises the rule's spacing by half the extra width (what the router then keeps is the
# LEF's spacing from the true edge), routes those nets again, and stops unless the measure then
# finds none. The 0.032 um misses are found by sign-off's routing check, which reads the layout
# back from DEF; the router's own checker on the database does not report them.

read_db $::env(RWB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out_dir [file dirname $::env(RWB_OUT)]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]

# Rules that draw wider than a layer's own width: dict layer name -> {rule width, LEF spacing
# for that width, layer width}
proc wide_layers {block tech} {
  set wide [dict create]
  foreach ndr [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set rule [$ndr getLayerRule $layer]
      if {$rule eq "NULL" || [$rule getWidth] <= [$layer getWidth]} continue
      dict set wide [$layer getName] [list [$rule getWidth] [$layer getSpacing [$rule getWidth] 0] \
        [$layer getWidth]]
    }
  }
  return $wide
}

# Shapes of a wire on the named layers, vias included, as {layer xMin yMin xMax yMax}
proc layer_shapes {wire layers} {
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
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
          lappend rows [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {[lsearch -exact $layers $layer] < 0} continue
        lappend rows [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rows
}

# Nets of a wide rule
proc wide_nets {block wide} {
  set nets {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach layer [dict keys $wide] {
      set rule [$ndr getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
      if {$rule ne "NULL" && [$rule getWidth] > [[[[ord::get_db] getTech] findLayer $layer] getWidth]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Misses: every other net's shape on a wide layer closer to a rule wire's shape than the LEF's
# spacing for the rule's width (corner to corner by distance). Returns {net rule_net layer x y}.
proc spacing_misses {block wide rule_nets bin} {
  set layers [dict keys $wide]
  set grid [dict create]
  set rule_names [dict create]
  foreach net $rule_nets {
    dict set rule_names [$net getName] 1
    foreach row [layer_shapes [$net getWire] $layers] {
      lassign $row layer x0 y0 x1 y1
      set need [lindex [dict get $wide $layer] 1]
      for {set bx [expr {($x0 - $need) / $bin}]} {$bx <= ($x1 + $need) / $bin} {incr bx} {
        for {set by [expr {($y0 - $need) / $bin}]} {$by <= ($y1 + $need) / $bin} {incr by} {
          dict lappend grid "$layer $bx $by" [list [$net getName] $x0 $y0 $x1 $y1 $need]
        }
      }
    }
  }
  set misses {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rule_names [$net getName]]} continue
    set seen [dict create]
    foreach row [layer_shapes [$net getWire] $layers] {
      lassign $row layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $grid "$layer $bx $by"]} continue
          foreach other [dict get $grid "$layer $bx $by"] {
            lassign $other rule_net rx0 ry0 rx1 ry1 need
            set dx [expr {max(0, max($x0 - $rx1, $rx0 - $x1))}]
            set dy [expr {max(0, max($y0 - $ry1, $ry0 - $y1))}]
            if {$dx * $dx + $dy * $dy >= $need * $need} continue
            set key "$rule_net $layer $x0 $y0"
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend misses [list [$net getName] $rule_net $layer \
              [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}]]
          }
        }
      }
    }
  }
  return $misses
}

proc report_misses {label misses} {
  set nets [lsort -unique [lmap miss $misses {lindex $miss 0}]]
  puts "wide spacing $label: [llength $misses] shapes of [llength $nets] nets closer than the LEF's spacing"
  foreach miss [lrange $misses 0 9] {
    lassign $miss net rule_net layer x y
    puts [format "  %s beside %s on %s near %.3f %.3f um" $net $rule_net $layer \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $nets
}

set wide [wide_layers $block $tech]
if {![dict size $wide]} {
  error "wide spacing: no non-default rule draws wider than its layer"
}
set rule_nets [wide_nets $block $wide]
puts "wide spacing: [llength $rule_nets] nets of wide rules on [join [dict keys $wide] {, }]"
if {![llength $rule_nets]} {
  error "wide spacing: no routed net has a wide rule"
}
set missing [report_misses "before" [spacing_misses $block $wide $rule_nets $bin]]
# With RWB_WIDE_SPACING_MEASURE set, the stage only measures, and fails on any miss.
if {[info exists ::env(RWB_WIDE_SPACING_MEASURE)]} {
  if {[llength $missing]} {
    error "wide spacing: [llength $missing] nets closer than the LEF's spacing to a wide rule wire"
  }
  puts "wide spacing: PASS"
  exit 0
}

if {[llength $missing]} {
  # What the router keeps from the rule wire's centre line at the layer's width must reach the
  # LEF's spacing from its true edge.
  set raised {}
  foreach ndr [$block getNonDefaultRules] {
    dict for {layer_name entry} $wide {
      lassign $entry width need layer_width
      set layer [$tech findLayer $layer_name]
      set rule [$ndr getLayerRule $layer]
      if {$rule eq "NULL" || [$rule getWidth] != $width} continue
      set router_spacing [expr {$need + ($width - $layer_width) / 2}]
      if {[$rule getSpacing] < $router_spacing} {
        lappend raised "[$ndr getName] $layer_name [$rule getSpacing] to $router_spacing"
        $rule setSpacing $router_spacing
      }
    }
  }
  puts "wide spacing: rules raised for the router (dbu): [join $raised {, }]"

  set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)
  set_global_routing_layer_adjustment M2-$::env(RWB_MAX_LAYER) 0.25
  if {[info exists ::env(RWB_LAYER_ADJUSTMENT)]} {
    foreach {layer adjustment} $::env(RWB_LAYER_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
  foreach name $missing {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  puts "wide spacing: [llength $missing] nets rerouted"
  detailed_route -output_drc $out_dir/wide_spacing_drc.rpt -verbose 1
  source $::env(RWB_SCRIPTS)/route_violations.tcl
  route_violations $out_dir/wide_spacing_drc.rpt

  set left [report_misses "after" [spacing_misses $block $wide $rule_nets $bin]]
  if {[llength $left]} {
    error "wide spacing: [llength $left] nets still closer than the LEF's spacing to a wide rule wire"
  }
}

write_db $::env(RWB_OUT)
