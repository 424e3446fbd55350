set build_dir [lindex $argv 0]
set file_list [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl/files.f"}]
set sdc_file [expr {[llength $argv] > 2 ? [lindex $argv 2] : "constraints/func.sdc"}]
if {$build_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl BUILD_DIR \[FILE_LIST\] \[SDC\]"
}
set kit_dir /opt/orfs/flow/platforms/asap7
if {[info exists env(FLOW_KIT)]} {
  set kit_dir $env(FLOW_KIT)
}
file mkdir $build_dir

set_thread_count 8

# LIBRARIES
# LVT is read first, so the flops and clock gates come from it. SLVT serves late paths.
set lib_dir $kit_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x32.lib

# Plain flops are mapped only to cells with a scan twin (DFFHQNx1-3 to SDFHx1-3), since
# the scan flops are swapped in after the floorplan. DFFHQx4 and the low-phase flops have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_SL}

# REGISTERS
# The rtl check of sign-off pairs registers by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# NAMES
# Modules are optimized across their borders and then regrouped, so that every cell of the
# flat netlist carries its instance path (g_lane[3].u_lane.*), which the floorplan's regions use.
set_keep_hierarchy -all -across

# THRESHOLDS
# SLVT twins count as this much larger, to keep them to late paths (at most 28% of instances).
set_layout_estimate -figures {leak_price 0.2}

# SOURCES
set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_channel
if {[llength $sources] == 0} {
  error "no sources in $file_list"
}
# A simulation model of the SRAM in the list would be built as flops, so the macro stays a box.
foreach source $sources {
  set channel [open $source r]
  set text [read $channel]
  close $channel
  if {[regexp {\mmodule\s+fakeram7_256x32\M} $text]} {
    read_rtl -blackbox fakeram7_256x32
  }
}
# A level above hardened blocks reads them as boxes, which their own views replace in the layout.
set top santolina_svr
if {[info exists env(SYNTH_TOP)] && $env(SYNTH_TOP) ne ""} {
  set top $env(SYNTH_TOP)
}
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach box $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
  }
}
# ARRAY NAMES
# SYNTH_ARRAY_NAMES=bits names the bits of unpacked arrays as sign-off's RTL reader does (by first
# index and bit, the other indexes counted into the bit), so that its rtl check pairs every register
# by name; the default, words, names them by element, as in m[1][2][3].
set array_names words
if {[info exists env(SYNTH_ARRAY_NAMES)] && $env(SYNTH_ARRAY_NAMES) ne ""} {
  set array_names $env(SYNTH_ARRAY_NAMES)
}
read_rtl -arrays $array_names -top $top {*}$sources
# The constraints may source /opt/signoff/sdc.tcl for their port budgets.
if {[file isdirectory /opt/signoff]} {
  read_sdc -read_dir /opt/signoff $sdc_file
} else {
  read_sdc $sdc_file
}

# Instantiated clock gates stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "defined(liberty_cell) && ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# The stages guide the equivalence check of the layout's netlists and leave the netlist unchanged.
synthesize -stages $build_dir/stages
write_netlist -flat -paths $build_dir/synth.v

# REPORTS
# Cells and area by group size the floorplan's regions. Paths are read with dots, as written.
report_cell_usage -flat
report_design_area
report_wns
report_tns

set group_patterns {
  tracker        u_tracker.*
  window         u_window.*
  unwrap         u_unwrap.*
  frame_track    u_frame.*
  sram_wrappers  u_fbuf.g_bank*
  frame_buffer   u_fbuf.*
  slip_corrector u_out.*
  register_port  u_regs.*
  resets         u_*_reset.*
}
set groups {}
array set cells {}
array set area {}
set total_cells 0
set total_area 0.0
set flop_cells 0
set slvt_cells 0
foreach cell [get_cells *] {
  set name [string map {/ .} [get_full_name $cell]]
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    continue
  }
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
    set group [format "lane_%02d" $lane]
  } else {
    set group top_level
    foreach {label pattern} $group_patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
  }
  if {![info exists cells($group)]} {
    set cells($group) 0
    set area($group) 0.0
    lappend groups $group
  }
  incr cells($group)
  set area($group) [expr {$area($group) + $cell_area}]
  incr total_cells
  set total_area [expr {$total_area + $cell_area}]
  if {[string match DFF* $ref]} {
    incr flop_cells
  }
  if {[string match *_ASAP7_75t_SL $ref]} {
    incr slvt_cells
  }
}

set report [open $build_dir/synth_area.rpt w]
puts $report [format "%-16s %8s %12s" group cells area_um2]
foreach group [lsort $groups] {
  puts $report [format "%-16s %8d %12.2f" $group $cells($group) $area($group)]
}
puts $report [format "%-16s %8d %12.2f" total $total_cells $total_area]
puts $report ""
puts $report [format "flops %d" $flop_cells]
puts $report [format "slvt_cells %d (%.1f%% of instances, limit 28%%)" $slvt_cells \
  [expr {100.0 * $slvt_cells / $total_cells}]]
close $report
set report [open $build_dir/synth_area.rpt r]
puts [read $report]
close $report
