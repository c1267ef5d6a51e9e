// Retry queue of one lookup port, holding bounced lookups until a bank takes them again.
module itc_top_retry #(
  parameter int DEPTH = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           reserve,        // new lookup granted
  input  logic           free_entry,     // lookup or retry delivered or queued
  input  logic           push,           // lookup or retry bounced
  input  logic [39:0]    push_data,      // {ray_tag, instance_id}
  input  logic           write,          // a result of this port, so push_data may be bounced
  input  logic           pop,            // retry granted
  output logic           can_reserve,
  output logic           head_valid,
  output logic [39:0]    head_data,
  output logic           idle
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // COUNTS
  // used covers waiting retries, retries in flight and reservations of new lookups in flight,
  // so a bounce always finds a free entry.
  logic [COUNT_BITS-1:0]  used;
  logic [COUNT_BITS-1:0]  stored;
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      stored <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end
    else begin
      used <= used + COUNT_BITS'(reserve) - COUNT_BITS'(free_entry);
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push)
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
  end

  assign can_reserve = used < COUNT_BITS'(DEPTH);
  assign head_valid = stored != '0;
  assign idle = used == '0;

  // ENTRIES
  // The entry at write_ptr takes push_data on every result of the port, and
  // only a push makes it valid. A bounce at the top depends on rsp_ready,
  // which arrives too late for a clock gate's enable. The entry is free
  // whenever a result arrives, because that result's lookup holds a
  // reservation that no stored entry uses.
  logic [39:0]    entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic           entry_clk;
    logic [39:0]    data;

    itc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_ptr == PTR_BITS'(index))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[index] = data;
  end

  assign head_data = entry[read_ptr];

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
      assert (!(push && !pop && stored == COUNT_BITS'(DEPTH)))
        else $error("retry queue overflow");
      assert (!(reserve && !free_entry && used == COUNT_BITS'(DEPTH)))
        else $error("retry reservation beyond the queue depth");
      assert (!(free_entry && !reserve && used == '0))
        else $error("retry reservation released twice");
      assert (!(pop && stored == '0))
        else $error("retry pop from an empty queue");
      assert (stored <= used)
        else $error("retry queue holds more entries than it reserved");
      assert (!(write && stored == COUNT_BITS'(DEPTH)))
        else $error("retry entry written while the queue is full");
      assert (!(push && !write))
        else $error("retry push without a result");
    end
  end
`endif

endmodule
