// Lookup port ingress register (E0) with one skid entry behind it.
module itc_top_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,     // synchronizer output, ahead of rst_n
  input  logic           open,
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [41:0]    req_data,
  input  logic           leave,          // head leaves E0 at this edge
  input  logic           answered,       // a response was taken at the port
  output logic           head_valid,
  output logic [41:0]    head_data,
  output logic           accepted_lookup,
  output logic           idle
);

  // HANDSHAKE
  logic           accept;
  logic           head_free;
  logic           head_load;
  logic           skid_valid;
  logic           skid_load;
  logic           skid_valid_next;
  logic [41:0]    skid_data;

  assign accept = req_valid & req_ready;
  assign head_free = ~head_valid | leave;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = ~head_free & accept;
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      head_valid <= head_load | (head_valid & ~leave);
      skid_valid <= skid_valid_next;
    end
  end

  // ready depends only on the skid entry, so it can come from a flop. It drops on the first
  // edge of a reset, two cycles before the rest of the top is reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= open & ~skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= skid_valid ? skid_data : req_data;
    if (skid_load)
      skid_data <= req_data;
  end

  // OUTSTANDING LOOKUPS
  // Counts kind 0 requests from acceptance to their response, for the drain before BIST.
  logic [6:0]     outstanding;

  assign accepted_lookup = accept & (req_data[41:40] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 7'(accepted_lookup) - 7'(answered);
  end

  assign idle = ~head_valid & ~skid_valid & (outstanding == '0);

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
      assert (!(leave && !head_valid))
        else $error("ingress: leave without a head");
      assert (!(answered && outstanding == '0))
        else $error("ingress: response without an outstanding lookup");
    end
  end
`endif

endmodule
