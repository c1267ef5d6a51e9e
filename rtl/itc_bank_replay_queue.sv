// Replay queue of lookups waiting on a pending fill, issued oldest first per port.
module itc_bank_replay_queue #(
  parameter int DEPTH = 16,
  parameter int PEND_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ISSUE IN E2
  input  logic [1:0]           issue_valid,   // REPLAY grant for port 1 or port 0
  output logic                 issue_any,
  output logic [4:0]           issue_entry,
  output logic [23:0]          issue_id,
  output logic [1:0]           issue_kind,
  output logic [15:0]          issue_ray_tag,

  // ROOM FOR THE LOOKUP IN E3
  input  logic                 room_port,
  output logic                 room,
  output logic [4:0]           room_slot,

  // WRITE FROM E4
  input  logic                 write_valid,
  input  logic                 write_new,     // 0: an issued entry is linked again in place
  input  logic [4:0]           write_slot,
  input  logic [PEND_BITS-1:0] write_pend,
  input  logic                 write_ready,
  input  logic                 write_port,
  input  logic [23:0]          write_id,
  input  logic [1:0]           write_kind,
  input  logic [15:0]          write_ray_tag,

  // PENDING ENTRY FREED IN E2
  input  logic                 wake_valid,
  input  logic [PEND_BITS-1:0] wake_pend,

  // DISPOSITION OF AN ISSUED ENTRY
  input  logic                 ack_valid,
  input  logic                 ack_delivered,
  input  logic [4:0]           ack_entry,

  output logic [1:0]           replay_valid,
  output logic [1:0]           full_replay
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int SHARE = DEPTH - DEPTH / 4;
  // The full flags rise this many entries early, because the lookups already scheduled in
  // E1 to E4 when the top sees a flag are not counted yet.
  localparam int MARGIN = 4;

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;

  // ACK REGISTER
  logic       ack_valid_q;
  logic       ack_delivered_q;
  logic [4:0] ack_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_delivered_q <= 1'b0;
      ack_entry_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
      ack_delivered_q <= ack_delivered;
      ack_entry_q <= ack_entry;
    end
  end

  // ENTRIES
  // elder holds, per entry, the entries written before it. A new entry takes every other
  // entry as older, and every other entry drops it, so stale bits of free slots are harmless.
  logic [DEPTH-1:0] valid;
  logic [1:0]       state [DEPTH];
  logic [DEPTH-1:0] entry_port;
  logic [23:0]      entry_id [DEPTH];
  logic [1:0]       entry_kind [DEPTH];
  logic [15:0]      entry_ray_tag [DEPTH];
  logic [DEPTH-1:0] new_onehot;
  logic [DEPTH-1:0] slot_onehot;
  logic [DEPTH-1:0] ready_next;
  logic [DEPTH-1:0] oldest_next_0;
  logic [DEPTH-1:0] oldest_next_1;
  logic [DEPTH-1:0] eligible_0;
  logic [DEPTH-1:0] eligible_1;
  logic [DEPTH-1:0] issue_select;
  logic             write_ready_now;
  logic             ack_free;
  logic             ack_return;

  // A write whose pending entry is freed on the same edge is forwarded and enters ready.
  assign write_ready_now = write_ready | (wake_valid & (wake_pend == write_pend));
  assign ack_free = ack_valid_q & ack_delivered_q;
  assign ack_return = ack_valid_q & ~ack_delivered_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 valid_q;
    logic [1:0]           state_q;
    logic [PEND_BITS-1:0] pend_q;
    logic [DEPTH-1:0]     elder_q;
    logic                 valid_d;
    logic [1:0]           state_d;
    logic [PEND_BITS-1:0] pend_d;
    logic                 acked;
    logic                 entry_clk;
    logic                 port_q;
    logic [23:0]          id_q;
    logic [1:0]           kind_q;
    logic [15:0]          ray_tag_q;

    assign slot_onehot[i] = write_valid & (write_slot == 5'(i));
    assign new_onehot[i] = slot_onehot[i] & write_new;
    assign acked = ack_entry_q == 5'(i);

    // NEXT STATE
    always_comb begin
      valid_d = valid_q;
      state_d = state_q;
      pend_d = pend_q;
      if (wake_valid & (state_q == WAIT) & (pend_q == wake_pend)) begin
        state_d = READY;
      end
      if (issue_select[i]) begin
        state_d = ISSUED;
      end
      if (ack_free & acked) begin
        valid_d = 1'b0;
      end
      if (ack_return & acked) begin
        state_d = READY;
      end
      if (slot_onehot[i]) begin
        valid_d = 1'b1;
        state_d = write_ready_now ? READY : WAIT;
        pend_d = write_pend;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        state_q <= WAIT;
        pend_q <= '0;
        elder_q <= '0;
      end else begin
        valid_q <= valid_d;
        state_q <= state_d;
        pend_q <= pend_d;
        if (new_onehot[i]) begin
          elder_q <= ~(DEPTH'(1) << i);
        end else begin
          elder_q <= elder_q & ~new_onehot;
        end
      end
    end

    // PAYLOAD
    itc_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_onehot[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        port_q <= 1'b0;
        id_q <= '0;
        kind_q <= '0;
        ray_tag_q <= '0;
      end else begin
        port_q <= write_port;
        id_q <= write_id;
        kind_q <= write_kind;
        ray_tag_q <= write_ray_tag;
      end
    end

    // OLDEST READY PER PORT
    // An entry written on this edge has no age yet, so it becomes eligible one cycle later.
    assign ready_next[i] = valid_d & (state_d == READY) & ~new_onehot[i];
    assign oldest_next_0[i] = eligible_0[i] & ~|(eligible_0 & elder_q);
    assign oldest_next_1[i] = eligible_1[i] & ~|(eligible_1 & elder_q);

    assign valid[i] = valid_q;
    assign state[i] = state_q;
    assign entry_port[i] = port_q;
    assign entry_id[i] = id_q;
    assign entry_kind[i] = kind_q;
    assign entry_ray_tag[i] = ray_tag_q;
  end

  assign eligible_0 = ready_next & ~entry_port;
  assign eligible_1 = ready_next & entry_port;

  // ISSUE
  // The ID of each port's oldest ready entry is registered with the selection, so that the
  // replay needs a single select level in front of the tag address and the pending match.
  logic [DEPTH-1:0] oldest_0;
  logic [DEPTH-1:0] oldest_1;
  logic [23:0]      oldest_id_0;
  logic [23:0]      oldest_id_1;
  logic [23:0]      oldest_id_next_0;
  logic [23:0]      oldest_id_next_1;

  assign issue_select = ({DEPTH{issue_valid[0]}} & oldest_0) | ({DEPTH{issue_valid[1]}} & oldest_1);
  assign issue_any = |(issue_valid & replay_valid);
  assign issue_id = ({24{issue_valid[0]}} & oldest_id_0) | ({24{issue_valid[1]}} & oldest_id_1);

  always_comb begin
    issue_entry = '0;
    issue_kind = '0;
    issue_ray_tag = '0;
    oldest_id_next_0 = '0;
    oldest_id_next_1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_select[i]) begin
        issue_entry = issue_entry | 5'(i);
        issue_kind = issue_kind | entry_kind[i];
        issue_ray_tag = issue_ray_tag | entry_ray_tag[i];
      end
      if (oldest_next_0[i]) begin
        oldest_id_next_0 = oldest_id_next_0 | entry_id[i];
      end
      if (oldest_next_1[i]) begin
        oldest_id_next_1 = oldest_id_next_1 | entry_id[i];
      end
    end
  end

  // COUNTS
  logic [4:0] count_0;
  logic [4:0] count_1;
  logic [4:0] count_next_0;
  logic [4:0] count_next_1;
  logic [4:0] total_next;
  logic       ack_port;
  logic       write_new_0;
  logic       write_new_1;
  logic [4:0] room_count;

  assign ack_port = entry_port[ack_entry_q[INDEX_BITS-1:0]];
  assign write_new_0 = write_valid & write_new & ~write_port;
  assign write_new_1 = write_valid & write_new & write_port;
  assign count_next_0 = count_0 + {4'd0, write_new_0} - {4'd0, ack_free & ~ack_port};
  assign count_next_1 = count_1 + {4'd0, write_new_1} - {4'd0, ack_free & ack_port};
  assign total_next = count_next_0 + count_next_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_0 <= '0;
      count_1 <= '0;
      oldest_0 <= '0;
      oldest_1 <= '0;
      oldest_id_0 <= '0;
      oldest_id_1 <= '0;
      replay_valid <= '0;
      full_replay <= '0;
    end else begin
      count_0 <= count_next_0;
      count_1 <= count_next_1;
      oldest_0 <= oldest_next_0;
      oldest_1 <= oldest_next_1;
      oldest_id_0 <= oldest_id_next_0;
      oldest_id_1 <= oldest_id_next_1;
      replay_valid <= {|eligible_1, |eligible_0};
      full_replay[0] <= (count_next_0 > 5'(SHARE - MARGIN)) | (total_next > 5'(DEPTH - MARGIN));
      full_replay[1] <= (count_next_1 > 5'(SHARE - MARGIN)) | (total_next > 5'(DEPTH - MARGIN));
    end
  end

  // ROOM IN E3
  // The lookup in E4 writes on the coming edge, so its slot and count are taken out here.
  logic [DEPTH-1:0] open;

  assign open = ~valid & ~new_onehot;
  assign room_count = room_port ? count_1 + {4'd0, write_new_1} : count_0 + {4'd0, write_new_0};
  assign room = (|open) & (room_count < 5'(SHARE));

  always_comb begin
    room_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (open[i]) begin
        room_slot = 5'(i);
      end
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
      assert (!(ack_valid_q && (ack_entry_q >= 5'(DEPTH) || !valid[ack_entry_q[INDEX_BITS-1:0]] || state[ack_entry_q[INDEX_BITS-1:0]] != ISSUED)))
        else $error("ack for replay entry %0d, which is not issued", ack_entry_q);
      assert (!(write_valid && write_new && valid[write_slot[INDEX_BITS-1:0]]))
        else $error("new replay entry written over valid entry %0d", write_slot);
      assert (!(write_valid && !write_new && state[write_slot[INDEX_BITS-1:0]] != ISSUED))
        else $error("replay entry %0d linked again while not issued", write_slot);
      assert (count_next_0 <= 5'(SHARE) && count_next_1 <= 5'(SHARE) && total_next <= 5'(DEPTH))
        else $error("replay queue share exceeded");
    end
  end
`endif

endmodule
