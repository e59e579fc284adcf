# Slow and fast corners in one session, for the stages from the clock tree on

source $::env(RWB_SCRIPTS)/libraries.tcl

# The SRAMs have a typical view only, which both corners take. The top also reads the routed
# slice's own view of each corner.
proc read_corner_views {} {
  global kit vt_flavours macro_names
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      }
    }
    foreach macro $macro_names {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
    if {[info exists ::env(RWB_SLICE_VIEWS)]} {
      read_liberty -corner $corner $::env(RWB_SLICE_VIEWS)/rwb_slice_$tag.lib
    }
  }
}

# Placement estimates with the clock on M5, whose 19 ohm/um the platform's 51 overstates
proc set_estimate_rc {} {
  global kit
  source $kit/setRC.tcl
  source $::env(RWB_SCRIPTS)/layer_rc.tcl
  if {[info exists ::env(RWB_CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(RWB_CLOCK_WIRE_LAYER)
  }
  set_routing_layers -signal M2-$::env(RWB_MAX_LAYER) -clock M4-$::env(RWB_MAX_LAYER)
}

# The top's slice trunk is routed ahead of the other nets, and from then on its extraction stands
# in for its estimates. read_spef drops the estimates of every other net, so the estimates are
# written out, the trunk's nets replaced in them by the extraction, and the whole read back.
proc estimate_with_trunk {kind} {
  if {![info exists ::env(RWB_TRUNK_SPEF)]} {
    estimate_parasitics $kind
    return
  }
  set stem [file rootname $::env(RWB_TRUNK_SPEF)]
  set scratch ${stem}_estimate_[pid]
  estimate_parasitics $kind -spef_file $scratch.spef
  foreach corner {slow fast} {
    exec python3 $::env(RWB_SCRIPTS)/spef_nets.py $::env(RWB_TRUNK_SPEF) $stem.nets \
      ${scratch}_merged.spef --into ${scratch}_$corner.spef
    read_spef -corner $corner ${scratch}_merged.spef
    file delete ${scratch}_$corner.spef ${scratch}_merged.spef
  }
}

# Constraints on the built tree. Port budgets count from the mean clock arrival at the registers,
# which the SDC reads off the timing when it is sourced, so it is sourced again whenever new
# parasitics are loaded: read before them, it picked a gated register 100 ps ahead of the top's
# mean on the estimates, and hold repair chased that. The extra hold uncertainty at the clk pins
# of the hardened blocks is for repair only, and the SDC's value stays in sign-off. On the first
# routed top, detailed routes put the slices' clk pins 50 ps later against the spine's registers
# at FF than the estimates had, and 129 paths into the slices missed hold by up to 38 ps.
proc read_tree_sdc {} {
  set ::clock_tree_built 1
  set ::rwb_every_mode 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  if {[info exists ::env(RWB_MACRO_HOLD_UNCERTAINTY)]} {
    foreach cell [get_cells -filter "ref_name == $::env(RWB_CLOCK_TRUNK_MASTERS)"] {
      set_clock_uncertainty -hold $::env(RWB_MACRO_HOLD_UNCERTAINTY) [get_pins [get_full_name $cell]/clk]
    }
  }
  # The same for the SRAMs' clk pins, where the routes moved hold most among the top's own endpoints
  if {[info exists ::env(RWB_SRAM_HOLD_UNCERTAINTY)]} {
    foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
      set_clock_uncertainty -hold $::env(RWB_SRAM_HOLD_UNCERTAINTY) [get_pins [get_full_name $cell]/clk]
    }
  }
}

# Worst slack and total negative slack at each corner, in ps
proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $title $corner {*}$figures]
  }
}

# Hold repair with the kit's delay cells (RWB_HOLD_CELLS), which every other repair leaves alone:
# they are freed for this call only. Arguments go to repair_timing -hold.
proc repair_hold {args} {
  if {[info exists ::env(RWB_HOLD_CELLS)] && $::env(RWB_HOLD_CELLS) ne ""} {
    unset_dont_use $::env(RWB_HOLD_CELLS)
  }
  set failed [catch {repair_timing -hold {*}$args} message options]
  if {[info exists ::env(RWB_HOLD_CELLS)] && $::env(RWB_HOLD_CELLS) ne ""} {
    set_dont_use $::env(RWB_HOLD_CELLS)
  }
  if {$failed} {
    return -options $options $message
  }
  # hold cells and buffers that this call added, by master
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "hold cells in the level: [join [lmap {master count} $counts {string cat "$count $master"}] {, }]"
}

# Slack of every endpoint within RWB_SLACK_WINDOW ps of its limit (60 unless set), at each corner,
# on the parasitics loaded now, one table a corner and check in the folder given. margin_gap.py
# compares the tables of a stage's estimates with those of the routed extraction; the repair
# margins in backend.mk are derived from that gap.
# The tables hold the SDC's own uncertainty: the extra hold uncertainty that repair gives the
# hardened blocks' clk pins is taken off for them and put back afterwards.
proc write_endpoint_slacks {folder} {
  set window 60
  if {[info exists ::env(RWB_SLACK_WINDOW)]} {
    set window $::env(RWB_SLACK_WINDOW)
  }
  set extra {}
  foreach name {RWB_MACRO_HOLD_UNCERTAINTY RWB_SRAM_HOLD_UNCERTAINTY} {
    if {[info exists ::env($name)]} {
      lappend extra $name $::env($name)
      unset ::env($name)
    }
  }
  if {[llength $extra]} {
    read_tree_sdc
  }
  file mkdir $folder
  foreach {corner side} {slow max fast max slow min fast min} {
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay $side -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $window
    set table [sta::redirect_string_end]
    set stream [open $folder/${corner}_$side.txt w]
    puts $stream $table
    close $stream
  }
  if {[llength $extra]} {
    foreach {name value} $extra {
      set ::env($name) $value
    }
    read_tree_sdc
  }
}
