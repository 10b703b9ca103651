# apb
set_input_delay {*}$::pclk_reference -max 10.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
# inputs may change up to 0.15 ns before the mean register arrival (the chip's port registers clocked early)
set_input_delay {*}$::pclk_reference -min -0.15 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$::pclk_reference -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$::pclk_reference -min 0.0 [get_ports {prdata[*] pready pslverr}]
