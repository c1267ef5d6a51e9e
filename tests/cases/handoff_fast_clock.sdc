current_design itc_bank
create_clock -name rt_clk -period 900.0000 [get_ports {rt_clk}]
set_clock_uncertainty -setup 30.0000 rt_clk
set_clock_uncertainty -hold 8.0000 rt_clk
set_propagated_clock [get_clocks {rt_clk}]
