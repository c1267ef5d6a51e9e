module itc_sram_fault #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) (
  input logic             clk,
  ref   logic [WIDTH-1:0] memory [DEPTH]
);
  import itc_ref_model::*;

  localparam int ROW = 5;               // below 64, so every macro tests it

  int site = -1;

  initial begin
    site = fault_site($sformatf("%m"));
    if (site < 0)
      fail($sformatf("no BIST fail bit is known for the SRAM model %m"));
    else if (fault_sites[site])
      fail($sformatf("a second SRAM model claims BIST fail bit %0d: %m", site));
    else
      fault_sites[site] = 1;
  end

  // The cell is set again after every edge, so a write cannot change what the next read sees. A coupled
  // cell takes the value of its neighbour, which a solid background never tells apart.
  always @(negedge clk)
    if (site >= 0 && sram_faults[site])
      memory[ROW][site % WIDTH] = sram_coupled ? memory[ROW][(site % WIDTH) ^ 1] : 1'(site / 2);

endmodule

// BINDINGS
// Every SRAM model gets a fault model, so that BIST has a stuck cell to find.
bind fakeram7_64x28 itc_sram_fault #(.WIDTH(28), .DEPTH(64)) u_fault (.clk(clk), .memory(memory));
bind fakeram_256x128 itc_sram_fault #(.WIDTH(128), .DEPTH(256)) u_fault (.clk(clk), .memory(memory));
bind fakeram_256x64 itc_sram_fault #(.WIDTH(64), .DEPTH(256)) u_fault (.clk(clk), .memory(memory));
bind fakeregfile_64x64 itc_sram_fault #(.WIDTH(64), .DEPTH(64)) u_fault (.clk(wclk), .memory(memory));
