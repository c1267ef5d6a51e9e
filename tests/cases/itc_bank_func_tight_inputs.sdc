# The bank's functional constraints with 50 ps of input delay on the command
# and fill data ports, far below what any bank position gets.
source constraints/itc_bank_func.sdc
set_input_delay {*}$outside -max 50 [get_ports {cmd_* fill_data*}]
