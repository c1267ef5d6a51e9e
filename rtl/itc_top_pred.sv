// Prefetch predictor with 4,096 two-bit confidence counters in two register file macros.
module itc_top_pred (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  train_enable,
  input  logic                  prefetch_enable,

  // requests leaving E0
  input  logic [1:0]            depart,
  input  logic [1:0][41:0]      request,

  // counter sweep
  input  logic                  sweep_valid,
  input  logic [5:0]            sweep_row,

  output logic [1:0]            prefetch_push,
  output logic [1:0][23:0]      prefetch_id,
  output logic [1:0]            row_skips,      // 0 to 2 this cycle
  output logic                  port_skip,
  output logic                  idle,

  // BIST broadcast bus
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_checker,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  // WRITE STAGE
  // s2 holds the update read two edges before its write, w the update written on the last edge.
  logic [1:0]            s2_write;
  logic [1:0]            s2_macro;
  logic [1:0][5:0]       s2_row;
  logic [1:0][4:0]       s2_field;
  logic [1:0][1:0]       s2_value;
  logic [1:0]            w_write;
  logic [1:0]            w_macro;
  logic [1:0][5:0]       w_row;
  logic [1:0][4:0]       w_field;
  logic [1:0][1:0]       w_value;

  // READ STAGE
  logic [1:0]            s1_valid;
  logic [1:0]            s1_up;
  logic [1:0]            s1_down;
  logic [1:0]            s1_probe;
  logic [1:0]            s1_direct;
  logic [1:0]            s1_macro;
  logic [1:0][5:0]       s1_row;
  logic [1:0][4:0]       s1_field;
  logic [1:0][23:0]      s1_id;

  // ACCESS DECISION AT E1
  // The hash and the hazard checks use E0 flops only. The late departure from the scheduler
  // gates the read enables and the select of the read address.
  logic [1:0]            kind_up;
  logic [1:0]            kind_down;
  logic [1:0]            kind_probe;
  logic [1:0]            kind_direct;
  logic [1:0]            want;
  logic [1:0]            macro;
  logic [1:0][5:0]       row;
  logic [1:0][4:0]       field;
  logic [1:0]            row_busy;
  logic [1:0]            same_counter;
  logic [1:0]            row_skip;
  logic [1:0]            use_counter;
  logic [1:0]            read_enable;
  logic [1:0]            skipped;

  for (genvar port = 0; port < 2; port++) begin : g_access
    logic [11:0]    hash;
    logic [1:0]     row_hit;
    logic [1:0]     field_hit;

    assign hash = request[port][11:0] ^ request[port][23:12];
    assign macro[port] = hash[11];
    assign row[port] = hash[10:5];
    assign field[port] = hash[4:0];

    assign kind_up[port] = (request[port][41:40] == 2'd0) & train_enable;
    assign kind_probe[port] = (request[port][41:40] == 2'd1) & prefetch_enable;
    assign kind_down[port] = (request[port][41:40] == 2'd2) & train_enable;
    assign kind_direct[port] = (request[port][41:40] == 2'd3) & prefetch_enable;
    assign want[port] = kind_up[port] | kind_down[port] | kind_probe[port];

    for (genvar other = 0; other < 2; other++) begin : g_other
      assign row_hit[other] = s2_write[other] & (s2_macro[other] == macro[port]) & (s2_row[other] == row[port]);
      assign field_hit[other] = row_hit[other] & (s2_field[other] == field[port]);
    end

    // Reading the row written on the same edge gives an unknown word. The same counter is
    // bypassed from w in the next cycle, another field of that row is skipped.
    assign row_busy[port] = |row_hit;
    assign same_counter[port] = |field_hit;
    assign row_skip[port] = row_busy[port] & ~same_counter[port];
  end

  assign port_skip = depart[0] & want[0] & depart[1] & want[1] & (macro[0] == macro[1]);
  assign use_counter[0] = depart[0] & want[0] & ~row_skip[0];
  assign use_counter[1] = depart[1] & want[1] & ~row_skip[1] & ~port_skip;
  assign read_enable = use_counter & ~same_counter;
  assign skipped[0] = depart[0] & want[0] & row_skip[0];
  assign skipped[1] = depart[1] & want[1] & row_skip[1] & ~port_skip;
  assign row_skips = {1'b0, skipped[0]} + {1'b0, skipped[1]};

  // MACROS
  logic [1:0][63:0]      rdata;

  for (genvar index = 0; index < 2; index++) begin : g_macro
    logic [1:0]     reader;
    logic [1:0]     writer;
    logic           rd_en;
    logic [5:0]     rd_addr;
    logic           wr_en;
    logic [5:0]     wr_addr;
    logic [1:0]     wr_value;
    logic [4:0]     wr_field;
    logic [63:0]    wdata;
    logic [63:0]    wmask;

    assign reader[0] = read_enable[0] & (macro[0] == 1'(index));
    assign reader[1] = read_enable[1] & (macro[1] == 1'(index));
    assign rd_en = |reader;
    assign rd_addr = reader[0] ? row[0] : row[1];

    assign writer[0] = s2_write[0] & (s2_macro[0] == 1'(index));
    assign writer[1] = s2_write[1] & (s2_macro[1] == 1'(index));
    assign wr_value = writer[0] ? s2_value[0] : s2_value[1];
    assign wr_field = writer[0] ? s2_field[0] : s2_field[1];

    // The sweep loads every counter with 1 (weakly not taken).
    assign wr_en = sweep_valid | (|writer);
    assign wr_addr = sweep_valid ? sweep_row : (writer[0] ? s2_row[0] : s2_row[1]);
    assign wdata = sweep_valid ? {32{2'b01}} : {32{wr_value}};
    assign wmask = sweep_valid ? '1 : (64'd3 << {wr_field, 1'b0});

    itc_sram_pred u_sram (
      .clk          (clk),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rdata        (rdata[index]),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wdata        (wdata),
      .wmask        (wmask),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[index])
    );

`ifndef SYNTHESIS
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n)
        reset_seen <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen)
        assert (!(writer[0] && writer[1]))
          else $error("pred: two counter writes to macro %0d", index);
    end
`endif
  end

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s1_direct <= '0;
    end
    else begin
      s1_valid <= use_counter;
      s1_direct <= depart & kind_direct;
    end
  end

  always_ff @(posedge clk) begin
    s1_up <= kind_up;
    s1_down <= kind_down;
    s1_probe <= kind_probe;
    s1_macro <= macro;
    s1_row <= row;
    s1_field <= field;
    s1_id <= {request[1][23:0], request[0][23:0]};
  end

  // COUNTER UPDATE
  // Distance 1 takes the value that s2 will write, distance 2 the value w has just written.
  logic [1:0][1:0]       old_value;
  logic [1:0][1:0]       new_value;
  logic [1:0]            prefetch_found;

  for (genvar port = 0; port < 2; port++) begin : g_update
    logic [63:0]    word;
    logic [1:0]     stored;
    logic [1:0]     near_hit;
    logic [1:0]     far_hit;

    assign word = s1_macro[port] ? rdata[1] : rdata[0];
    assign stored = word[{s1_field[port], 1'b0} +: 2];

    for (genvar other = 0; other < 2; other++) begin : g_other
      assign near_hit[other] = s2_write[other] & (s2_macro[other] == s1_macro[port])
                             & (s2_row[other] == s1_row[port]) & (s2_field[other] == s1_field[port]);
      assign far_hit[other] = w_write[other] & (w_macro[other] == s1_macro[port])
                            & (w_row[other] == s1_row[port]) & (w_field[other] == s1_field[port]);
    end

    assign old_value[port] = near_hit[0] ? s2_value[0]
                           : near_hit[1] ? s2_value[1]
                           : far_hit[0] ? w_value[0]
                           : far_hit[1] ? w_value[1]
                           : stored;

    // two-bit saturating counter
    assign new_value[port] = (s1_up[port] & (old_value[port] != 2'd3)) ? old_value[port] + 2'd1
                           : (s1_down[port] & (old_value[port] != 2'd0)) ? old_value[port] - 2'd1
                           : old_value[port];

    assign prefetch_found[port] = s1_direct[port] | (s1_valid[port] & s1_probe[port] & old_value[port][1]);
  end

  // PREFETCH OUTPUT
  // The decision is registered once more, to keep the macro read out of the queue's write path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      prefetch_push <= '0;
    else
      prefetch_push <= prefetch_found;
  end

  always_ff @(posedge clk) begin
    prefetch_id <= s1_id;
  end

  // WRITE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= '0;
      w_write <= '0;
    end
    else begin
      s2_write <= s1_valid & (s1_up | s1_down);
      w_write <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_macro <= s1_macro;
    s2_row <= s1_row;
    s2_field <= s1_field;
    s2_value <= new_value;
    w_macro <= s2_macro;
    w_row <= s2_row;
    w_field <= s2_field;
    w_value <= s2_value;
  end

  assign idle = ~|s1_valid & ~|s1_direct & ~|s2_write & ~|prefetch_push;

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
    if (rst_n && reset_seen)
      assert (!(sweep_valid && (|depart || |s2_write)))
        else $error("pred: counter access during the sweep");
  end
`endif

endmodule
