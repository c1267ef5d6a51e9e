// Swap message register, marking the sequencer's in-flight entries before the bank probe.
module itc_top_swap (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,     // synchronizer output, ahead of rst_n
  input  logic           open,
  input  logic           swap_valid,
  output logic           swap_ready,
  input  logic [23:0]    swap_id_in,
  input  logic [7:0]     swap_gen_in,
  output logic           mark_valid,     // one cycle, to the sequencer
  output logic           probe_valid,
  input  logic           probe_grant,
  output logic [23:0]    swap_id,
  output logic [7:0]     swap_gen,
  output logic           accepted,
  output logic           idle
);

  logic           holding;
  logic           marked;
  logic           holding_next;

  assign accepted = swap_valid & swap_ready;
  assign holding_next = accepted | (holding & ~probe_grant);

  // The probe waits one cycle after the mark, so no fill of the old instance can follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      marked <= 1'b0;
    end
    else begin
      holding <= holding_next;
      marked <= holding & ~probe_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      swap_ready <= 1'b0;
    else
      swap_ready <= open & ~holding_next;
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      swap_id <= swap_id_in;
      swap_gen <= swap_gen_in;
    end
  end

  assign mark_valid = holding & ~marked;
  assign probe_valid = holding & marked;
  assign idle = ~holding;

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
      assert (!(probe_grant && !probe_valid))
        else $error("swap: probe granted without a probe");
  end
`endif

endmodule
