source flow/settings.tcl
set views_dir $::env(TOP_READ_VIEWS)
set out_dir $::env(TOP_READ_OUT)
set corner $::env(TOP_READ_CORNER)
set model $views_dir/${design}_$corner.lib

set report [open $out_dir/timing_$corner.rpt w]
puts $report "corner $corner [dict get $corners $corner]"
puts $report "model $model"

# LIBRARIES
# OpenROAD links only on a technology, so the LEFs of the physical read come first. Then the kit's
# cell libraries of this corner, as flow/settings.tcl lists them, and the block's model. The SRAM's
# views are not read: the SRAMs are inside the block.
foreach lef $lef_files {
  if {![string match *fakeram* [file tail $lef]]} {
    read_lef $lef
  }
}
read_lef $views_dir/$design.lef
foreach lib [corner_lib_files [dict get $corners $corner]] {
  if {![string match *fakeram* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $model
read_verilog $out_dir/${design}_top.v
link_design ${design}_top

# MEAN CLOCK ARRIVAL
# The budgets count from the mean arrival of clk at the block's registers, which the model notes in
# its library comment for its corner.
set channel [open $model r]
set head [read $channel 8192]
close $channel
if {![regexp {mean clock\s+arrival at the registers: clk ([\d.]+) ps} $head -> mean]} {
  puts $report "mean_arrival_ps unparsed"
  close $report
  error "$model: no mean clock arrival of clk in the library comment"
}
puts $report "mean_arrival_ps clk $mean"

# CONSTRAINTS OF THE LEVEL ABOVE
# Clocks, uncertainty and derates as constraints/func.sdc sets them. The input budget of 310 ps and
# the output budget of 275 ps count from the mean arrival, so the Stokes data reaches the top port
# mean + 310 ps after the edge, and the FEC decoder, clocked at the same mean, takes the outputs
# 275 ps before its edge. Minimum budgets are 0, from the same mean. The period of clk is the speed
# grade's, as the functional view in the same folder gives it.
set channel [open $views_dir/${design}_func.sdc r]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)\s} $sdc_text -> period]} {
  puts $report "period unparsed"
  close $report
  error "$views_dir/${design}_func.sdc: no create_clock -name clk -period line with a number"
}
set input_budget 310
set output_budget 275
set setup_uncertainty 21
set hold_uncertainty 8
set early_derate 0.95
set late_derate 1.05
set fec_load 4
puts $report "budgets period $period input $input_budget output $output_budget uncertainty $setup_uncertainty\
  hold_uncertainty $hold_uncertainty early_derate $early_derate late_derate $late_derate fec_load $fec_load"
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk reg_clk}]
set_timing_derate -early -cell_delay -net_delay $early_derate
set_timing_derate -late -cell_delay -net_delay $late_derate
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max [expr {$mean + $input_budget}] [get_ports stk_*]
set_input_delay -clock clk -min $mean [get_ports stk_*]
set_output_delay -clock clk -max [expr {$output_budget - $mean}] [get_ports fec_*]
set_output_delay -clock clk -min [expr {-$mean}] [get_ports fec_*]
set_load $fec_load [get_ports fec_*]

# Worst slack from stk_* and to fec_*, first at the point where scripts/check_views.py reads the
# model (no port drivers: zero slew at clk and the data pins), then with the drivers and loads of
# constraints/func.sdc, as the level above meets them.
foreach setting {table_point drivers} {
  if {$setting eq "drivers"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_load 10 [all_outputs]
    set_load $fec_load [get_ports fec_*]
  }
  foreach {check side} {setup max hold min} {
    foreach {ports option} {stk_* -from fec_* -to} {
      set paths [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1 \
                   -sort_by_slack]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $report [format "slack %s %s %s %.2f %s %s" $setting $check $ports [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      } else {
        puts $report "slack $setting $check $ports none"
      }
    }
  }
  # The clock slew at the block's clock pin, which picks the row of every port arc.
  set clock_pin [get_pins u_svr/clk]
  puts $report [format "clock_slew_ps %s %.2f" $setting [get_property $clock_pin slew_max]]
}

# Worst path of each kind in full, with the drivers, for the run record.
foreach {ports option} {stk_* -from fec_* -to} {
  report_checks $option [get_ports $ports] -path_delay max -format full_clock_expanded -fields {slew cap} \
    -digits 2 > $out_dir/path_${corner}_setup_[string trimright $ports *].txt
}

# EVERY PORT CONSTRAINED
# With the drivers, each stk_ and fec_ port must have a finite setup and hold slack; a port that no
# check reaches reads an infinite slack.
foreach port [concat [get_ports stk_*] [get_ports fec_*]] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $report [format "port %s %s %s" [get_full_name $port] $setup $hold]
}
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained_$corner.txt
puts $report "end"
close $report
