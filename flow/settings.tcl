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
# Timing corners by the kit's process letters. The SRAM has one typical view, which serves both.
set corners {slow SS fast FF}
proc corner_lib_files {process} {
  set dir $::kit_dir/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  lappend files $dir/fakeram7_256x32.lib
  return $files
}
set lib_files [corner_lib_files SS]
# Flops and clock gates stay LVT, and repair keeps to flops that have a scan twin. The DC clock
# gates load their parent clock net with 6.2 fF against 2.3 fF and gain the gated leaves nothing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICGx*DC_ASAP7*}
set thread_count 8

# FLOORPLAN
# Outline fixed at RTL freeze (98,031 cells at 56% of the core, 1.6 to 1), a goal of the
# specification since: 232.416 x 145.260 um = 33,760.7 um2.
set frozen_die_width 232.416
set frozen_die_height 145.260
set core_margin 2.16                    ;# die edge to core, eight rows
set site asap7sc7p5t
set sram_master fakeram7_256x32
set sram_rows 3                         ;# SRAMs in a column, columns in mirrored pairs
set macro_halo 2.0
# SRAMs in a column stand three M4 tracks apart. Abutted, each one's obstruction counts as wide
# metal beside the pins at its neighbour's edge, and the router cannot reach them cleanly.
set sram_gap 0.144
set min_tapped_band 14.0                ;# rows of a shorter band beside macros get no taps
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_L
set channel_fill 0.5
set east_fill 0.28
set mouth_depth 6.0
set tracker_offset 0.3                  ;# share of the west region west of the tracker
set tracker_rows 2                      ;# lane stripes that the tracker region spans
set fence_margin 0.02                   ;# tracker fence fill under the logic fill, for timing-driven buffers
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
# The slice's bump map, a chessboard of VDD and VSS over the die (flow/bumps.tcl): 24 sites,
# 12 a rail, under the plan's one a rail per 2,500 um2 (13 on this die).
set bump_columns 6
set bump_rows 4
set bump_pad 16.0

# SPARES
# The plan's group, radius and regions from flow/spares.txt, as {roles radius region_minimum}
proc read_spare_plan {} {
  set path flow/spares.txt
  set roles {}
  set radius ""
  set regions {}
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      radius_um {set radius [lindex $words 1]}
      region {dict set regions [lindex $words 1] [lindex $words 2]}
      default {
        lassign $words role master_name count
        if {[[ord::get_db] findMaster $master_name] eq "NULL" || ![string is integer -strict $count]} {
          error "$path: no master or count in '$line'"
        }
        lappend roles $role $master_name $count
      }
    }
  }
  close $channel
  if {$radius eq "" || ![llength $roles]} {
    error "$path: no radius or no cells"
  }
  return [list $roles $radius $regions]
}

proc spare_group_area {roles} {
  set area 0.0
  foreach {role master_name count} $roles {
    set area [expr {$area + $count * [master_area [[ord::get_db] findMaster $master_name]]}]
  }
  return $area
}

# PLACEMENT
set place_density uniform                ;# each region spreads its cells over all its rows
set derate 0.05
set scan_chains 16
set reg_chain 15

# CLOCK TREE
# Estimates price clock wires on M5, which has 19 ohm/um against the platform's 51.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30                   ;# ps, under the 31 ps (5% of 625 ps) allowed off the mean
set clock_sink_slew 60                  ;# ps, sign-off's limit at the clock pins at TT
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 40.0                     ;# um between trunk buffers
set clock_spread_pct 5                  ;# port registers around the mean arrival, share of the period
# The final extraction reads setup within 10 ps of sign-off at its 100 worst endpoints, 5 ps
# low on average (runs/correlation.rst), so repairs from the tree on aim 10 ps above zero.
set setup_margin 10
set hold_margin 10                      ;# ps, so that SRAM inputs keep their 50 ps at sign-off

# ROUTING
# The filler of each threshold flavour in use, as the placer fills each implant with its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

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

proc read_corners {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner process} $::corners {
    foreach lib [corner_lib_files $process] {
      read_liberty -corner $corner $lib
    }
  }
}

# From the clock tree on, scan enable is left free so that hold repair also sees the shift paths.
# Once clock_tree_built is 1, port budgets count from the mean clock arrival.
proc read_constraints_scan_free {} {
  set ::env(SCAN_EN_FREE) 1
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # scan_en is held constant in both sign-off modes and changes at the tester's pace, so setup
  # from it at the core clock's rate is left out of repair. Its hold stays checked.
  set_false_path -setup -from [get_ports scan_en]
}

proc report_corner_slack {report} {
  foreach corner [dict keys $::corners] {
    foreach {check side} {setup max hold min} {
      puts $report [format "%s_wns_ps %s %.1f" $check $corner [sta::worst_slack -$side -scene $corner]]
      puts $report [format "%s_tns_ps %s %.1f" $check $corner [sta::total_negative_slack -$side -scene $corner]]
    }
  }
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

# Markers in a report of the router or its checker.
proc count_markers {path} {
  set markers 0
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
  return $markers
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

# THRESHOLD RECOVERY
# Setup repair takes SLVT wherever it helps, with no regard to the limit of 28% of instances.
# This swaps SLVT cells back to their LVT twins, most slack first, until the share is under
# target_pct, touching only cells whose outputs keep at least margin_ps of setup slack.
# SLVT cells that the timer gives at least margin_ps of setup slack go back to their LVT twins, the
# most slack first, in batches that are timed again before the next. A batch that takes the worst
# setup slack more than loss_ps under the lesser of the slack before and the setup margin is swapped
# back and the batch halved, since a twin's slower edges also reach the other paths of its nets.
proc recover_threshold_timed {target_pct margin_ps batch_size loss_ps} {
  set db [ord::get_db]
  set floor [expr {min([sta::worst_slack -max], $::setup_margin) - $loss_ps}]
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set excess [expr {$slvt - int($target_pct / 100.0 * $cells)}]
  set swapped 0
  set undone 0
  while {$swapped < $excess && $batch_size >= 8} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $name]} {
        continue
      }
      set twin [$db findMaster [regsub {_SL$} $name {_L}]]
      if {$twin eq "NULL"} {
        continue
      }
      set slack 1e9
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$slack > $margin_ps} {
        lappend candidates [list $slack $inst $twin [$inst getMaster]]
      }
    }
    set batch [lrange [lsort -real -decreasing -index 0 $candidates] 0 \
      [expr {min($batch_size, $excess - $swapped) - 1}]]
    if {![llength $batch]} {
      break
    }
    foreach candidate $batch {
      [lindex $candidate 1] swapMaster [lindex $candidate 2]
    }
    if {[sta::worst_slack -max] < $floor} {
      foreach candidate $batch {
        [lindex $candidate 1] swapMaster [lindex $candidate 3]
      }
      incr undone [llength $batch]
      set batch_size [expr {$batch_size / 2}]
      continue
    }
    incr swapped [llength $batch]
  }
  return [list $cells $slvt $swapped $undone $floor]
}

proc recover_threshold {target_pct margin_ps} {
  set db [ord::get_db]
  set candidates {}
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
      continue
    }
    incr slvt
    set twin [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack > $margin_ps} {
      lappend candidates [list $slack $inst $twin]
    }
  }
  set excess [expr {$slvt - int($target_pct / 100.0 * $cells)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    [lindex $candidate 1] swapMaster [lindex $candidate 2]
    incr swapped
  }
  return [list $cells $slvt $swapped]
}
