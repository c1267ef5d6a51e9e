// Scheduler and request crossbar from E0 to the bank command registers at E1.
module itc_top_sched #(
  parameter int PEND_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // bank status
  input  logic [3:0]            bank_busy,
  input  logic [3:0][1:0]       replay_valid,
  input  logic [3:0][1:0]       full_replay,
  input  logic [3:0]            full_pend,

  // sequencer return buffer
  input  logic                  fill_valid,
  input  logic [2:0]            fill_op,
  input  logic [1:0]            fill_bank,
  input  logic [23:0]           fill_id,
  input  logic [PEND_BITS-1:0]  fill_pend,
  input  logic [7:0]            fill_gen,
  output logic                  fill_grant,
  output logic                  fill_data_load,

  // swap probe
  input  logic                  probe_valid,
  input  logic [23:0]           probe_id,
  input  logic [7:0]            probe_gen,
  output logic                  probe_grant,
  input  logic                  swap_pending,   // swap register holds probe_id

  // lookup ports
  input  logic [1:0]            port_stall,
  input  logic [1:0]            retry_valid,
  input  logic [1:0][39:0]      retry_data,
  output logic [1:0]            retry_grant,
  input  logic [1:0]            lookup_valid,
  input  logic [1:0][41:0]      lookup_data,
  output logic [1:0]            lookup_grant,

  // prefetch queue head
  input  logic                  prefetch_valid,
  input  logic [23:0]           prefetch_id,
  output logic                  prefetch_grant,

  // E1 command registers
  output logic [3:0]            cmd_valid,
  output logic [3:0][2:0]       cmd_op,
  output logic [3:0][23:0]      cmd_id,
  output logic [3:0][1:0]       cmd_kind,
  output logic [3:0][15:0]      cmd_ray_tag,
  output logic [3:0]            cmd_port,
  output logic [3:0][PEND_BITS-1:0] cmd_pend,
  output logic [3:0][7:0]       cmd_gen,

  // result expected at E5, per port
  output logic [1:0]            expect_valid,
  output logic [1:0][3:0]       expect_bank,
  output logic                  idle
);

  localparam logic [2:0] OP_REPLAY = 3'd1;
  localparam logic [2:0] OP_PREFETCH = 3'd2;
  localparam logic [2:0] OP_FILL1 = 3'd3;
  localparam logic [2:0] OP_FILL2 = 3'd4;
  localparam logic [2:0] OP_SWAP = 3'd5;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] grant;
    logic [1:0] index;
    logic       found;
    grant = '0;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      index = first + 2'(step);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // BANK FLAGS
  // The flags come from up to 330 um away, so they are registered here before the arbiters.
  // The top therefore sees each flag one cycle after the bank has set it.
  logic [3:0]       busy_q;
  logic [3:0][1:0]  replay_q;
  logic [3:0][1:0]  full_replay_q;
  logic [3:0]       full_pend_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '1;
      replay_q <= '0;
      full_replay_q <= '0;
      full_pend_q <= '0;
    end
    else begin
      busy_q <= bank_busy;
      replay_q <= replay_valid;
      full_replay_q <= full_replay;
      full_pend_q <= full_pend;
    end
  end

  // BANK SLOTS
  // Fills and the swap probe take a bank before the ports look at it.
  logic [3:0]       reserved;       // cycle after a SWAP
  logic [3:0]       available;
  logic [3:0]       fill_take;
  logic [3:0]       probe_take;
  logic [3:0]       open_slot;

  assign available = {4{enable}} & ~busy_q & ~reserved;
  assign fill_take = {4{fill_valid}} & (4'b0001 << fill_bank) & available;
  assign probe_take = {4{probe_valid}} & (4'b0001 << probe_id[1:0]) & available & ~fill_take;
  assign open_slot = available & ~fill_take & ~probe_take;

  // PORT CHOICE
  // Each port picks one response-producing operation: a replay, else its retry head,
  // else its new lookup. A new lookup never passes a retry waiting for the same bank.
  logic [1:0][3:0]  replay_pick;
  logic [1:0][3:0]  retry_target;
  logic [1:0][3:0]  lookup_target;
  logic [1:0]       pick_replay;
  logic [1:0]       pick_retry;
  logic [1:0]       pick_lookup;
  logic [1:0][3:0]  choice;
  logic [1:0][1:0]  rank;
  logic [1:0][1:0]  replay_next;
  logic [2:0][1:0][3:0]  replay_history;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [3:0]     replay_ready;
    logic [3:0]     hold;
    logic [3:0]     replay_want;
    logic           replay_ok;
    logic           retry_ok;
    logic           lookup_ok;
    logic           retry_swapped;
    logic           lookup_swapped;

    // A REPLAY grant shows in the registered replay_valid four edges later. The same bank
    // and port are left out for three cycles, so a single ready entry costs no bubble.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign replay_ready[bank] = replay_q[bank][port] & ~replay_history[0][port][bank]
                                & ~replay_history[1][port][bank] & ~replay_history[2][port][bank];
      assign hold[bank] = full_replay_q[bank][port] | full_pend_q[bank];
    end

    // The round robin runs on early signals only. A replay that meets a fill or the probe on
    // its bank waits, and the port takes its retry or new lookup instead.
    assign replay_want = {4{~port_stall[port]}} & replay_ready & available;
    assign replay_pick[port] = round_robin(replay_want, replay_next[port]);
    assign replay_ok = |(replay_pick[port] & open_slot);
    assign retry_target[port] = {4{retry_valid[port]}} & (4'b0001 << retry_data[port][1:0]);
    assign lookup_target[port] = {4{lookup_valid[port]}} & (4'b0001 << lookup_data[port][1:0]);
    // A lookup of an instance whose swap waits for its probe stays back, so that a lookup
    // accepted in the swap's own cycle cannot read the old tag ahead of the probe.
    assign retry_swapped = swap_pending & (retry_data[port][23:0] == probe_id);
    assign lookup_swapped = swap_pending & (lookup_data[port][23:0] == probe_id);
    assign retry_ok = ~port_stall[port] & ~retry_swapped & |(retry_target[port] & open_slot & ~hold);
    assign lookup_ok = ~port_stall[port] & ~lookup_swapped & |(lookup_target[port] & open_slot & ~hold & ~retry_target[port]);

    assign pick_replay[port] = replay_ok;
    assign pick_retry[port] = ~replay_ok & retry_ok;
    assign pick_lookup[port] = ~replay_ok & ~retry_ok & lookup_ok;
    assign choice[port] = ({4{pick_replay[port]}} & replay_pick[port])
                        | ({4{pick_retry[port]}} & retry_target[port])
                        | ({4{pick_lookup[port]}} & lookup_target[port]);
    assign rank[port] = {pick_replay[port], pick_retry[port]};
  end

  // PORT CONFLICT
  // Both ports chose one bank: the higher rank wins, a tie alternates per bank.
  logic [3:0]       alternate;
  logic             conflict;
  logic             port0_first;
  logic [1:0]       win;
  logic [1:0][3:0]  port_take;

  assign conflict = |(choice[0] & choice[1]);
  assign port0_first = (rank[0] > rank[1]) | ((rank[0] == rank[1]) & ~|(choice[0] & alternate));
  assign win[0] = |choice[0] & ~(conflict & ~port0_first);
  assign win[1] = |choice[1] & ~(conflict & port0_first);
  assign port_take[0] = choice[0] & {4{win[0]}};
  assign port_take[1] = choice[1] & {4{win[1]}};

  // PREFETCH
  logic [3:0]       prefetch_take;

  assign prefetch_take = {4{prefetch_valid}} & (4'b0001 << prefetch_id[1:0]) & open_slot
                       & ~full_pend_q & ~port_take[0] & ~port_take[1];

  // GRANTS
  assign fill_grant = |fill_take;
  assign probe_grant = |probe_take;
  assign retry_grant = win & pick_retry;
  assign lookup_grant = win & pick_lookup;
  assign prefetch_grant = |prefetch_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      alternate <= '0;
      replay_history[2:1] <= '0;
      fill_data_load <= 1'b0;
    end
    else begin
      reserved <= probe_take;
      if (conflict && rank[0] == rank[1])
        alternate <= alternate ^ (choice[0] & choice[1]);
      replay_history[2:1] <= replay_history[1:0];
      fill_data_load <= fill_grant & ((fill_op == OP_FILL1) | (fill_op == OP_FILL2));
    end
  end

  // REPLAY ROUND ROBIN
  for (genvar port = 0; port < 2; port++) begin : g_replay_state
    logic [1:0]     granted_bank;

    assign granted_bank = {replay_pick[port][3] | replay_pick[port][2], replay_pick[port][3] | replay_pick[port][1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_next[port] <= '0;
        replay_history[0][port] <= '0;
      end
      else begin
        if (win[port] && pick_replay[port])
          replay_next[port] <= granted_bank + 2'd1;
        replay_history[0][port] <= port_take[port] & {4{pick_replay[port]}};
      end
    end
  end

  // E1 COMMAND REGISTERS
  // Each port's retry head and new lookup name different banks, so the per-bank data of a
  // port is selected by the early target bits. Only the final AND-OR waits for the grant.
  for (genvar bank = 0; bank < 4; bank++) begin : g_command
    logic [1:0]         take_request;
    logic               take_replay;
    logic [1:0][23:0]   candidate_id;
    logic [1:0][15:0]   candidate_ray_tag;
    logic [1:0][1:0]    candidate_kind;
    logic               next_valid;
    logic [2:0]         next_op;
    logic [23:0]        next_id;
    logic [1:0]         next_kind;
    logic [15:0]        next_ray_tag;

    for (genvar port = 0; port < 2; port++) begin : g_port
      assign take_request[port] = port_take[port][bank] & ~pick_replay[port];
      assign candidate_id[port] = retry_target[port][bank] ? retry_data[port][23:0] : lookup_data[port][23:0];
      assign candidate_ray_tag[port] = retry_target[port][bank] ? retry_data[port][39:24] : lookup_data[port][39:24];
      assign candidate_kind[port] = retry_target[port][bank] ? 2'd0 : lookup_data[port][41:40];
    end

    assign take_replay = (port_take[0][bank] & pick_replay[0]) | (port_take[1][bank] & pick_replay[1]);
    assign next_valid = fill_take[bank] | probe_take[bank] | port_take[0][bank] | port_take[1][bank] | prefetch_take[bank];

    // LOOKUP is opcode 0, so retries and new lookups add nothing here
    assign next_op = ({3{fill_take[bank]}} & fill_op)
                   | ({3{probe_take[bank]}} & OP_SWAP)
                   | ({3{take_replay}} & OP_REPLAY)
                   | ({3{prefetch_take[bank]}} & OP_PREFETCH);

    assign next_id = ({24{fill_take[bank]}} & fill_id)
                   | ({24{probe_take[bank]}} & probe_id)
                   | ({24{take_request[0]}} & candidate_id[0])
                   | ({24{take_request[1]}} & candidate_id[1])
                   | ({24{prefetch_take[bank]}} & prefetch_id);

    assign next_ray_tag = ({16{take_request[0]}} & candidate_ray_tag[0])
                        | ({16{take_request[1]}} & candidate_ray_tag[1]);

    assign next_kind = ({2{take_request[0]}} & candidate_kind[0])
                     | ({2{take_request[1]}} & candidate_kind[1]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        cmd_valid[bank] <= 1'b0;
      else
        cmd_valid[bank] <= next_valid;
    end

    always_ff @(posedge clk) begin
      cmd_op[bank] <= next_op;
      cmd_id[bank] <= next_id;
      cmd_kind[bank] <= next_kind;
      cmd_ray_tag[bank] <= next_ray_tag;
      cmd_port[bank] <= port_take[1][bank];
      cmd_pend[bank] <= {PEND_BITS{fill_take[bank]}} & fill_pend;
      cmd_gen[bank] <= ({8{fill_take[bank]}} & fill_gen) | ({8{probe_take[bank]}} & probe_gen);
    end
  end

  // EXPECTED RESULTS
  // The grant at E1 tells the response crossbar which bank answers each port at E5.
  logic [4:0][1:0]       stage_valid;
  logic [4:0][1:0][3:0]  stage_bank;
  logic [4:0]            occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_bank <= '0;
      occupied <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], win};
      stage_bank <= {stage_bank[3:0], port_take};
      occupied <= {occupied[3:0], |(fill_take | probe_take | port_take[0] | port_take[1] | prefetch_take)};
    end
  end

  assign expect_valid = stage_valid[4];
  assign expect_bank = stage_bank[4];
  assign idle = ~|occupied;

`ifndef SYNTHESIS
  // A random start can show rst_n high before the first reset has come through
  // the reset pipeline, so the checks wait for that reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  logic [3:0] after_swap;

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_swap <= '0;
    else
      for (int bank = 0; bank < 4; bank++)
        after_swap[bank] <= cmd_valid[bank] & (cmd_op[bank] == OP_SWAP);
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ($onehot0({fill_take[bank], probe_take[bank], port_take[0][bank], port_take[1][bank], prefetch_take[bank]}))
          else $error("sched: more than one command for bank %0d", bank);
        assert (!(cmd_valid[bank] && bank_busy[bank]))
          else $error("sched: command to bank %0d while it is busy", bank);
        assert (!(cmd_valid[bank] && after_swap[bank]))
          else $error("sched: command to bank %0d in the cycle after a SWAP", bank);
      end
      for (int port = 0; port < 2; port++)
        assert ($onehot0(port_take[port]))
          else $error("sched: more than one response-producing grant for port %0d", port);
    end
  end
`endif

endmodule
