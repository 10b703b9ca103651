# drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]

# loads
set_load 0.010 [all_outputs]
