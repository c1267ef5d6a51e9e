{
 "top": "itc_top",
 "files": [
  "rtl/itc_ahb_front.sv",
  "rtl/itc_bank.sv",
  "rtl/itc_bank_data.sv",
  "rtl/itc_bank_pending.sv",
  "rtl/itc_bank_plru.sv",
  "rtl/itc_bank_replay_queue.sv",
  "rtl/itc_bank_sweep.sv",
  "rtl/itc_bank_tags.sv",
  "rtl/itc_bist_engine.sv",
  "rtl/itc_clock_gate.sv",
  "rtl/itc_clock_mux.sv",
  "rtl/itc_miss_seq.sv",
  "rtl/itc_miss_table.sv",
  "rtl/itc_reg_file.sv",
  "rtl/itc_regs.sv",
  "rtl/itc_request_queue.sv",
  "rtl/itc_reset_sync.sv",
  "rtl/itc_return_buffer.sv",
  "rtl/itc_sram_data.sv",
  "rtl/itc_sram_pred.sv",
  "rtl/itc_sram_record.sv",
  "rtl/itc_sram_tag.sv",
  "rtl/itc_sync.sv",
  "rtl/itc_top.sv",
  "rtl/itc_top_ingress.sv",
  "rtl/itc_top_pred.sv",
  "rtl/itc_top_prefetch_queue.sv",
  "rtl/itc_top_response.sv",
  "rtl/itc_top_retry.sv",
  "rtl/itc_top_sched.sv",
  "rtl/itc_top_swap.sv",
  "rtl/itc_top_test.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "rt_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rt_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "itc_tb",
  "files": [
   "tb/itc_ref_model.sv",
   "tb/itc_l2_model.sv",
   "tb/itc_lookup_port.sv",
   "tb/itc_ahb_master.sv",
   "tb/itc_swap_source.sv",
   "tb/itc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fill_stream",
   "+test=replay,victim",
   "+test=hot_bank",
   "+test=rsp_stalls",
   "+test=port_hold",
   "+test=swaps",
   "+test=predictor",
   "+test=resets",
   "+test=ahb",
   "+test=bist",
   "+test=bank_ports"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/itc_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x28",
  "fakeregfile_64x64",
  "itc_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/itc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}