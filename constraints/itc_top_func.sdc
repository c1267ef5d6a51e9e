# CLOCKS
create_clock -name rt_clk -period 1000 [get_ports rt_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# test_mode 0 makes the register port's clock mux pass hclk.
set_case_analysis 0 [get_ports test_mode]
# The timer still propagates rt_clk through the mux's other AND input,
# although its select is held low. Cutting that arc leaves the AHB front
# end clocked by hclk alone, as in silicon.
set_disable_timing -from A1 -to Y [get_cells u_hclk_mux.u_mux]

# The top's BIST engine is idle in this mode, so both predictor collars pass
# the functional read and write ports to their macros. Holding bist_active
# at its driver leaves the BIST broadcast paths to bist mode.
set bist_active [get_pins -of_objects [get_nets bist_active] -filter "direction == output"]
set_case_analysis 0 $bist_active

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The predictor macros have a typical view only, so their own delays get
# 10%. The banks' Liberty is written for each corner and keeps the 5%.
set predictor_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $predictor_cells
set_timing_derate -late 1.10 -cell_delay $predictor_cells

# RT_CLK PORT BUDGETS
source /opt/signoff/sdc.tcl
set rt_outside [at_mean_arrival rt_clk]

set lookup_inputs [get_ports {lkp0_req_valid lkp0_req_data* lkp0_rsp_ready lkp1_req_valid lkp1_req_data* lkp1_rsp_ready}]
set lookup_outputs [get_ports {lkp0_req_ready lkp0_rsp_valid lkp0_rsp_data* lkp1_req_ready lkp1_rsp_valid lkp1_rsp_data*}]
set_input_delay {*}$rt_outside -max 400 $lookup_inputs
set_input_delay {*}$rt_outside -min 0 $lookup_inputs
set_output_delay {*}$rt_outside -max 400 $lookup_outputs
set_output_delay {*}$rt_outside -min 0 $lookup_outputs

set swap_inputs [get_ports {swap_valid swap_id* swap_gen*}]
set_input_delay {*}$rt_outside -max 500 $swap_inputs
set_input_delay {*}$rt_outside -min 0 $swap_inputs
set_output_delay {*}$rt_outside -max 500 [get_ports swap_ready]
set_output_delay {*}$rt_outside -min 0 [get_ports swap_ready]

set l2_inputs [get_ports {l2_req_ready l2_ret_valid l2_ret_id* l2_ret_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_ret_credit}]
set_input_delay {*}$rt_outside -max 550 $l2_inputs
set_input_delay {*}$rt_outside -min 0 $l2_inputs
set_output_delay {*}$rt_outside -max 550 $l2_outputs
set_output_delay {*}$rt_outside -min 0 $l2_outputs

# The scan ports carry no data in this mode, but once the chains are
# stitched they start and end register paths, so they keep budgets instead
# of an exception. scan_out keeps half the period. scan_in gets a quarter,
# because the banks' scan_in pins lie up to 400 um from the ports and are
# clocked about 280 ps ahead of the mean register arrival, and the banks'
# Liberty keeps their setup arc in this mode.
set_input_delay {*}$rt_outside -max 250 [get_ports scan_in*]
set_input_delay {*}$rt_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$rt_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$rt_outside -min 0 [get_ports scan_out*]

# bist_done and bist_fail are registered levels that the tester reads long
# after a run ends. They get half the period all the same.
set_output_delay {*}$rt_outside -max 500 [get_ports {bist_done bist_fail}]
set_output_delay {*}$rt_outside -min 0 [get_ports {bist_done bist_fail}]

# HCLK PORT BUDGETS
# hresetn is released on an hclk edge, as AHB requires of the system, so the
# front end takes it as a synchronous reset with the bus's own budget.
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb_outside -max 900 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 900 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# ASYNCHRONOUS RESETS
# rt_rst_n goes only to the reset synchronizer's asynchronous clear pins.
# The bound keeps the port near its synchronizer, and removal is left out
# because release is synchronized there.
set_max_delay 500 -ignore_clock_latency -from [get_ports rt_rst_n]
set_false_path -hold -from [get_ports rt_rst_n]


# CLOCK CROSSINGS
# The AHB front end and the register file meet through two-flop
# synchronizers on request, link, acknowledge, rt_up and the rt-side reset.
# The held address and write data launch on the same hclk edge as the
# request, and the read data on the same rt_clk edge as the acknowledge,
# and each is used only after its qualifier has passed both synchronizer
# stages. One rt_clk period, the shorter of the two, bounds every crossing
# path so that the data settles before its qualifier can be seen. Hold has
# no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rt_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rt_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks rt_clk] -to [get_clocks hclk]
