set "::so::activity(clk)" {2.8983e+09 0.499956}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(enable)" {889594 0.633769}
set "::so::activity(d\[0\])" {1.2e+08 0.5}
set "::so::activity(d\[1\])" {1.2e+08 0.5}
set "::so::activity(d\[2\])" {1.2e+08 0.5}
set "::so::activity(q\[0\])" {1.2e+08 0.5}
set "::so::activity(q\[1\])" {7.6e+07 0.5}
set "::so::activity(q\[2\])" {0 0}
set "::so::activity(clkbuf_0.A)" {2.8983e+09 0.499956}
set "::so::activity(clkbuf_0.Y)" {2.8983e+09 0.499956}
set "::so::activity(u_gate.u_cell.CLK)" {2.8983e+09 0.499956}
set "::so::activity(u_gate.u_cell.SE)" {0 0}
set "::so::activity(u_gate.u_cell.GCLK)" {1.83701e+09 0.316884}
set "::so::activity(u_out.q_reg\[0\].CLK)" {2.8983e+09 0.499956}
set "::so::activity(u_out.q_reg\[0\].D)" {1.2e+08 0.5}
set "::so::activity(u_out.q_reg\[0\].SE)" {0 0}
set "::so::activity(u_out.q_reg\[0\].SI)" {0 0}
set "::so::activity(u_out.q_reg\[0\].QN)" {1.2e+08 0.5}
set "::so::activity(u_out.q_reg\[1\].CLK)" {1.83701e+09 0.316884}
set "::so::activity(u_out.q_reg\[1\].D)" {1.2e+08 0.5}
set "::so::activity(u_out.q_reg\[1\].SE)" {0 0}
set "::so::activity(u_out.q_reg\[1\].SI)" {1.2e+08 0.5}
set "::so::activity(u_out.q_reg\[1\].QN)" {7.6e+07 0.5}
set "::so::activity(u_out.q_reg\[2\].CLK)" {0 0}
set "::so::activity(u_out.q_reg\[2\].D)" {1.2e+08 0.5}
set "::so::activity(u_out.q_reg\[2\].SE)" {0 0}
set "::so::activity(u_out.q_reg\[2\].SI)" {7.6e+07 0.5}
set "::so::activity(u_out.q_reg\[2\].QN)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
