// Bank partition of the instance cache.
module itc_bank #(
  parameter int REPLAY_DEPTH = 24,
  parameter int PENDING_DEPTH = 16,
  localparam int PEND_BITS = $clog2(PENDING_DEPTH)
) (
  input  logic                 rt_clk,
  input  logic                 rst_n,

  // COMMAND
  input  logic                 cmd_valid,
  input  logic [2:0]           cmd_op,
  input  logic [23:0]          cmd_id,
  input  logic [1:0]           cmd_kind,
  input  logic [15:0]          cmd_ray_tag,
  input  logic                 cmd_port,
  input  logic [PEND_BITS-1:0] cmd_pend,
  input  logic [7:0]           cmd_gen,
  input  logic [447:0]         fill_data,
  input  logic                 ack_valid,
  input  logic                 ack_delivered,
  input  logic [4:0]           ack_entry,

  // RESULT
  output logic                 res_valid,
  output logic [1:0]           res_status,
  output logic                 res_port,
  output logic [23:0]          res_id,
  output logic [1:0]           res_kind,
  output logic [15:0]          res_ray_tag,
  output logic                 res_replay,
  output logic [4:0]           res_entry,
  output logic [703:0]         res_data,

  // MISS
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [23:0]          miss_id,
  output logic [PEND_BITS-1:0] miss_pend,
  output logic                 miss_prefetch,

  // FLAGS
  output logic [1:0]           replay_valid,
  output logic [1:0]           full_replay,
  output logic                 full_pend,
  output logic                 busy,

  // TEST
  // test_mode has no use inside the bank, and scan_in is connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 scan_en,
  output logic [7:0]           scan_out,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [9:0]           bist_fail
);

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REPLAY = 3'd1;
  localparam logic [2:0] OP_PREFETCH = 3'd2;
  localparam logic [2:0] OP_FILL1 = 3'd3;
  localparam logic [2:0] OP_FILL2 = 3'd4;
  localparam logic [2:0] OP_SWAP = 3'd5;
  localparam logic [2:0] OP_CANCEL = 3'd6;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_QUEUED = 2'd1;
  localparam logic [1:0] STATUS_BOUNCED = 2'd2;

  assign scan_out = '0;

  // SUBMODULE OUTPUTS
  logic                 issue_any;
  logic [4:0]           issue_entry;
  logic [23:0]          issue_id;
  logic [1:0]           issue_kind;
  logic [15:0]          issue_ray_tag;
  logic                 queue_room;
  logic [4:0]           queue_slot;
  logic                 pend_match;
  logic [PEND_BITS-1:0] pend_match_index;
  logic                 pend_match_freed;
  logic [1:0]           pend_victim;
  logic                 pend_victim_none;
  logic                 pend_open;
  logic [PEND_BITS-1:0] pend_open_index;
  logic [1:0]           pend_fill_way;
  logic [5:0]           plru_set;
  logic [3:0]           plru_blocked_a;
  logic [3:0]           plru_blocked_b;
  logic [4:0][1:0]      plru_victim_a;
  logic [4:0]           plru_none_a;
  logic [4:0][1:0]      plru_victim_b;
  logic [4:0]           plru_none_b;
  logic [3:0]           way_hit;
  logic                 sweep_valid;
  logic [5:0]           sweep_set;

  // E2 INPUT REGISTER
  // The operation is registered decoded, with the replay grant split by port, so that the
  // replay ID select in front of the tag address and the pending match comes from flops.
  logic                 e2_lookup;
  logic [1:0]           e2_replay_port;
  logic                 e2_prefetch;
  logic                 e2_fill1;
  logic                 e2_fill2;
  logic                 e2_swap;
  logic                 e2_cancel;
  logic [23:0]          e2_id;
  logic [1:0]           e2_kind;
  logic [15:0]          e2_ray_tag;
  logic                 e2_port;
  logic [PEND_BITS-1:0] e2_pend;
  logic [7:0]           e2_gen;

  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      e2_lookup <= 1'b0;
      e2_replay_port <= '0;
      e2_prefetch <= 1'b0;
      e2_fill1 <= 1'b0;
      e2_fill2 <= 1'b0;
      e2_swap <= 1'b0;
      e2_cancel <= 1'b0;
      e2_id <= '0;
      e2_kind <= '0;
      e2_ray_tag <= '0;
      e2_port <= 1'b0;
      e2_pend <= '0;
      e2_gen <= '0;
    end else begin
      e2_lookup <= cmd_valid & (cmd_op == OP_LOOKUP);
      e2_replay_port <= {2{cmd_valid & (cmd_op == OP_REPLAY)}} & {cmd_port, ~cmd_port};
      e2_prefetch <= cmd_valid & (cmd_op == OP_PREFETCH);
      e2_fill1 <= cmd_valid & (cmd_op == OP_FILL1);
      e2_fill2 <= cmd_valid & (cmd_op == OP_FILL2);
      e2_swap <= cmd_valid & (cmd_op == OP_SWAP);
      e2_cancel <= cmd_valid & (cmd_op == OP_CANCEL);
      e2_id <= cmd_id;
      e2_kind <= cmd_kind;
      e2_ray_tag <= cmd_ray_tag;
      e2_port <= cmd_port;
      e2_pend <= cmd_pend;
      e2_gen <= cmd_gen;
    end
  end

  // E2 DECODE
  // A replay grant with no ready entry for its port is a bubble.
  logic        e2_replay;
  logic        e2_issue;
  logic        e2_probe;
  logic [23:0] e2_probe_id;

  assign e2_replay = |e2_replay_port;
  assign e2_issue = issue_any;
  assign e2_probe = e2_lookup | e2_prefetch | e2_issue;
  assign e2_probe_id = issue_id | (e2_id & {24{~e2_replay}});

  // E3 REGISTER
  logic        e3_probe;
  logic        e3_result;
  logic        e3_replay;
  logic        e3_prefetch;
  logic        e3_fill1;
  logic        e3_fill2;
  logic        e3_swap;
  logic [4:0]  e3_entry;
  logic [23:0] e3_id;
  logic [1:0]  e3_kind;
  logic [15:0] e3_ray_tag;
  logic        e3_port;
  logic [7:0]  e3_gen;
  logic [1:0]  e3_fill_way;

  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      e3_probe <= 1'b0;
      e3_result <= 1'b0;
      e3_replay <= 1'b0;
      e3_prefetch <= 1'b0;
      e3_fill1 <= 1'b0;
      e3_fill2 <= 1'b0;
      e3_swap <= 1'b0;
      e3_entry <= '0;
      e3_id <= '0;
      e3_kind <= '0;
      e3_ray_tag <= '0;
      e3_port <= 1'b0;
      e3_gen <= '0;
      e3_fill_way <= '0;
    end else begin
      e3_probe <= e2_probe;
      e3_result <= e2_lookup | e2_issue;
      e3_replay <= e2_issue;
      e3_prefetch <= e2_prefetch;
      e3_fill1 <= e2_fill1;
      e3_fill2 <= e2_fill2;
      e3_swap <= e2_swap;
      e3_entry <= issue_entry;
      e3_id <= e2_probe_id;
      e3_kind <= e2_issue ? issue_kind : e2_kind;
      e3_ray_tag <= e2_issue ? issue_ray_tag : e2_ray_tag;
      e3_port <= e2_port;
      e3_gen <= e2_gen;
      e3_fill_way <= pend_fill_way;
    end
  end

  // E3 DECISION
  // A replay that misses again stays in its own entry, so it never bounces. With no pending
  // entry or way free it is made ready again and reported as queued.
  logic       e3_hit;
  logic [1:0] e3_hit_way;
  logic       e3_can_alloc;
  logic [1:0] e3_status;
  logic       e3_alloc;
  logic       e3_queue_write;
  logic       e3_queue_new;
  logic       e3_queue_ready;

  assign e3_hit = e3_probe & (|way_hit);
  assign e3_hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign e3_can_alloc = pend_open & ~pend_victim_none;

  always_comb begin
    e3_status = STATUS_BOUNCED;
    e3_alloc = 1'b0;
    e3_queue_write = 1'b0;
    e3_queue_new = 1'b0;
    e3_queue_ready = 1'b0;
    if (e3_hit) begin
      e3_status = STATUS_HIT;
    end else if (e3_replay) begin
      e3_status = STATUS_QUEUED;
      e3_queue_write = 1'b1;
      if (pend_match) begin
        e3_queue_ready = pend_match_freed;
      end else if (e3_can_alloc) begin
        e3_alloc = 1'b1;
      end else begin
        e3_queue_ready = 1'b1;
      end
    end else if (e3_prefetch) begin
      e3_alloc = ~pend_match & e3_can_alloc;
    end else if (e3_result & queue_room & (pend_match | e3_can_alloc)) begin
      e3_status = STATUS_QUEUED;
      e3_queue_write = 1'b1;
      e3_queue_new = 1'b1;
      e3_queue_ready = pend_match_freed;
      e3_alloc = ~pend_match;
    end
  end

  // E4 REGISTER
  logic                 e4_result;
  logic [1:0]           e4_status;
  logic                 e4_hit;
  logic                 e4_port;
  logic [23:0]          e4_id;
  logic [1:0]           e4_kind;
  logic [15:0]          e4_ray_tag;
  logic                 e4_replay;
  logic [4:0]           e4_entry;
  logic                 e4_prefetch;
  logic                 e4_touch;
  logic [1:0]           e4_way;
  logic                 e4_alloc;
  logic [PEND_BITS-1:0] e4_alloc_index;
  logic                 e4_queue_write;
  logic                 e4_queue_new;
  logic [4:0]           e4_queue_slot;
  logic [PEND_BITS-1:0] e4_queue_pend;
  logic                 e4_queue_ready;

  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      e4_result <= 1'b0;
      e4_status <= '0;
      e4_hit <= 1'b0;
      e4_port <= 1'b0;
      e4_id <= '0;
      e4_kind <= '0;
      e4_ray_tag <= '0;
      e4_replay <= 1'b0;
      e4_entry <= '0;
      e4_prefetch <= 1'b0;
      e4_touch <= 1'b0;
      e4_way <= '0;
      e4_alloc <= 1'b0;
      e4_alloc_index <= '0;
      e4_queue_write <= 1'b0;
      e4_queue_new <= 1'b0;
      e4_queue_slot <= '0;
      e4_queue_pend <= '0;
      e4_queue_ready <= 1'b0;
    end else begin
      e4_result <= e3_result;
      e4_status <= e3_status;
      e4_hit <= e3_result & e3_hit;
      e4_port <= e3_port;
      e4_id <= e3_id;
      e4_kind <= e3_kind;
      e4_ray_tag <= e3_ray_tag;
      e4_replay <= e3_replay;
      e4_entry <= e3_entry;
      e4_prefetch <= e3_prefetch;
      e4_touch <= (e3_result & e3_hit) | e3_alloc;
      e4_way <= e3_hit ? e3_hit_way : pend_victim;
      e4_alloc <= e3_alloc;
      e4_alloc_index <= pend_open_index;
      e4_queue_write <= e3_queue_write;
      e4_queue_new <= e3_queue_new;
      e4_queue_slot <= e3_replay ? e3_entry : queue_slot;
      e4_queue_pend <= pend_match ? pend_match_index : pend_open_index;
      e4_queue_ready <= e3_queue_ready;
    end
  end

  // E5 RESULT REGISTER
  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_status <= '0;
      res_port <= 1'b0;
      res_id <= '0;
      res_kind <= '0;
      res_ray_tag <= '0;
      res_replay <= 1'b0;
      res_entry <= '0;
    end else begin
      res_valid <= e4_result;
      res_status <= e4_status;
      res_port <= e4_port;
      res_id <= e4_id;
      res_kind <= e4_kind;
      res_ray_tag <= e4_ray_tag;
      res_replay <= e4_replay;
      res_entry <= e4_entry;
    end
  end

  // TAGS
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_checker;
  logic        bist_clear;
  logic [9:0]  collar_fail;

  itc_bank_tags u_tags (
    .clk            (rt_clk),
    .sweep_valid    (sweep_valid),
    .sweep_set      (sweep_set),
    .access_set     (e2_probe_id[7:2]),
    .read_valid     (e2_probe | e2_swap),
    .fill_valid     (e2_fill1 | e2_fill2),
    .fill_tag_valid (e2_fill2),
    .fill_way       (pend_fill_way),
    .fill_gen       (e2_gen),
    .fill_tag       (e2_id[23:8]),
    .compare_tag    (e3_id[23:8]),
    .swap_valid     (e3_swap),
    .swap_set       (e3_id[7:2]),
    .swap_gen       (e3_gen),
    .way_hit        (way_hit),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (collar_fail[3:0])
  );

  // DATA ARRAYS
  itc_bank_data u_data (
    .clk              (rt_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .descriptor_load  (e2_fill1),
    .root_load        (e2_fill2),
    .fill_data        (fill_data),
    .read_valid       (e3_result),
    .write_descriptor (e3_fill1),
    .write_root       (e3_fill2),
    .set              (e3_id[7:2]),
    .fill_way         (e3_fill_way),
    .hit_way          (e3_hit_way),
    .result_load      (e4_hit),
    .result_data      (res_data),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (collar_fail[9:4])
  );

  // PENDING TABLE
  itc_bank_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk            (rt_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .probe_valid    (e2_probe),
    .probe_id       (e2_probe_id),
    .ahead_valid    (e3_probe),
    .ahead_id       (e3_id),
    .match          (pend_match),
    .match_index    (pend_match_index),
    .match_freed    (pend_match_freed),
    .victim         (pend_victim),
    .victim_none    (pend_victim_none),
    .entry_open     (pend_open),
    .entry_index    (pend_open_index),
    .alloc_valid    (e4_alloc),
    .alloc_index    (e4_alloc_index),
    .alloc_id       (e4_id),
    .alloc_way      (e4_way),
    .alloc_prefetch (e4_prefetch),
    .touch_valid    (e4_touch),
    .fill_valid     (e2_fill1 | e2_fill2 | e2_cancel),
    .fill_named     (e2_fill1 | e2_fill2),
    .fill_free      (e2_fill2 | e2_cancel),
    .fill_index     (e2_pend),
    .fill_id        (e2_id),
    .fill_way       (pend_fill_way),
    .plru_set       (plru_set),
    .plru_blocked_a (plru_blocked_a),
    .plru_blocked_b (plru_blocked_b),
    .plru_victim_a  (plru_victim_a),
    .plru_none_a    (plru_none_a),
    .plru_victim_b  (plru_victim_b),
    .plru_none_b    (plru_none_b),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_id        (miss_id),
    .miss_pend      (miss_pend),
    .miss_prefetch  (miss_prefetch),
    .full_pend      (full_pend)
  );

  itc_bank_plru u_plru (
    .clk         (rt_clk),
    .rst_n       (rst_n),
    .read_set    (plru_set),
    .blocked_a   (plru_blocked_a),
    .blocked_b   (plru_blocked_b),
    .victim_a    (plru_victim_a),
    .none_a      (plru_none_a),
    .victim_b    (plru_victim_b),
    .none_b      (plru_none_b),
    .touch_valid (e4_touch),
    .touch_set   (e4_id[7:2]),
    .touch_way   (e4_way)
  );

  // REPLAY QUEUE
  itc_bank_replay_queue #(
    .DEPTH     (REPLAY_DEPTH),
    .PEND_BITS (PEND_BITS)
  ) u_queue (
    .clk           (rt_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (e2_replay_port),
    .issue_any     (issue_any),
    .issue_entry   (issue_entry),
    .issue_id      (issue_id),
    .issue_kind    (issue_kind),
    .issue_ray_tag (issue_ray_tag),
    .room_port     (e3_port),
    .room          (queue_room),
    .room_slot     (queue_slot),
    .write_valid   (e4_queue_write),
    .write_new     (e4_queue_new),
    .write_slot    (e4_queue_slot),
    .write_pend    (e4_queue_pend),
    .write_ready   (e4_queue_ready),
    .write_port    (e4_port),
    .write_id      (e4_id),
    .write_kind    (e4_kind),
    .write_ray_tag (e4_ray_tag),
    .wake_valid    (e2_fill2 | e2_cancel),
    .wake_pend     (e2_pend),
    .ack_valid     (ack_valid),
    .ack_delivered (ack_delivered),
    .ack_entry     (ack_entry),
    .replay_valid  (replay_valid),
    .full_replay   (full_replay)
  );

  // SWEEP AND BIST
  logic        engine_start;
  logic        engine_done;
  // The bank follows the engine's done level only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        engine_busy;
  logic [15:0] engine_cycles;
  /* verilator lint_on UNUSEDSIGNAL */

  itc_bank_sweep u_sweep (
    .clk          (rt_clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .engine_start (engine_start),
    .engine_done  (engine_done),
    .sweep_valid  (sweep_valid),
    .sweep_set    (sweep_set),
    .busy         (busy),
    .bist_done    (bist_done)
  );

  itc_bist_engine #(
    .DEPTH_BITS (8)
  ) u_bist (
    .clk          (rt_clk),
    .rst_n        (rst_n),
    .start        (engine_start),
    .done         (engine_done),
    .busy         (engine_busy),
    .cycles       (engine_cycles),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear)
  );

  always_ff @(posedge rt_clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= collar_fail;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A gate-level start can show rst_n high before the top's reset pipeline
  // has flushed, so the checks wait for the first reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge rt_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge rt_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cmd_valid && busy))
        else $error("command while the bank is busy");
      assert (!(cmd_valid && e2_swap))
        else $error("command in the cycle reserved after a swap");
      assert (!(e3_probe && !$onehot0(way_hit)))
        else $error("ID %h hits in ways %b", e3_id, way_hit);
    end
  end
`endif

endmodule
