# PATHS
set design santolina_svr
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_PLATFORM)
set kit_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_KIT)]} {
  set kit_dir $::env(FLOW_KIT)
}
set sdc_file $::env(FLOW_SDC)

# LIBRARIES
set lef_files [list \
  $platform_dir/tech.lef \
  $platform_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/fakeram7_256x32.lef]
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    lappend lib_files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend lib_files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend lib_files $kit_dir/lib/NLDM/fakeram7_256x32.lib
# Flops and clock gates stay LVT, and repair keeps to flops that have a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set thread_count 8

# FLOORPLAN
set core_utilization 0.56
set aspect_ratio 1.6                    ;# width over height
set core_margin 2.16                    ;# die edge to core, eight rows
set site asap7sc7p5t
set lanes 12
set sram_master fakeram7_256x32
set sram_rows 3
set macro_halo 2.0
set min_tapped_band 14.0                ;# rows of a shorter band beside macros get no taps
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_L
set channel_fill 0.5
set mouth_depth 6.0
set tracker_offset 0.3                  ;# share of the west region west of the tracker
set tracker_rows 2                      ;# lane stripes that the tracker region spans
set fence_margin 0.05
set tap_cell TAPCELL_ASAP7_75t_R         ;# from the RVT cell LEF, read for it alone
set tap_distance 25
set flop_scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_pitch_north_south 0.576         ;# twelve M5 tracks

# POWER
set bump_pitch 50.0

# PLACEMENT
set place_density uniform                ;# each region spreads its cells over all its rows
set derate 0.05
set scan_chains 16
set reg_chain 15

# HOOKS
# Commands of one tool alone live in the file named by PNR_HOOKS, as procs hook_POINT.
# run_hook tells whether a hook ran, so that a step can fall back to the plain command.
proc run_hook {point} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return 0
  }
  if {![info exists ::hooks_read]} {
    source $::env(PNR_HOOKS)
    set ::hooks_read 1
  }
  if {[llength [info procs ::hook_$point]] == 0} {
    return 0
  }
  ::hook_$point
  return 1
}

proc read_design {netlist} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $::design
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  run_hook after_constraints
}

# GROUPS
# Cells are sorted by the instance path that synthesis keeps as a name prefix.
proc cell_group {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
    return lane$lane
  }
  foreach {pattern group} {
    u_window.*  west
    u_unwrap.*  west
    u_tracker.* tracker
    u_fbuf.*    sram
    u_out.*     east
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
