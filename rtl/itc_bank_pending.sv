// Pending-fill table with its match, victim candidates and miss queue.
module itc_bank_pending #(
  parameter int DEPTH = 16,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PROBE IN E2 AND THE OPERATION AHEAD IN E3
  input  logic                  probe_valid,
  input  logic [23:0]           probe_id,
  input  logic                  ahead_valid,
  input  logic [23:0]           ahead_id,

  // PROBE IN E3
  output logic                  match,
  output logic [INDEX_BITS-1:0] match_index,
  output logic                  match_freed,
  output logic [1:0]            victim,
  output logic                  victim_none,
  output logic                  entry_open,
  output logic [INDEX_BITS-1:0] entry_index,

  // ALLOCATION FROM E4
  input  logic                  alloc_valid,
  input  logic [INDEX_BITS-1:0] alloc_index,
  input  logic [23:0]           alloc_id,
  input  logic [1:0]            alloc_way,
  input  logic                  alloc_prefetch,
  input  logic                  touch_valid,  // hit or allocation, at alloc_way

  // FILL AND CANCEL IN E2
  input  logic                  fill_valid,   // FILL1, FILL2 or CANCEL
  input  logic                  fill_named,   // FILL1 or FILL2, which carry the ID
  input  logic                  fill_free,    // FILL2 or CANCEL
  input  logic [INDEX_BITS-1:0] fill_index,
  input  logic [23:0]           fill_id,
  output logic [1:0]            fill_way,

  // PSEUDO-LRU
  output logic [5:0]            plru_set,
  output logic [3:0]            plru_blocked_a,
  output logic [3:0]            plru_blocked_b,
  input  logic [4:0][1:0]       plru_victim_a,
  input  logic [4:0]            plru_none_a,
  input  logic [4:0][1:0]       plru_victim_b,
  input  logic [4:0]            plru_none_b,

  // MISS PORT
  output logic                  miss_valid,
  input  logic                  miss_ready,
  output logic [23:0]           miss_id,
  output logic [INDEX_BITS-1:0] miss_pend,
  output logic                  miss_prefetch,
  output logic                  full_pend
);

  // TABLE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] sent;
  logic [23:0]      entry_id [DEPTH];
  logic [1:0]       entry_way [DEPTH];
  logic [DEPTH-1:0] entry_prefetch;
  logic [DEPTH-1:0] alloc_onehot;
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] send_onehot;
  logic [DEPTH-1:0] valid_next;

  assign alloc_onehot = alloc_valid ? DEPTH'(1) << alloc_index : '0;
  assign free_onehot = (fill_valid & fill_free) ? DEPTH'(1) << fill_index : '0;
  assign valid_next = (valid & ~free_onehot) | alloc_onehot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] id_q;
    logic [1:0]  way_q;
    logic        prefetch_q;

    itc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        id_q <= '0;
        way_q <= '0;
        prefetch_q <= 1'b0;
      end else begin
        id_q <= alloc_id;
        way_q <= alloc_way;
        prefetch_q <= alloc_prefetch;
      end
    end

    assign entry_id[i] = id_q;
    assign entry_way[i] = way_q;
    assign entry_prefetch[i] = prefetch_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sent <= '0;
    end else begin
      valid <= valid_next;
      sent <= (sent | send_onehot) & ~alloc_onehot;
    end
  end

  assign fill_way = entry_way[fill_index];

  // MATCH IN E2
  // An allocation in E4 is not in the table yet, so it is compared directly. The operation in
  // E3 has not decided yet, so only its ID and set are compared here and resolved in E3.
  logic [DEPTH-1:0]      table_hit;
  logic                  inflight_hit;
  logic [INDEX_BITS-1:0] table_index;
  logic       same_id;
  logic       same_set;

  always_comb begin
    table_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      table_hit[i] = valid[i] & (entry_id[i] == probe_id);
      if (table_hit[i]) begin
        table_index = table_index | INDEX_BITS'(i);
      end
    end
  end

  assign inflight_hit = alloc_valid & (alloc_id == probe_id);
  assign same_id = ahead_valid & (ahead_id == probe_id);
  assign same_set = ahead_valid & (ahead_id[7:2] == probe_id[7:2]);

  // VICTIM CANDIDATES IN E2
  // Candidate B also blocks the way that the operation ahead takes if it allocates.
  logic [3:0] blocked;
  logic [1:0] ahead_victim;
  logic       ahead_blocks;

  always_comb begin
    blocked = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] & (entry_id[i][7:2] == probe_id[7:2])) begin
        blocked = blocked | (4'(1) << entry_way[i]);
      end
    end
    if (alloc_valid & (alloc_id[7:2] == probe_id[7:2])) begin
      blocked = blocked | (4'(1) << alloc_way);
    end
  end

  assign plru_set = probe_id[7:2];
  assign plru_blocked_a = blocked;
  assign plru_blocked_b = blocked | (4'(1) << ahead_victim);

  // E3 REGISTER
  logic                  match_q;
  logic [INDEX_BITS-1:0] match_index_q;
  logic                  same_id_q;
  logic                  same_set_q;
  logic [4:0][1:0]       victim_a_q;
  logic [4:0]            none_a_q;
  logic [4:0][1:0]       victim_b_q;
  logic [4:0]            none_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= 1'b0;
      match_index_q <= '0;
      same_id_q <= 1'b0;
      same_set_q <= 1'b0;
      victim_a_q <= '0;
      none_a_q <= '0;
      victim_b_q <= '0;
      none_b_q <= '0;
    end else begin
      match_q <= probe_valid & ((|table_hit) | inflight_hit);
      match_index_q <= inflight_hit ? alloc_index : table_index;
      same_id_q <= probe_valid & same_id;
      same_set_q <= probe_valid & same_set;
      victim_a_q <= plru_victim_a;
      none_a_q <= plru_none_a;
      victim_b_q <= plru_victim_b;
      none_b_q <= plru_none_b;
    end
  end

  // RESOLVE IN E3
  // A free in this cycle comes from the operation behind the probe and is forwarded to it.
  logic [2:0] ahead_touch;

  assign ahead_blocks = same_set_q & alloc_valid;
  assign ahead_touch = (same_set_q & touch_valid) ? {1'b0, alloc_way} : 3'd4;
  assign ahead_victim = ahead_blocks ? victim_b_q[ahead_touch] : victim_a_q[ahead_touch];
  assign victim = ahead_victim;
  assign victim_none = ahead_blocks ? none_b_q[ahead_touch] : none_a_q[ahead_touch];
  assign match = match_q | (same_id_q & alloc_valid);
  assign match_index = match_q ? match_index_q : alloc_index;
  assign match_freed = match_q & fill_valid & fill_free & (fill_index == match_index_q);

  logic [DEPTH-1:0] open;

  assign open = ~valid & ~alloc_onehot;
  assign entry_open = |open;

  always_comb begin
    entry_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (open[i]) begin
        entry_index = INDEX_BITS'(i);
      end
    end
  end

  // MISS QUEUE
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [INDEX_BITS-1:0] order [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic                  send;
  logic [INDEX_BITS-1:0] send_index;

  assign send = (~miss_valid | miss_ready) & (count != '0);
  assign send_index = order[head];
  assign send_onehot = send ? DEPTH'(1) << send_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        order[i] <= '0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (alloc_valid) begin
        order[tail] <= alloc_index;
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (send) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(alloc_valid) - COUNT_BITS'(send);
    end
  end

  // MISS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_id <= '0;
      miss_pend <= '0;
      miss_prefetch <= 1'b0;
      full_pend <= 1'b0;
    end else begin
      if (~miss_valid | miss_ready) begin
        miss_valid <= count != '0;
        miss_id <= entry_id[send_index];
        miss_pend <= send_index;
        miss_prefetch <= entry_prefetch[send_index];
      end
      full_pend <= &valid_next;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A gate-level start can show rst_n high before the top's reset pipeline
  // has flushed, so the checks wait for the first reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(fill_valid && !valid[fill_index]))
        else $error("fill or cancel names free pending entry %0d", fill_index);
      assert (!(fill_valid && !sent[fill_index]))
        else $error("fill or cancel for pending entry %0d before its miss was sent", fill_index);
      assert (!(fill_valid && fill_named && entry_id[fill_index] != fill_id))
        else $error("fill ID %h does not match pending entry %0d (%h)", fill_id, fill_index, entry_id[fill_index]);
      assert (!(alloc_valid && valid[alloc_index]))
        else $error("allocation of busy pending entry %0d", alloc_index);
      assert (!(probe_valid && !$onehot0({table_hit, inflight_hit})))
        else $error("ID %h is pending in more than one entry", probe_id);
    end
  end
`endif

endmodule
