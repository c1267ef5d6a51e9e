// Queue of L2 requests waiting for the request register, oldest first.
module itc_request_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [$clog2(DEPTH + 1)-1:0] count,
  output logic [WIDTH-1:0]   head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // POINTERS
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end
    else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push)
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0]   entry [DEPTH];

  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= push_data;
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
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
        else $error("request queue overflow");
      assert (!(pop && count == '0))
        else $error("request queue: pop while empty");
    end
  end
`endif

endmodule
