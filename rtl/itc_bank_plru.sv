// Tree pseudo-LRU state per set and the victim choice over the ways open to allocation.
module itc_bank_plru (
  input  logic            clk,
  input  logic            rst_n,

  // Index w of the choices: after the operation one ahead touches way w; index 4: untouched
  input  logic [5:0]      read_set,
  input  logic [3:0]      blocked_a,
  input  logic [3:0]      blocked_b,
  output logic [4:0][1:0] victim_a,
  output logic [4:0]      none_a,
  output logic [4:0][1:0] victim_b,
  output logic [4:0]      none_b,

  input  logic            touch_valid,
  input  logic [5:0]      touch_set,
  input  logic [1:0]      touch_way
);

  // Bit 0 points at the pair to replace next, bits 1 and 2 at the way inside each pair
  logic [2:0] tree [64];
  logic [2:0] read_tree;
  logic [2:0] seen_tree;
  logic [2:0] choice_a [5];
  logic [2:0] choice_b [5];

  // TOUCH
  function automatic logic [2:0] touched(input logic [2:0] bits, input logic [1:0] way);
    touched = bits;
    touched[0] = ~way[1];
    if (way[1]) begin
      touched[2] = ~way[0];
    end else begin
      touched[1] = ~way[0];
    end
  endfunction

  // VICTIM CHOICE
  function automatic logic [2:0] choose(input logic [2:0] bits, input logic [3:0] blocked);
    logic [3:0] open;
    logic       low_open;
    logic       high_open;
    logic       go_high;
    logic       low_pick;
    logic       high_pick;
    open = ~blocked;
    low_open = open[0] | open[1];
    high_open = open[2] | open[3];
    go_high = high_open & (bits[0] | ~low_open);
    low_pick = open[1] & (bits[1] | ~open[0]);
    high_pick = open[3] & (bits[2] | ~open[2]);
    choose = {~(low_open | high_open), go_high, go_high ? high_pick : low_pick};
  endfunction

  // The touch leaving E4 is written at the next edge, after this read, so it is applied here.
  assign read_tree = tree[read_set];
  assign seen_tree = (touch_valid && touch_set == read_set) ? touched(read_tree, touch_way) : read_tree;

  // The operation one ahead touches its way in E4, when this probe chooses from these in E3.
  for (genvar ahead_way = 0; ahead_way < 5; ahead_way++) begin : g_choice
    logic [2:0] bits;

    assign bits = ahead_way < 4 ? touched(seen_tree, 2'(ahead_way)) : seen_tree;
    assign choice_a[ahead_way] = choose(bits, blocked_a);
    assign choice_b[ahead_way] = choose(bits, blocked_b);
    assign victim_a[ahead_way] = choice_a[ahead_way][1:0];
    assign none_a[ahead_way] = choice_a[ahead_way][2];
    assign victim_b[ahead_way] = choice_b[ahead_way][1:0];
    assign none_b[ahead_way] = choice_b[ahead_way][2];
  end

  // UPDATE
  for (genvar set = 0; set < 64; set++) begin : g_set
    logic [2:0] bits_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else if (touch_valid && touch_set == 6'(set)) begin
        bits_q <= touched(bits_q, touch_way);
      end
    end

    assign tree[set] = bits_q;
  end

endmodule
