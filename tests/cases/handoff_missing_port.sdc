current_design itc_bank
create_clock -name rt_clk -period 1000.0000 [get_ports {rt_clk}]
set_input_delay 600.0000 -clock [get_clocks {rt_clk}] -max [get_ports {cmd_valid}]
set_input_delay 600.0000 -clock [get_clocks {rt_clk}] -max [get_ports {cmd_retry}]
set_output_delay 700.0000 -clock [get_clocks {rt_clk}] -max [get_ports {busy}]
