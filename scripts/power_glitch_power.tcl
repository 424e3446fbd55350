# LIBRARIES AND LAYOUT
set kit_dir $::env(FLOW_KIT)
set out_dir $::env(GLITCH_OUT)
foreach vt {LVT SLVT} {
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}
read_liberty $kit_dir/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(GLITCH_NETLIST)
link_design santolina_svr
read_spef $::env(GLITCH_SPEF)

# CONSTRAINTS
source $::env(GLITCH_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# Every pin takes the toggles and high time of its net in the run, glitches included.
set_cmd_units -time ns
set channel [open $::env(GLITCH_ACTIVITY) r]
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  set activity($name) [list [expr {$density / [sta::time_ui_sta 1.0]}] $duty]
}
close $channel
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  } elseif {[$pin net] ne "NULL"} {
    lappend missing $name
  }
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr annotated
  } else {
    lappend missing $name
  }
}
puts "ACTIVITY $annotated pins and ports annotated, [llength $missing] connected without activity [lrange $missing 0 4]"
report_activity_annotation

# POWER
report_power -digits 6
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table
