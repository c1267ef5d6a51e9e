// Four-entry prefetch queue, filled by both predictor ports and drained at the lowest bank priority.
module itc_top_prefetch_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            push,
  input  logic [1:0][23:0]      push_id,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [23:0]           head_id,
  output logic [1:0]            drops,          // entries dropped this cycle, 0 to 2
  output logic                  empty
);

  // ROOM
  // Room is judged on the count at the start of the cycle, so a pop in the same cycle does not
  // make room for a push.
  logic [2:0]     count;
  logic [1:0]     write_ptr;
  logic [1:0]     read_ptr;
  logic [1:0]     accept;
  logic [1:0]     second_ptr;
  logic [1:0]     dropped;

  assign accept[0] = push[0] & (count < 3'd4);
  assign accept[1] = push[1] & ((count + 3'(accept[0])) < 3'd4);
  assign second_ptr = write_ptr + 2'(accept[0]);

  assign dropped = push & ~accept;
  assign drops = {1'b0, dropped[0]} + {1'b0, dropped[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end
    else begin
      count <= count + 3'(accept[0]) + 3'(accept[1]) - 3'(pop);
      write_ptr <= write_ptr + 2'(accept[0]) + 2'(accept[1]);
      read_ptr <= read_ptr + 2'(pop);
    end
  end

  // ENTRIES
  logic [3:0][23:0]  entry;

  always_ff @(posedge clk) begin
    if (accept[0])
      entry[write_ptr] <= push_id[0];
    if (accept[1])
      entry[second_ptr] <= push_id[1];
  end

  assign head_valid = count != '0;
  assign head_id = entry[read_ptr];
  assign empty = count == '0;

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
      assert (!(pop && count == '0))
        else $error("prefetch queue: pop while empty");
      assert (count <= 3'd4)
        else $error("prefetch queue: count beyond four");
    end
  end
`endif

endmodule
