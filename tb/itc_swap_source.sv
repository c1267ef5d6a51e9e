module itc_swap_source (
  input  logic        rt_clk,
  input  logic        rst_n,
  output logic        swap_valid,
  input  logic        swap_ready,
  output logic [23:0] swap_id,
  output logic [7:0]  swap_gen
);
  import itc_ref_model::*;

  typedef struct {
    bit [23:0] id;
    bit [7:0]  generation;
  } swap_t;

  swap_t     queue[$];
  bit [23:0] settling[$];               // accepted swaps waiting for swap_ready
  longint    reset_low = 0;
  longint    since_release = -1;
  longint    fall_edge = -100;          // first edge that sampled rt_rst_n low in the latest reset
  bit        judged = 0;

  initial begin
    swap_valid = 0;
    swap_id = 0;
    swap_gen = 0;
  end

  function automatic void push(bit [23:0] id, bit [7:0] value);
    swap_t swap = '{id, value};
    queue.push_back(swap);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !swap_valid && settling.size() == 0;
  endfunction

  always @(posedge rt_clk) begin
    swap_t swap;
    if (!rst_n) begin
      reset_low++;
      since_release = -1;
      if (reset_low == 1)
        fall_edge = cycle;
      if (reset_low == 4)
        judged = 1;
      if (reset_low >= 4 && swap_ready)
        fail($sformatf("swap_ready high in cycle %0d of rt_rst_n", reset_low));
    end else begin
      reset_low = 0;
      since_release++;
    end

    if (cycle == fall_edge + 3)
      settling.delete();

    if (judged) begin
      if (swap_ready && cycle > fall_edge && cycle < fall_edge + 4)
        fail($sformatf("swap_ready high %0d cycles after rt_rst_n fell", cycle - fall_edge));
      if (rst_n && since_release < OPEN_CYCLE && swap_ready && cycle >= fall_edge + 3)
        fail($sformatf("swap_ready high in cycle %0d after reset", since_release));
      if (rst_n && since_release == OPEN_CYCLE && !swap_ready)
        fail($sformatf("swap_ready still low in cycle %0d after reset", OPEN_CYCLE));
      if (swap_valid || settling.size() > 0)
        note_swap_busy();
      if (settling.size() > 0 && swap_ready && rst_n)
        swap_settled(settling.pop_front());
      if (swap_valid && swap_ready) begin
        if (swap_drops_surely(swap_id))
          drops_lowest++;
        swap_accepted(swap_id);
        settling.push_back(swap_id);
        counted[CNT_SWAPS]++;
      end
    end

    // new descriptor in memory
    if ((!swap_valid || swap_ready) && queue.size() > 0) begin
      swap = queue.pop_front();
      swap_posted(swap.id, swap.generation);
      swap_valid <= 1;
      swap_id <= swap.id;
      swap_gen <= swap.generation;
    end else if (!swap_valid || swap_ready)
      swap_valid <= 0;
  end

endmodule
