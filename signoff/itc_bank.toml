include = "signoff/itc_bank.limits.toml"
design = "designs/itc_bank.json"

[vars]
build_dir = "build/itc_bank"

[files]
synth = "$build_dir/1_synth.v"
odb = "$build_dir/6_final.odb"
gds = "$build_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_bank_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/itc_bank_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# The bank is tested where it stands, in the top's bench, which also holds
# the predictor's register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# FAULT BENCH
# The top's fault bench puts a faulty cell in each SRAM model, which the main
# bench may not do, so the bank's BIST fail path and march data are tested
# there. It counts for coverage and mutants, not at a release, and takes the
# main bench's files with the fault model.
[[extra_bench]]
top = "itc_tb"
files = ["rtl/itc_ahb_front.sv", "rtl/itc_clock_mux.sv", "rtl/itc_miss_seq.sv",
         "rtl/itc_miss_table.sv", "rtl/itc_reg_file.sv", "rtl/itc_regs.sv",
         "rtl/itc_request_queue.sv", "rtl/itc_reset_sync.sv", "rtl/itc_return_buffer.sv",
         "rtl/itc_sram_pred.sv", "rtl/itc_sync.sv", "rtl/itc_top.sv", "rtl/itc_top_ingress.sv",
         "rtl/itc_top_pred.sv", "rtl/itc_top_prefetch_queue.sv", "rtl/itc_top_response.sv",
         "rtl/itc_top_retry.sv", "rtl/itc_top_sched.sv", "rtl/itc_top_swap.sv",
         "rtl/itc_top_test.sv", "tb/itc_ref_model.sv", "tb/itc_l2_model.sv",
         "tb/itc_lookup_port.sv", "tb/itc_ahb_master.sv", "tb/itc_swap_source.sv", "tb/itc_tb.sv",
         "tb/itc_sram_fault.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_faults"]

# SCAN
# Scan flops replace the plain ones at floorplan and the chains are stitched
# after global placement. scan_en is the flops' scan select and the clock
# gates' test enable, and both are held low for the functional compare.
[[inserted]]
hold = { scan_en = 0, "ICGx1_ASAP7_75t_L/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so every scan port is rewired in the layout; the RTL leaves scan_in open and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only switches the clock of the top's AHB front end; the bank keeps the port and shifts on scan_en alone"

# PORT BUDGETS
# The bank's share of each top-to-bank path, derived in the plan's port budget
# section. rst_n leaves a register of the top's reset pipeline placed at the
# bank's pin, so it gets less time outside.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
