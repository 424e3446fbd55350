source flow/settings.tcl
set design santolina_svr_x12
set lane_master svr_lane_x12
set thread_count 4
set_thread_count $thread_count

# INPUTS
proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_input $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# Parasitics are required unless FLAT_PARASITICS is none, which only a run on the synthesized
# netlists asks for. Such a run keeps ideal clocks, since those netlists have no tree.
proc flat_extracted {} {
  return [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
}

# DESIGN
# No LEF is read, so the tool links from Liberty alone and keeps the hierarchy, which read_spef
# -path needs to find each lane copy.
proc read_flat_design {corner} {
  foreach lib [corner_lib_files [dict get $::corners $corner]] {
    read_liberty $lib
  }
  read_verilog [flat_file FLAT_LANE_NETLIST]
  read_verilog [flat_file FLAT_TOP_NETLIST]
  link_design $::design
  set ::lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::lane_master"] {get_full_name $cell}]]
  if {![llength $::lanes]} {
    error "no instance of $::lane_master in [flat_input FLAT_TOP_NETLIST]"
  }
}

proc read_flat_parasitics {} {
  if {![flat_extracted]} {
    return
  }
  read_spef [flat_file FLAT_TOP_SPEF]
  set lane_spef [flat_file FLAT_LANE_SPEF]
  foreach lane $::lanes {
    read_spef -path $lane $lane_spef
  }
}

proc read_flat_constraints {sdc} {
  if {[flat_extracted]} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {[flat_extracted]} {
    set_propagated_clock [all_clocks]
  }
}

# Driver pins without parasitics that drive a load, and drivers with parasitics on part of their
# loads, from the tool's list. Unloaded outputs and unread input ports need none.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  set loaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "report_parasitic_annotation listed $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr loaded
    }
  }
  return [list $loaded $partial $listed]
}

# Clock pins of the edge-triggered registers of a clock, clock gates and macros left out
proc register_clock_pins {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Lane copy of a pin or instance name, or top
proc level_of {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}
