include = ["signoff/itc_top.limits.toml", "signoff/itc_top.bumps.toml"]
design = "design.json"

[vars]
build_dir = "build/itc_top"
bank_dir = "build/itc_bank"

[files]
synth = "$build_dir/1_synth.v"
odb = "$build_dir/6_final.odb"
gds = "$build_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/itc_top_bist.sdc"]

# MACROS
[[macro]]
name = "itc_bank"
lef = "$bank_dir/itc_bank.lef"
gds = "$bank_dir/6_final.gds"
lib = { slow = "$bank_dir/itc_bank_slow.lib", typical = "$bank_dir/itc_bank_typ.lib", fast = "$bank_dir/itc_bank_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# SCAN
# Scan flops replace the plain ones at floorplan and the top's six chains are
# stitched after global placement. scan_en is the flops' scan select and the
# clock gates' test enable, and both are held low for the functional compare.
# Bits 37 to 6 pass to the banks as in the RTL and are compared.
[[inserted]]
hold = { scan_en = 0, "ICGx1_ASAP7_75t_L/SE" = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
         "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
stage = "layout"
reason = "the top's chains are stitched after global placement on scan bits 5 to 0; the RTL leaves those inputs open and ties those outputs low"

# The chain that takes the AHB front end's flops enters them through a
# negative-level latch on the launching rt_clk flop's clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from rt_clk flops to the flops on the muxed hclk, added at scan stitching"

# PORTS THAT THE INTERFACE LEAVES CONSTANT OR UNREAD
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "every L2 request is for a whole 64-byte sector, so the interface specification fixes address bits 5 to 0 at zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "the register port takes word accesses only: the interface specification ignores the byte address bits and HSIZE, and HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

# PORT BUDGETS NOT IN THE LIMITS
# The locked limits budget the functional ports in func and bist only. The test
# ports, hresetn (released on an hclk edge, as AHB requires) and every port in
# shift take the budgets that the constraints derive.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 0.900]

# scan_in takes a quarter of the period in func and bist. The banks' scan_in
# pins lie up to 400 um from the ports and are clocked about 280 ps ahead of
# the mean register arrival, and the banks' Liberty keeps a setup arc on them.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*", "bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["lkp0_*", "lkp1_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["swap_*", "bist_done", "bist_fail"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# FAULT BENCH
# The BIST fail path needs a stuck cell in an SRAM model. The main bench may not bind into the design,
# so this run stands apart and counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "itc_tb"
files = ["tb/itc_ref_model.sv", "tb/itc_l2_model.sv", "tb/itc_lookup_port.sv", "tb/itc_ahb_master.sv",
         "tb/itc_swap_source.sv", "tb/itc_tb.sv", "tb/itc_sram_fault.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_faults"]

# CLOCK-DOMAIN CROSSINGS
# The register port's four-phase handshake between hclk and rt_clk, as the
# plan's register port section gives it.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.link", "u_regs.acknowledge", "u_regs.rt_up"]
reason = "handshake levels, each through a two-flop itc_sync into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_ingress[0].u_ingress.rst_n"]
reason = "the rt_clk domain's reset, which the AHB front end sees as a level through a two-flop itc_sync"

[[crossing]]
scheme = "reset"
from = ["rt_rst_n"]
to = ["g_ingress[*].u_ingress.port_rst_n", "u_reset_sync.first_stage"]
reason = "the raw reset, asserted asynchronously into the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "the front end's holding registers change only as the request rises, and the rt side reads them only once it has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data changes only when the rt side performs an access, and the front end takes it only once it has seen the acknowledge"

# Chain 0 ends on one of the front end's hrdata flops, which drives
# scan_out[0] directly. Which bit comes last follows the placement (bit 31 in
# run R21, bit 27 in R22). Its budget is on rt_clk, which also clocks that
# flop in shift.
[[crossing]]
scheme = "other"
from = ["ahb_hrdata"]
to = ["scan_out"]
reason = "end of scan chain 0; the port carries data only in shift, where the front end is clocked by rt_clk through the register port's clock mux"
