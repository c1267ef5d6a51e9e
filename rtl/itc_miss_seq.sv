// Miss sequencer: fetches descriptor and root sectors from L2 and turns them into bank fills.
module itc_miss_seq #(
  parameter int PEND_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic [3:0]            miss_valid,
  output logic [3:0]            miss_ready,
  input  logic [3:0][23:0]      miss_id,
  input  logic [3:0][PEND_BITS-1:0] miss_pend,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            miss_prefetch,  // fetched exactly like a demand miss
  input  logic [39:0]           desc_base,      // [5:0] ignored, the base is sector aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  swap_valid,
  input  logic [23:0]           swap_id,
  output logic                  fill_valid,
  output logic [2:0]            fill_op,
  output logic [1:0]            fill_bank,
  output logic [23:0]           fill_id,
  output logic [PEND_BITS-1:0]  fill_pend,
  output logic [7:0]            fill_gen,
  input  logic                  fill_grant,
  output logic [447:0]          fill_data,
  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [39:0]           l2_req_addr,
  output logic [4:0]            l2_req_id,
  input  logic                  l2_ret_valid,
  input  logic [4:0]            l2_ret_id,
  input  logic [511:0]          l2_ret_data,
  output logic                  l2_ret_credit,
  output logic                  idle,
  output logic                  ev_miss,
  output logic                  ev_sector,
  output logic [5:0]            ev_drops
);

  localparam logic [2:0] OP_FILL1 = 3'd3;
  localparam logic [2:0] OP_FILL2 = 3'd4;
  localparam logic [2:0] OP_CANCEL = 3'd6;

  // MISS INTAKE
  // miss_ready is one-hot from a flop, so it also selects the incoming miss.
  logic [3:0]           take;
  logic                 intake;
  logic [1:0]           intake_bank;
  logic [23:0]          intake_id;
  logic [PEND_BITS-1:0] intake_pend;
  logic [4:0]           alloc_index;
  logic                 room;

  assign take = miss_valid & miss_ready;
  assign intake = |take;
  assign intake_bank = {miss_ready[3] | miss_ready[2], miss_ready[3] | miss_ready[1]};

  always_comb begin
    intake_id = '0;
    intake_pend = '0;
    for (int bank = 0; bank < 4; bank++) begin
      intake_id = intake_id | ({24{miss_ready[bank]}} & miss_id[bank]);
      intake_pend = intake_pend | ({PEND_BITS{miss_ready[bank]}} & miss_pend[bank]);
    end
  end

  // ROUND ROBIN
  // The bank being served this edge is left out, because its next miss is not
  // known yet. A single bank is therefore served every other cycle.
  logic [1:0]     last_bank;
  logic [1:0]     last_next;
  logic [3:0]     waiting;
  logic [3:0]     offer;
  logic           desc_space;     // room for another descriptor request next cycle

  assign waiting = miss_valid & ~take;
  assign last_next = intake ? intake_bank : last_bank;

  always_comb begin
    offer = '0;
    for (int step = 4; step >= 1; step--)
      if (waiting[2'(last_next + 2'(step))])
        offer = 4'b0001 << (2'(last_next + 2'(step)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready <= '0;
      last_bank <= '0;
    end
    else begin
      miss_ready <= (room & desc_space) ? offer : '0;
      last_bank <= last_next;
    end
  end

  // L2 RETURN REGISTER
  logic           ret_valid;
  logic [4:0]     ret_id;
  logic [511:0]   ret_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= l2_ret_valid;
  end

  always_ff @(posedge clk) begin
    ret_id <= l2_ret_id;
    ret_data <= l2_ret_data;
  end

  // SECTOR SELECT
  // A root sector keeps only the half named by root_ptr[5], in bits [255:0].
  // The half is looked up with the port's ID and registered with the sector,
  // because the select fans out to 256 multiplexers. An entry's root and half
  // bits are written before its request leaves, so they are the same in the
  // return cycle and the one after.
  logic           ret_root;
  logic           ret_half;
  logic           ret_upper;
  logic [447:0]   push_data;

  always_ff @(posedge clk) begin
    ret_upper <= ret_root & ret_half;
  end

  assign push_data[447:256] = ret_data[447:256];
  assign push_data[255:0] = ret_upper ? ret_data[511:256] : ret_data[255:0];

  // RETURN BUFFER
  logic           pop;
  logic [3:0]     buffer_count;
  logic [4:0]     first_index;
  logic [4:0]     second_index;
  logic [34:0]    head_root_ptr;
  logic [7:0]     head_gen;

  itc_return_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (ret_valid),
    .push_index    (ret_id),
    .push_data     (push_data),
    .pop           (pop),
    .count         (buffer_count),
    .first_index   (first_index),
    .second_index  (second_index),
    .head_root_ptr (head_root_ptr),
    .head_gen      (head_gen),
    .fill_data     (fill_data)
  );

  // FILL HEAD
  // The fill outputs are registered from the sector that will be at the head
  // after this edge. A sector arriving in an empty buffer goes straight there.
  logic [3:0]           remaining;
  logic                 next_present;
  logic [4:0]           next_index;
  logic [4:0]           head_index;
  logic [23:0]          look_id;
  logic [PEND_BITS-1:0] look_pend;
  logic [7:0]           look_gen;
  logic                 look_root;
  logic                 look_dropped;
  logic [2:0]           look_op;

  assign pop = fill_valid & fill_grant;
  assign remaining = buffer_count - 4'(pop);
  assign next_present = ret_valid | (remaining != '0);
  assign next_index = (remaining == '0) ? ret_id : (pop ? second_index : first_index);
  assign look_op = look_dropped ? OP_CANCEL : (look_root ? OP_FILL2 : OP_FILL1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_op <= '0;
      fill_id <= '0;
      fill_pend <= '0;
      fill_gen <= '0;
      head_index <= '0;
    end
    else begin
      fill_valid <= next_present;
      fill_op <= next_present ? look_op : '0;
      fill_id <= next_present ? look_id : '0;
      fill_pend <= next_present ? look_pend : '0;
      fill_gen <= next_present ? look_gen : '0;
      head_index <= next_present ? next_index : '0;
    end
  end

  assign fill_bank = fill_id[1:0];

  // LEAVING SECTOR
  logic           fill1_leave;
  logic           finish_leave;

  assign fill1_leave = pop & (fill_op == OP_FILL1);
  assign finish_leave = pop & (fill_op != OP_FILL1);

  // IN-FLIGHT TABLE
  logic [4:0]     root_head;
  logic [33:0]    root_addr;
  logic           table_busy;

  itc_miss_table #(
    .PEND_BITS (PEND_BITS)
  ) u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc          (intake),
    .alloc_id       (intake_id),
    .alloc_pend     (intake_pend),
    .alloc_index    (alloc_index),
    .room           (room),
    .fill1          (fill1_leave),
    .fill1_index    (head_index),
    .fill1_root_ptr (head_root_ptr),
    .fill1_gen      (head_gen),
    .finish         (finish_leave),
    .finish_index   (head_index),
    .swap_valid     (swap_valid),
    .swap_id        (swap_id),
    .root_index     (root_head),
    .root_addr      (root_addr),
    .ret_index      (l2_ret_id),
    .ret_root       (ret_root),
    .ret_half       (ret_half),
    .look_index     (next_index),
    .look_id        (look_id),
    .look_pend      (look_pend),
    .look_gen       (look_gen),
    .look_root      (look_root),
    .look_dropped   (look_dropped),
    .busy           (table_busy),
    .ev_drops       (ev_drops)
  );

  // L2 REQUEST ARBITRATION
  // Root requests go first, each class oldest first, and a new request skips
  // its queue when the queue is empty. Root requests queue by entry index,
  // because a fill 1 must never wait for the request port. Descriptor requests
  // queue with their address in a short queue that holds back miss intake.
  logic [5:0]     root_count;
  logic [1:0]     desc_count;
  logic [38:0]    desc_head;
  logic           root_waiting;
  logic           desc_waiting;
  logic           req_load;
  logic           skid_valid;
  logic [39:0]    skid_addr;
  logic [4:0]     skid_id;
  logic           new_valid;
  logic [39:0]    new_addr;
  logic [4:0]     new_id;
  logic           pick_root_queue;
  logic           pick_root_new;
  logic           pick_desc_queue;
  logic           pick_desc_new;
  logic           root_push;
  logic           desc_push;
  logic           desc_pop;
  logic [33:0]    desc_addr;

  assign root_waiting = root_count != '0;
  assign desc_waiting = desc_count != '0;
  assign req_load = ~skid_valid;
  assign pick_root_queue = root_waiting;
  assign pick_root_new = ~root_waiting & fill1_leave;
  assign pick_desc_queue = ~root_waiting & ~fill1_leave & desc_waiting;
  assign pick_desc_new = ~root_waiting & ~fill1_leave & ~desc_waiting & intake;
  assign root_push = fill1_leave & ~(req_load & pick_root_new);
  assign desc_push = intake & ~(req_load & pick_desc_new);
  assign desc_pop = req_load & pick_desc_queue;
  assign desc_addr = desc_base[39:6] + 34'(intake_id);
  assign desc_space = (desc_count + 2'(intake)) < 2'd2;

  itc_request_queue #(
    .DEPTH (32),
    .WIDTH (5)
  ) u_root_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (root_push),
    .push_data (head_index),
    .pop       (req_load & pick_root_queue),
    .count     (root_count),
    .head_data (root_head)
  );

  itc_request_queue #(
    .DEPTH (2),
    .WIDTH (39)
  ) u_desc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (desc_push),
    .push_data ({desc_addr, alloc_index}),
    .pop       (desc_pop),
    .count     (desc_count),
    .head_data (desc_head)
  );

  always_comb begin
    new_valid = req_load & (pick_root_queue | pick_root_new | pick_desc_queue | pick_desc_new);
    new_addr = {desc_addr, 6'd0};
    new_id = alloc_index;
    if (pick_root_queue) begin
      new_addr = {root_addr, 6'd0};
      new_id = root_head;
    end
    else if (pick_root_new) begin
      new_addr = {head_root_ptr[34:1], 6'd0};
      new_id = head_index;
    end
    else if (pick_desc_queue) begin
      new_addr = {desc_head[38:5], 6'd0};
      new_id = desc_head[4:0];
    end
  end

  // REQUEST PORT
  // A skid register behind the port register takes the request picked while
  // the port is stalled. The picks then depend on the registered skid_valid,
  // so l2_req_ready, which arrives late from across the core, only steers
  // these two registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_addr <= '0;
      l2_req_id <= '0;
      skid_valid <= 1'b0;
    end
    else if (!l2_req_valid || l2_req_ready) begin
      l2_req_valid <= skid_valid | new_valid;
      l2_req_addr <= skid_valid ? skid_addr : new_addr;
      l2_req_id <= skid_valid ? skid_id : new_id;
      skid_valid <= 1'b0;
    end
    else if (new_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      skid_addr <= new_addr;
      skid_id <= new_id;
    end
  end

  // RETURN CREDITS
  // Eight credits go out once open first rises, then one for every sector that
  // leaves the buffer. Credits that meet in one cycle are owed and sent in
  // the following cycles.
  logic           started;
  logic [3:0]     owed;
  logic [3:0]     owed_total;
  logic           credit_next;

  assign owed_total = owed + ((open & ~started) ? 4'd8 : 4'd0) + 4'(pop);
  assign credit_next = owed_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      owed <= '0;
      l2_ret_credit <= 1'b0;
    end
    else begin
      started <= started | open;
      owed <= owed_total - 4'(credit_next);
      l2_ret_credit <= credit_next;
    end
  end

  // EVENTS AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss <= 1'b0;
      idle <= 1'b1;
    end
    else begin
      ev_miss <= intake;
      idle <= ~table_busy & ~(|miss_valid) & ~ret_valid & (buffer_count == '0);
    end
  end

  assign ev_sector = ret_valid;

`ifndef SYNTHESIS
  // A random start can show rst_n high before the first reset has come through
  // the reset pipeline, so the checks wait for that reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(fill_grant && !fill_valid))
        else $error("miss sequencer: fill grant without a fill");
      assert ($onehot0(miss_ready))
        else $error("miss sequencer: more than one miss ready");
      assert (!ret_valid || ret_upper == (u_table.root[ret_id] & u_table.root_half[ret_id]))
        else $error("miss sequencer: root half of entry %0d changed after its return", ret_id);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen)
        assert (!(take[bank] && miss_id[bank][1:0] != 2'(bank)))
          else $error("miss sequencer: bank %0d sent a miss for another bank", bank);
    end
  end
`endif

endmodule
