# Clock of the self-test layouts, with the block's clock-path transition limit
create_clock -name clk -period 10.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_max_transition 1.2 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
