// Record, transform and root arrays with the fill and result registers.
module itc_bank_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FILL DATA IN E2
  input  logic         descriptor_load,   // FILL1
  input  logic         root_load,         // FILL2
  input  logic [447:0] fill_data,

  // ACCESS IN E3
  input  logic         read_valid,
  input  logic         write_descriptor,  // FILL1: record and transform
  input  logic         write_root,        // FILL2: root
  input  logic [5:0]   set,
  input  logic [1:0]   fill_way,
  input  logic [1:0]   hit_way,

  // RESULT IN E4
  input  logic         result_load,
  output logic [703:0] result_data,

  // BIST
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail          // transform 0-2, root 0-1, record
);

  // FILL REGISTERS
  // The root arrays keep a copy of their fill bits apart from the record and
  // transform arrays. A shared register would sit in one macro channel and
  // reach the other under the macro row, where M2 and M4 are blocked.
  logic         descriptor_clk;
  logic         root_clk;
  logic [447:0] descriptor_q;
  logic [255:0] root_q;

  itc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  itc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!rst_n) begin
      descriptor_q <= '0;
    end else begin
      descriptor_q <= fill_data;
    end
  end

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_q <= '0;
    end else begin
      root_q <= fill_data[255:0];
    end
  end

  // ENTRY ADDRESS
  // The hit way comes from the tag read data in the same cycle. Keep this select to one level
  // in front of the collar mux.
  logic [1:0] way;
  logic [7:0] address;
  logic       write_any;

  assign write_any = write_descriptor | write_root;
  assign way = (hit_way & {2{read_valid}}) | (fill_way & {2{write_any}});
  assign address = {set, way};

  // ARRAYS
  logic [2:0][127:0] transform;
  logic [1:0][127:0] root;
  logic [63:0]       record;

  for (genvar k = 0; k < 3; k++) begin : g_transform
    itc_sram_data u_sram (
      .clk          (clk),
      .ce           (read_valid | write_descriptor),
      .we           (write_descriptor),
      .addr         (address),
      .wdata        (descriptor_q[64 + 128 * k +: 128]),
      .rdata        (transform[k]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_root
    itc_sram_data u_sram (
      .clk          (clk),
      .ce           (read_valid | write_root),
      .we           (write_root),
      .addr         (address),
      .wdata        (root_q[128 * k +: 128]),
      .rdata        (root[k]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[3 + k])
    );
  end

  itc_sram_record u_record (
    .clk          (clk),
    .ce           (read_valid | write_descriptor),
    .we           (write_descriptor),
    .addr         (address),
    .wdata        (descriptor_q[63:0]),
    .rdata        (record),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  // RESULT REGISTER
  logic result_clk;

  itc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_data <= '0;
    end else begin
      result_data <= {root[1], root[0], transform[2], transform[1], transform[0], record};
    end
  end

endmodule
