`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WIDTH = `SCAN_WIDTH;
  localparam int LONGEST = `SCAN_LONGEST;
  localparam int EXTRA = `SCAN_EXTRA;
  localparam int BITS = LONGEST + EXTRA;

  logic              clock = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_enable = 1'b1;
  logic [WIDTH-1:0]  scan_in = '0;
  wire  [WIDTH-1:0]  scan_out;

  logic [31:0]       table_words [0:3*CHAINS-1];
  logic [BITS-1:0]   pattern [0:CHAINS-1];
  integer            mismatches [0:CHAINS-1];
  integer            checked [0:CHAINS-1];
  integer            seed;
  integer            failed;
  integer            bit_index;

  scan_shift_dut dut (
    .clock       (clock),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz shift clock
  always #5 clock = ~clock;

  function automatic integer port_of(input integer chain);
    return table_words[3 * chain];
  endfunction

  function automatic integer length_of(input integer chain);
    return table_words[3 * chain + 1];
  endfunction

  function automatic logic parity_of(input integer chain);
    return table_words[3 * chain + 2][0];
  endfunction

  initial begin
    $readmemh(`SCAN_TABLE, table_words);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      for (bit_index = 0; bit_index < BITS; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end

    // Inputs change on the falling edge, and scan_out is read there too.
    // A bit driven before shift t leaves the chain after shift t + length.
    @(negedge clock);
    for (int cycle = 0; cycle < 2 * LONGEST + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[port_of(chain)] = cycle < length_of(chain) + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle + 1 - length_of(chain);
        if (bit_index >= 0 && bit_index < length_of(chain) + EXTRA) begin
          checked[chain]++;
          if (scan_out[port_of(chain)] !== (pattern[chain][bit_index] ^ parity_of(chain))) begin
            if (mismatches[chain] < 3) begin
              $display("chain on scan_out[%0d]: bit %0d read %b, expected %b", port_of(chain), bit_index,
                       scan_out[port_of(chain)], pattern[chain][bit_index] ^ parity_of(chain));
            end
            mismatches[chain]++;
          end
        end
      end
    end

    $display("shift cycles %0d, %0d ns at 100 MHz", 2 * LONGEST + EXTRA, $time);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d scan_in[%0d] -> scan_out[%0d]: length %0d, parity %0d, %0d bits, %0d mismatches, %s",
               chain, port_of(chain), port_of(chain), length_of(chain), parity_of(chain), checked[chain],
               mismatches[chain], mismatches[chain] == 0 && checked[chain] == length_of(chain) + EXTRA ? "pass" : "fail");
      if (mismatches[chain] != 0 || checked[chain] != length_of(chain) + EXTRA) begin
        failed++;
      end
    end
    if (failed) begin
      $display("FAIL");
    end
    else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
