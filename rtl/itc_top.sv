// Top level of the instance cache, with the crossbars, predictor, miss sequencer, register port and four banks.
module itc_top (
  input  logic           rt_clk,
  input  logic           rt_rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  // lookup port 0
  input  logic           lkp0_req_valid,
  output logic           lkp0_req_ready,
  input  logic [41:0]    lkp0_req_data,
  output logic           lkp0_rsp_valid,
  input  logic           lkp0_rsp_ready,
  output logic [719:0]   lkp0_rsp_data,

  // lookup port 1
  input  logic           lkp1_req_valid,
  output logic           lkp1_req_ready,
  input  logic [41:0]    lkp1_req_data,
  output logic           lkp1_rsp_valid,
  input  logic           lkp1_rsp_ready,
  output logic [719:0]   lkp1_rsp_data,

  // swap messages
  input  logic           swap_valid,
  output logic           swap_ready,
  input  logic [23:0]    swap_id,
  input  logic [7:0]     swap_gen,

  // L2 request and credited return
  output logic           l2_req_valid,
  input  logic           l2_req_ready,
  output logic [39:0]    l2_req_addr,
  output logic [4:0]     l2_req_id,
  input  logic           l2_ret_valid,
  input  logic [4:0]     l2_ret_id,
  input  logic [511:0]   l2_ret_data,
  output logic           l2_ret_credit,

  // AHB-Lite register port
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,

  // test
  input  logic           test_mode,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]    scan_in,        // [5:0] open until the top chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]    scan_out,
  output logic           bist_done,
  output logic           bist_fail
);

  localparam int RETRY_DEPTH = 8;
  localparam int PEND_BITS = 4;   // pending index for the banks' 16 entries

  // RESET
  // Every bank and the top leave reset on the same edge. The second-stage flops are kept as
  // five copies, so that each can be placed next to the logic it drives. The port handshake
  // flops also take the synchronizer output, so that no port accepts a transfer in the two
  // cycles before the pipelined reset arrives.
  logic           reset_synced_n;
  logic           reset_stage_n;
  logic [3:0]     bank_rst_n;
  logic           rst_n;

  itc_reset_sync u_reset_sync (
    .clk       (rt_clk),
    .rst_in_n  (rt_rst_n),
    .rst_out_n (reset_synced_n)
  );

  always_ff @(posedge rt_clk) begin
    reset_stage_n <= reset_synced_n;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_reset
    (* keep *) always_ff @(posedge rt_clk) begin
      bank_rst_n[bank] <= reset_stage_n;
    end
  end

  (* keep *) always_ff @(posedge rt_clk) begin
    rst_n <= reset_stage_n;
  end

  // REGISTER PORT CLOCK
  logic           hclk_muxed;

  itc_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (rt_clk),
    .select  (test_mode),
    .clk_out (hclk_muxed)
  );

  // BANK SIGNALS
  logic [3:0]            cmd_valid;
  logic [3:0][2:0]       cmd_op;
  logic [3:0][23:0]      cmd_id;
  logic [3:0][1:0]       cmd_kind;
  logic [3:0][15:0]      cmd_ray_tag;
  logic [3:0]            cmd_port;
  logic [3:0][PEND_BITS-1:0] cmd_pend;
  logic [3:0][7:0]       cmd_gen;
  logic [447:0]          fill_data;
  logic [3:0]            ack_valid;
  logic [3:0]            ack_delivered;
  logic [3:0][4:0]       ack_entry;
  logic [3:0]            res_valid;
  logic [3:0][1:0]       res_status;
  logic [3:0]            res_port;
  logic [3:0][23:0]      res_id;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]       res_kind;       // every result the top handles is a lookup
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0]      res_ray_tag;
  logic [3:0]            res_replay;
  logic [3:0][4:0]       res_entry;
  logic [3:0][703:0]     res_data;
  logic [3:0]            miss_valid;
  logic [3:0]            miss_ready;
  logic [3:0][23:0]      miss_id;
  logic [3:0][PEND_BITS-1:0] miss_pend;
  logic [3:0]            miss_prefetch;
  logic [3:0][1:0]       replay_valid;
  logic [3:0][1:0]       full_replay;
  logic [3:0]            full_pend;
  logic [3:0]            bank_busy;
  logic [3:0]            bank_bist_done;
  logic [3:0][9:0]       bank_bist_fail;

  // CONTROL SIGNALS
  logic                  open;
  logic                  schedule;
  logic                  started;
  logic                  sweep_valid;
  logic [5:0]            sweep_row;
  logic                  bist_start;
  logic                  bist_running;
  logic [41:0]           bist_fail_bits;
  logic [15:0]           bist_cycles;
  logic                  bist_request;
  logic                  prefetch_enable;
  logic                  train_enable;
  logic [39:0]           desc_base;

  // INGRESS (E0)
  logic [1:0]            req_valid;
  logic [1:0]            req_ready;
  logic [1:0][41:0]      req_data;
  logic [1:0]            head_valid;
  logic [1:0][41:0]      head_data;
  logic [1:0]            leave;
  logic [1:0]            accepted_lookup;
  logic [1:0]            ingress_idle;
  logic [1:0]            delivered;
  logic [1:0]            lookup_valid;
  logic [1:0]            lookup_grant;
  logic [1:0]            can_reserve;

  assign req_valid = {lkp1_req_valid, lkp0_req_valid};
  assign req_data = {lkp1_req_data, lkp0_req_data};
  assign lkp0_req_ready = req_ready[0];
  assign lkp1_req_ready = req_ready[1];

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    logic lookup_kind;

    assign lookup_kind = head_data[port][41:40] == 2'd0;

    // kinds 1 to 3 never wait for a bank
    assign leave[port] = head_valid[port] & (~lookup_kind | lookup_grant[port]);
    assign lookup_valid[port] = head_valid[port] & lookup_kind & can_reserve[port];

    itc_top_ingress u_ingress (
      .clk             (rt_clk),
      .rst_n           (rst_n),
      .port_rst_n      (reset_synced_n),
      .open            (open),
      .req_valid       (req_valid[port]),
      .req_ready       (req_ready[port]),
      .req_data        (req_data[port]),
      .leave           (leave[port]),
      .answered        (delivered[port]),
      .head_valid      (head_valid[port]),
      .head_data       (head_data[port]),
      .accepted_lookup (accepted_lookup[port]),
      .idle            (ingress_idle[port])
    );
  end

  // RETRY QUEUES
  logic [1:0]            retry_valid;
  logic [1:0][39:0]      retry_head;
  logic [1:0]            retry_grant;
  logic [1:0]            retry_push;
  logic [1:0]            retry_write;
  logic [1:0][39:0]      retry_data;
  logic [1:0]            retry_free;
  logic [1:0]            retry_idle;

  for (genvar port = 0; port < 2; port++) begin : g_retry
    itc_top_retry #(
      .DEPTH (RETRY_DEPTH)
    ) u_retry (
      .clk         (rt_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .reserve     (lookup_grant[port]),
      .free_entry  (retry_free[port]),
      .push        (retry_push[port]),
      .push_data   (retry_data[port]),
      .write       (retry_write[port]),
      .pop         (retry_grant[port]),
      .can_reserve (can_reserve[port]),
      .head_valid  (retry_valid[port]),
      .head_data   (retry_head[port]),
      .idle        (retry_idle[port])
    );
  end

  // SWAP REGISTER
  logic                  swap_mark;
  logic                  probe_valid;
  logic                  probe_grant;
  logic [23:0]           probe_id;
  logic [7:0]            probe_gen;
  logic                  swap_accepted;
  logic                  swap_idle;

  itc_top_swap u_swap (
    .clk         (rt_clk),
    .rst_n       (rst_n),
    .port_rst_n  (reset_synced_n),
    .open        (open),
    .swap_valid  (swap_valid),
    .swap_ready  (swap_ready),
    .swap_id_in  (swap_id),
    .swap_gen_in (swap_gen),
    .mark_valid  (swap_mark),
    .probe_valid (probe_valid),
    .probe_grant (probe_grant),
    .swap_id     (probe_id),
    .swap_gen    (probe_gen),
    .accepted    (swap_accepted),
    .idle        (swap_idle)
  );

  // PREDICTOR AND PREFETCH QUEUE
  logic [1:0]            prefetch_push;
  logic [1:0][23:0]      prefetch_push_id;
  logic [1:0]            pred_row_skips;
  logic                  pred_port_skip;
  logic                  pred_idle;
  logic [1:0]            pred_bist_fail;
  logic                  prefetch_valid;
  logic [23:0]           prefetch_id;
  logic                  prefetch_grant;
  logic [1:0]            prefetch_drops;
  logic                  prefetch_empty;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_value;
  logic                  bist_checker;
  logic                  bist_clear;
  logic                  engine_done;

  itc_top_pred u_pred (
    .clk             (rt_clk),
    .rst_n           (rst_n),
    .train_enable    (train_enable),
    .prefetch_enable (prefetch_enable),
    .depart          (leave),
    .request         (head_data),
    .sweep_valid     (sweep_valid),
    .sweep_row       (sweep_row),
    .prefetch_push   (prefetch_push),
    .prefetch_id     (prefetch_push_id),
    .row_skips       (pred_row_skips),
    .port_skip       (pred_port_skip),
    .idle            (pred_idle),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_clear      (bist_clear),
    .bist_fail       (pred_bist_fail)
  );

  itc_top_prefetch_queue u_prefetch_queue (
    .clk        (rt_clk),
    .rst_n      (rst_n),
    .push       (prefetch_push),
    .push_id    (prefetch_push_id),
    .pop        (prefetch_grant),
    .head_valid (prefetch_valid),
    .head_id    (prefetch_id),
    .drops      (prefetch_drops),
    .empty      (prefetch_empty)
  );

  // SCHEDULER (E0 TO E1)
  logic                  fill_valid;
  logic [2:0]            fill_op;
  logic [1:0]            fill_bank;
  logic [23:0]           fill_id;
  logic [PEND_BITS-1:0]  fill_pend;
  logic [7:0]            fill_gen;
  logic                  fill_grant;
  logic                  fill_data_load;
  logic [447:0]          seq_fill_data;
  logic [1:0]            port_stall;
  logic [1:0]            expect_valid;
  logic [1:0][3:0]       expect_bank;
  logic                  sched_idle;

  itc_top_sched #(
    .PEND_BITS (PEND_BITS)
  ) u_sched (
    .clk            (rt_clk),
    .rst_n          (rst_n),
    .enable         (schedule),
    .bank_busy      (bank_busy),
    .replay_valid   (replay_valid),
    .full_replay    (full_replay),
    .full_pend      (full_pend),
    .fill_valid     (fill_valid),
    .fill_op        (fill_op),
    .fill_bank      (fill_bank),
    .fill_id        (fill_id),
    .fill_pend      (fill_pend),
    .fill_gen       (fill_gen),
    .fill_grant     (fill_grant),
    .fill_data_load (fill_data_load),
    .probe_valid    (probe_valid),
    .probe_id       (probe_id),
    .probe_gen      (probe_gen),
    .probe_grant    (probe_grant),
    .swap_pending   (~swap_idle),
    .port_stall     (port_stall),
    .retry_valid    (retry_valid),
    .retry_data     (retry_head),
    .retry_grant    (retry_grant),
    .lookup_valid   (lookup_valid),
    .lookup_data    (head_data),
    .lookup_grant   (lookup_grant),
    .prefetch_valid (prefetch_valid),
    .prefetch_id    (prefetch_id),
    .prefetch_grant (prefetch_grant),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_id         (cmd_id),
    .cmd_kind       (cmd_kind),
    .cmd_ray_tag    (cmd_ray_tag),
    .cmd_port       (cmd_port),
    .cmd_pend       (cmd_pend),
    .cmd_gen        (cmd_gen),
    .expect_valid   (expect_valid),
    .expect_bank    (expect_bank),
    .idle           (sched_idle)
  );

  // FILL DATA
  // The sequencer's register holds the sector while the command sits in E1. This register
  // presents it to all four banks one cycle after the command.
  logic                  fill_clk;

  itc_clock_gate u_fill_gate (
    .clk         (rt_clk),
    .enable      (fill_data_load),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= seq_fill_data;
  end

  // RESPONSE CROSSBAR (E5 TO E6)
  logic [1:0]            rsp_valid;
  logic [1:0]            rsp_ready;
  logic [1:0][719:0]     rsp_data;
  logic [1:0]            bounced;

  assign rsp_ready = {lkp1_rsp_ready, lkp0_rsp_ready};
  assign lkp0_rsp_valid = rsp_valid[0];
  assign lkp1_rsp_valid = rsp_valid[1];
  assign lkp0_rsp_data = rsp_data[0];
  assign lkp1_rsp_data = rsp_data[1];

  itc_top_response u_response (
    .clk           (rt_clk),
    .rst_n         (rst_n),
    .port_rst_n    (reset_synced_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_status    (res_status),
    .res_port      (res_port),
    .res_id        (res_id),
    .res_ray_tag   (res_ray_tag),
    .res_replay    (res_replay),
    .res_entry     (res_entry),
    .res_data      (res_data),
    .expect_valid  (expect_valid),
    .expect_bank   (expect_bank),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .ack_valid     (ack_valid),
    .ack_delivered (ack_delivered),
    .ack_entry     (ack_entry),
    .retry_push    (retry_push),
    .retry_data    (retry_data),
    .retry_write   (retry_write),
    .retry_free    (retry_free),
    .port_stall    (port_stall),
    .delivered     (delivered),
    .bounced       (bounced)
  );

  // MISS SEQUENCER
  logic                  seq_idle;
  logic                  seq_ev_miss;
  logic                  seq_ev_sector;
  logic [5:0]            seq_ev_drops;

  itc_miss_seq #(
    .PEND_BITS (PEND_BITS)
  ) u_miss_seq (
    .clk           (rt_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .open          (started),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_id       (miss_id),
    .miss_pend     (miss_pend),
    .miss_prefetch (miss_prefetch),
    .desc_base     (desc_base),
    .swap_valid    (swap_mark),
    .swap_id       (probe_id),
    .fill_valid    (fill_valid),
    .fill_op       (fill_op),
    .fill_bank     (fill_bank),
    .fill_id       (fill_id),
    .fill_pend     (fill_pend),
    .fill_gen      (fill_gen),
    .fill_grant    (fill_grant),
    .fill_data     (seq_fill_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_ret_valid  (l2_ret_valid),
    .l2_ret_id     (l2_ret_id),
    .l2_ret_data   (l2_ret_data),
    .l2_ret_credit (l2_ret_credit),
    .idle          (seq_idle),
    .ev_miss       (seq_ev_miss),
    .ev_sector     (seq_ev_sector),
    .ev_drops      (seq_ev_drops)
  );

  // TEST CONTROLLER
  logic                  drained;

  assign drained = &ingress_idle & &retry_idle & swap_idle & prefetch_empty & pred_idle & sched_idle
                 & ~|miss_valid & seq_idle & ~fill_valid;

  itc_top_test u_test (
    .clk          (rt_clk),
    .rst_n        (rst_n),
    .bist_request (bist_request),
    .drained      (drained),
    .bank_busy    (bank_busy),
    .bank_done    (bank_bist_done),
    .bank_fail    (bank_bist_fail),
    .engine_done  (engine_done),
    .pred_fail    (pred_bist_fail),
    .open         (open),
    .schedule     (schedule),
    .started      (started),
    .sweep_valid  (sweep_valid),
    .sweep_row    (sweep_row),
    .bist_start   (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_bits    (bist_fail_bits),
    .cycles       (bist_cycles)
  );

  // The engine's own cycle count and busy are not used: BIST_CYCLES spans all five engines.
  /* verilator lint_off PINCONNECTEMPTY */
  itc_bist_engine #(
    .DEPTH_BITS (6)
  ) u_bist (
    .clk          (rt_clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .done         (engine_done),
    .busy         (),
    .cycles       (),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // EVENTS
  logic [1:0]            ev_lookups;
  logic [1:0]            ev_responses;
  logic [2:0]            ev_bounces;
  logic                  ev_misses;
  logic                  ev_prefetches;
  logic [1:0]            ev_prefetch_drops;
  logic                  ev_pred_port_skips;
  logic [1:0]            ev_pred_row_skips;
  logic                  ev_swaps;
  logic                  ev_sectors;
  logic [5:0]            ev_drops;

  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      ev_lookups <= '0;
      ev_responses <= '0;
      ev_bounces <= '0;
      ev_misses <= 1'b0;
      ev_prefetches <= 1'b0;
      ev_prefetch_drops <= '0;
      ev_pred_port_skips <= 1'b0;
      ev_pred_row_skips <= '0;
      ev_swaps <= 1'b0;
      ev_sectors <= 1'b0;
      ev_drops <= '0;
    end
    else begin
      ev_lookups <= 2'(accepted_lookup[0]) + 2'(accepted_lookup[1]);
      ev_responses <= 2'(delivered[0]) + 2'(delivered[1]);
      ev_bounces <= 3'(bounced[0]) + 3'(bounced[1]);
      ev_misses <= seq_ev_miss;
      ev_prefetches <= prefetch_grant;
      ev_prefetch_drops <= prefetch_drops;
      ev_pred_port_skips <= pred_port_skip;
      ev_pred_row_skips <= pred_row_skips;
      ev_swaps <= swap_accepted;
      ev_sectors <= seq_ev_sector;
      ev_drops <= seq_ev_drops;
    end
  end

  // REGISTER PORT
  itc_regs u_regs (
    .hclk               (hclk_muxed),
    .hresetn            (hresetn),
    .rt_clk             (rt_clk),
    .rt_rst_n           (rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .prefetch_enable    (prefetch_enable),
    .train_enable       (train_enable),
    .desc_base          (desc_base),
    .bist_request       (bist_request),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail_bits),
    .bist_cycles        (bist_cycles),
    .ev_lookups         (ev_lookups),
    .ev_responses       (ev_responses),
    .ev_bounces         (ev_bounces),
    .ev_misses          (ev_misses),
    .ev_prefetches      (ev_prefetches),
    .ev_pred_port_skips (ev_pred_port_skips),
    .ev_swaps           (ev_swaps),
    .ev_sectors         (ev_sectors),
    .ev_prefetch_drops  (ev_prefetch_drops),
    .ev_pred_row_skips  (ev_pred_row_skips),
    .ev_drops           (ev_drops)
  );

  // BANKS
  // Bank b takes scan bits [8b+13:8b+6]. The top's own chains [5:0] are stitched after placement.
  assign scan_out[5:0] = '0;

  itc_bank u_bank0 (
    .rt_clk        (rt_clk),
    .rst_n         (bank_rst_n[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op[0]),
    .cmd_id        (cmd_id[0]),
    .cmd_kind      (cmd_kind[0]),
    .cmd_ray_tag   (cmd_ray_tag[0]),
    .cmd_port      (cmd_port[0]),
    .cmd_pend      (cmd_pend[0]),
    .cmd_gen       (cmd_gen[0]),
    .fill_data     (fill_data),
    .ack_valid     (ack_valid[0]),
    .ack_delivered (ack_delivered[0]),
    .ack_entry     (ack_entry[0]),
    .res_valid     (res_valid[0]),
    .res_status    (res_status[0]),
    .res_port      (res_port[0]),
    .res_id        (res_id[0]),
    .res_kind      (res_kind[0]),
    .res_ray_tag   (res_ray_tag[0]),
    .res_replay    (res_replay[0]),
    .res_entry     (res_entry[0]),
    .res_data      (res_data[0]),
    .miss_valid    (miss_valid[0]),
    .miss_ready    (miss_ready[0]),
    .miss_id       (miss_id[0]),
    .miss_pend     (miss_pend[0]),
    .miss_prefetch (miss_prefetch[0]),
    .replay_valid  (replay_valid[0]),
    .full_replay   (full_replay[0]),
    .full_pend     (full_pend[0]),
    .busy          (bank_busy[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:6]),
    .scan_out      (scan_out[13:6]),
    .bist_start    (bist_start),
    .bist_done     (bank_bist_done[0]),
    .bist_fail     (bank_bist_fail[0])
  );

  itc_bank u_bank1 (
    .rt_clk        (rt_clk),
    .rst_n         (bank_rst_n[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op[1]),
    .cmd_id        (cmd_id[1]),
    .cmd_kind      (cmd_kind[1]),
    .cmd_ray_tag   (cmd_ray_tag[1]),
    .cmd_port      (cmd_port[1]),
    .cmd_pend      (cmd_pend[1]),
    .cmd_gen       (cmd_gen[1]),
    .fill_data     (fill_data),
    .ack_valid     (ack_valid[1]),
    .ack_delivered (ack_delivered[1]),
    .ack_entry     (ack_entry[1]),
    .res_valid     (res_valid[1]),
    .res_status    (res_status[1]),
    .res_port      (res_port[1]),
    .res_id        (res_id[1]),
    .res_kind      (res_kind[1]),
    .res_ray_tag   (res_ray_tag[1]),
    .res_replay    (res_replay[1]),
    .res_entry     (res_entry[1]),
    .res_data      (res_data[1]),
    .miss_valid    (miss_valid[1]),
    .miss_ready    (miss_ready[1]),
    .miss_id       (miss_id[1]),
    .miss_pend     (miss_pend[1]),
    .miss_prefetch (miss_prefetch[1]),
    .replay_valid  (replay_valid[1]),
    .full_replay   (full_replay[1]),
    .full_pend     (full_pend[1]),
    .busy          (bank_busy[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:14]),
    .scan_out      (scan_out[21:14]),
    .bist_start    (bist_start),
    .bist_done     (bank_bist_done[1]),
    .bist_fail     (bank_bist_fail[1])
  );

  itc_bank u_bank2 (
    .rt_clk        (rt_clk),
    .rst_n         (bank_rst_n[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op[2]),
    .cmd_id        (cmd_id[2]),
    .cmd_kind      (cmd_kind[2]),
    .cmd_ray_tag   (cmd_ray_tag[2]),
    .cmd_port      (cmd_port[2]),
    .cmd_pend      (cmd_pend[2]),
    .cmd_gen       (cmd_gen[2]),
    .fill_data     (fill_data),
    .ack_valid     (ack_valid[2]),
    .ack_delivered (ack_delivered[2]),
    .ack_entry     (ack_entry[2]),
    .res_valid     (res_valid[2]),
    .res_status    (res_status[2]),
    .res_port      (res_port[2]),
    .res_id        (res_id[2]),
    .res_kind      (res_kind[2]),
    .res_ray_tag   (res_ray_tag[2]),
    .res_replay    (res_replay[2]),
    .res_entry     (res_entry[2]),
    .res_data      (res_data[2]),
    .miss_valid    (miss_valid[2]),
    .miss_ready    (miss_ready[2]),
    .miss_id       (miss_id[2]),
    .miss_pend     (miss_pend[2]),
    .miss_prefetch (miss_prefetch[2]),
    .replay_valid  (replay_valid[2]),
    .full_replay   (full_replay[2]),
    .full_pend     (full_pend[2]),
    .busy          (bank_busy[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:22]),
    .scan_out      (scan_out[29:22]),
    .bist_start    (bist_start),
    .bist_done     (bank_bist_done[2]),
    .bist_fail     (bank_bist_fail[2])
  );

  itc_bank u_bank3 (
    .rt_clk        (rt_clk),
    .rst_n         (bank_rst_n[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op[3]),
    .cmd_id        (cmd_id[3]),
    .cmd_kind      (cmd_kind[3]),
    .cmd_ray_tag   (cmd_ray_tag[3]),
    .cmd_port      (cmd_port[3]),
    .cmd_pend      (cmd_pend[3]),
    .cmd_gen       (cmd_gen[3]),
    .fill_data     (fill_data),
    .ack_valid     (ack_valid[3]),
    .ack_delivered (ack_delivered[3]),
    .ack_entry     (ack_entry[3]),
    .res_valid     (res_valid[3]),
    .res_status    (res_status[3]),
    .res_port      (res_port[3]),
    .res_id        (res_id[3]),
    .res_kind      (res_kind[3]),
    .res_ray_tag   (res_ray_tag[3]),
    .res_replay    (res_replay[3]),
    .res_entry     (res_entry[3]),
    .res_data      (res_data[3]),
    .miss_valid    (miss_valid[3]),
    .miss_ready    (miss_ready[3]),
    .miss_id       (miss_id[3]),
    .miss_pend     (miss_pend[3]),
    .miss_prefetch (miss_prefetch[3]),
    .replay_valid  (replay_valid[3]),
    .full_replay   (full_replay[3]),
    .full_pend     (full_pend[3]),
    .busy          (bank_busy[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[37:30]),
    .scan_out      (scan_out[37:30]),
    .bist_start    (bist_start),
    .bist_done     (bank_bist_done[3]),
    .bist_fail     (bank_bist_fail[3])
  );

endmodule
