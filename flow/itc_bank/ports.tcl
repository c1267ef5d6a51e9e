# PORT BUFFERS
# Repair left 42 inputs of run B4 meeting logic with no buffer (fill_data
# bits into one AND gate each, cmd_id[0] and others), which sign-off's
# electrical check fails. Every input gets a buffer at the centroid of its
# loads, as at the top. (Beside the pins, in a trial from a changed
# floorplan, the 485 buffers along the north edge came with 3,299 failing
# endpoints at global routing against 415.) Outputs are left to repair,
# which buffered all 811 of them in B4. The procedure is the flow's own port
# script.
set port_exempt {rt_clk scan_en}
set port_outputs 0
set port_input_place load
source $flow_dir/ports.tcl
