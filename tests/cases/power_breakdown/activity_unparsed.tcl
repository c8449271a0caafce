set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(u_back.u_writer.valid1\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_back.u_writer.valid1\$_DFF_P_.QN)" {6e+07 0.97}
set "::so::activity(u_input.beat\[0\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_input.beat\[0\]\$_DFFE_PP_.QN)" {n/a 1}
set "::so::activity(u_back.u_writer.u_memory_gate.u_icg.GCLK)" {2e+08 0.05}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [get_full_name $object]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
