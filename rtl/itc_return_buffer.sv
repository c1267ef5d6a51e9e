// Return buffer of eight L2 sectors, kept in arrival order until their fill or cancel is granted.
module itc_return_buffer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           push,
  input  logic [4:0]     push_index,     // in-flight entry of the sector
  input  logic [447:0]   push_data,
  input  logic           pop,
  output logic [3:0]     count,
  output logic [4:0]     first_index,
  output logic [4:0]     second_index,
  output logic [34:0]    head_root_ptr,  // record bits [39:5]
  output logic [7:0]     head_gen,       // record bits [63:56]
  output logic [447:0]   fill_data
);

  // POINTERS
  // One-hot pointers keep the 448-bit head select a flat AND-OR.
  logic [7:0]     write_select;
  logic [7:0]     read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_select <= 8'b0000_0001;
      read_select <= 8'b0000_0001;
    end
    else begin
      count <= count + 4'(push) - 4'(pop);
      if (push)
        write_select <= {write_select[6:0], write_select[7]};
      if (pop)
        read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // SECTORS
  logic [447:0]   sector [8];
  logic [4:0]     owner [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic           slot_clk;
    logic [447:0]   data;
    logic [4:0]     index;

    itc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[slot]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= push_data;
      index <= push_index;
    end

    assign sector[slot] = data;
    assign owner[slot] = index;
  end

  // HEAD
  // fill_data follows the head every cycle, so it holds the granted sector in
  // the cycle after the grant without an enable.
  logic [447:0]   head_data;

  always_comb begin
    head_data = '0;
    first_index = '0;
    second_index = '0;
    for (int slot = 0; slot < 8; slot++) begin
      head_data = head_data | ({448{read_select[slot]}} & sector[slot]);
      first_index = first_index | ({5{read_select[slot]}} & owner[slot]);
      second_index = second_index | ({5{read_select[(slot + 7) % 8]}} & owner[slot]);
    end
  end

  assign head_root_ptr = head_data[39:5];
  assign head_gen = head_data[63:56];

  always_ff @(posedge clk) begin
    fill_data <= head_data;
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
      assert (!(push && !pop && count == 4'd8))
        else $error("return buffer overflow: a sector arrived without a credit");
      assert (!(pop && count == 4'd0))
        else $error("return buffer: pop while empty");
    end
  end
`endif

endmodule
