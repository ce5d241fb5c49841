set "::so::activity(clk)" {2.80034e+08 0.5}
set "::so::activity(ring_clk)" {4.99996e+07 0.499995}
set "::so::activity(_086495_.A)" {112785 0.00281929}
set "::so::activity(_086495_.B)" {2937.11 0.600297}
set "::so::activity(_086495_.Y)" {112785 0.997181}
set "::so::activity(clkbuf_leaf_4_ring_clk.A)" {4.99996e+07 0.499995}
set "::so::activity(clkbuf_leaf_4_ring_clk.X)" {4.99996e+07 0.499995}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.CLK)" {2.80034e+08 0.5}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.D)" {0 1}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.Q)" {587.422 0.99988}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.RESET_B)" {587.422 0.999884}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.SCD)" {587.422 0.996319}
set "::so::activity(u_core_reset.stage\[0\]\$_DFF_PN0_.SCE)" {0 0}
set "::so::activity(u_tile_map.g_capture\[1\].u_capture_gate.u_cell_copy_1581.CLK)" {2.80034e+08 0.5}
set "::so::activity(u_tile_map.g_capture\[1\].u_capture_gate.u_cell_copy_1581.GATE)" {2349.69 0.137474}
set "::so::activity(u_tile_map.g_capture\[1\].u_capture_gate.u_cell_copy_1581.GCLK)" {3.84973e+07 0.0687369}
set "::so::activity(u_tile_map.g_capture\[1\].u_capture_gate.u_cell_copy_1581.SCE)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
