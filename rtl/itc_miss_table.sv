// In-flight miss table of the sequencer, indexed by the L2 request ID.
module itc_miss_table #(
  parameter int PEND_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 alloc,
  input  logic [23:0]          alloc_id,
  input  logic [PEND_BITS-1:0] alloc_pend,
  output logic [4:0]           alloc_index,      // lowest free entry
  output logic                 room,             // a free entry is left after this edge's allocation
  input  logic                 fill1,            // fill 1 leaves the return buffer
  input  logic [4:0]           fill1_index,
  input  logic [34:0]          fill1_root_ptr,   // root_ptr[39:5] of the record
  input  logic [7:0]           fill1_gen,
  input  logic                 finish,           // fill 2 or cancel leaves the return buffer
  input  logic [4:0]           finish_index,
  input  logic                 swap_valid,
  input  logic [23:0]          swap_id,
  input  logic [4:0]           root_index,
  output logic [33:0]          root_addr,
  input  logic [4:0]           ret_index,
  output logic                 ret_root,
  output logic                 ret_half,
  input  logic [4:0]           look_index,
  output logic [23:0]          look_id,
  output logic [PEND_BITS-1:0] look_pend,
  output logic [7:0]           look_gen,
  output logic                 look_root,
  output logic                 look_dropped,     // includes a swap in this cycle
  output logic                 busy,
  output logic [5:0]           ev_drops
);

  // ENTRY STATE
  logic [31:0]    valid;
  logic [31:0]    dropped;
  logic [31:0]    root;           // fill 1 has left, the root sector is next
  logic [31:0]    alloc_hit;
  logic [31:0]    fill1_hit;
  logic [31:0]    finish_hit;
  logic [31:0]    swap_hit;
  logic [31:0]    marked;

  logic [23:0]          id [32];
  logic [PEND_BITS-1:0] pend [32];
  logic [33:0]          root_line [32];
  logic                 root_half [32];
  logic [7:0]           gen [32];

  // FREE ENTRY SEARCH
  logic [31:0]    free;

  assign free = ~valid;

  always_comb begin
    alloc_index = '0;
    for (int entry = 31; entry >= 0; entry--)
      if (free[entry])
        alloc_index = 5'(entry);
  end

  // DECODE
  for (genvar entry = 0; entry < 32; entry++) begin : g_decode
    assign alloc_hit[entry] = alloc & (alloc_index == 5'(entry));
    assign fill1_hit[entry] = fill1 & (fill1_index == 5'(entry));
    assign finish_hit[entry] = finish & (finish_index == 5'(entry));
    assign swap_hit[entry] = swap_valid & valid[entry] & (id[entry] == swap_id);
  end

  assign marked = dropped | swap_hit;
  assign room = |(free & ~alloc_hit);

  // CONTROL FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      dropped <= '0;
      root <= '0;
    end
    else begin
      valid <= (valid & ~finish_hit) | alloc_hit;
      dropped <= marked & valid & ~finish_hit;
      root <= (root | fill1_hit) & ~finish_hit;
    end
  end

  // ENTRY FIELDS
  // The ID and pending index are written at allocation, the root pointer and
  // generation when fill 1 leaves, each group behind its own clock gate.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic                 miss_clk;
    logic                 record_clk;
    logic [23:0]          entry_id;
    logic [PEND_BITS-1:0] entry_pend;
    logic [33:0]          entry_line;
    logic                 entry_half;
    logic [7:0]           entry_gen;

    itc_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      (alloc_hit[entry]),
      .test_enable (scan_en),
      .gclk        (miss_clk)
    );

    itc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (fill1_hit[entry]),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    always_ff @(posedge miss_clk) begin
      entry_id <= alloc_id;
      entry_pend <= alloc_pend;
    end

    always_ff @(posedge record_clk) begin
      entry_line <= fill1_root_ptr[34:1];
      entry_half <= fill1_root_ptr[0];
      entry_gen <= fill1_gen;
    end

    assign id[entry] = entry_id;
    assign pend[entry] = entry_pend;
    assign root_line[entry] = entry_line;
    assign root_half[entry] = entry_half;
    assign gen[entry] = entry_gen;
  end

  // READ PORTS
  assign root_addr = root_line[root_index];
  assign ret_root = root[ret_index];
  assign ret_half = root_half[ret_index];
  assign look_id = id[look_index];
  assign look_pend = pend[look_index];
  assign look_gen = gen[look_index];
  assign look_root = root[look_index];
  assign look_dropped = marked[look_index];
  assign busy = |valid;

  // DROP COUNT
  // The newly marked entries are registered before they are counted, to keep
  // the late fill grant out of the adder tree.
  logic [31:0]    newly_dropped;
  logic [5:0]     drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      newly_dropped <= '0;
    else
      newly_dropped <= swap_hit & ~dropped & ~finish_hit;
  end

  always_comb begin
    drop_count = '0;
    for (int entry = 0; entry < 32; entry++)
      drop_count = drop_count + 6'(newly_dropped[entry]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_drops <= '0;
    else
      ev_drops <= drop_count;
  end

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
      assert (!(alloc && !(|free)))
        else $error("miss table: allocation with no free entry");
      assert (!(fill1 && !valid[fill1_index]))
        else $error("miss table: fill 1 for a free entry");
      assert (!(finish && !valid[finish_index]))
        else $error("miss table: finish for a free entry");
      assert (!(fill1 && finish && fill1_index == finish_index))
        else $error("miss table: fill 1 and finish on one entry");
    end
  end
`endif

endmodule
