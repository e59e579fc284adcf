# Kit views for the Vt flavours in use, the SRAM macros and, at the top, the hardened slice

set kit $::env(FLOW_HOME)/platforms/asap7
set vt_flavours $::env(RWB_VT)
set macro_names $::env(RWB_MACROS)

proc read_views_lef {} {
  global kit vt_flavours macro_names
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $kit/lef/$macro.lef
  }
  if {[info exists ::env(RWB_SLICE_LEF)]} {
    read_lef $::env(RWB_SLICE_LEF)
  }
}

# corner is SS, TT or FF
proc read_views_liberty {corner} {
  global kit vt_flavours macro_names
  # The kit's SIMPLE libraries time a few arcs from output pins, which needs no action.
  suppress_message STA 1212
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $macro_names {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(RWB_SLICE_VIEWS)]} {
    read_liberty $::env(RWB_SLICE_VIEWS)/rwb_slice_$corner.lib
  }
}

# Every stage reads the SDC the way sign-off does, one mode at a time, with its checks.
proc read_mode_sdc {mode} {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  uplevel #0 [list source $::env(RWB_SDC)]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
