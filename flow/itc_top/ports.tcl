# PORT BUFFERS
# Every input's buffer stands at the centroid of its loads, and outputs not
# driven by a buffer or an inverter are buffered too (the banks' scan_out
# pins). The procedure is the flow's own port script.
set port_exempt {rt_clk hclk scan_en}
set port_outputs 1
set port_input_place load
source $flow_dir/ports.tcl
