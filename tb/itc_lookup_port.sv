module itc_lookup_port #(
  parameter int PORT = 0
) (
  input  logic         rt_clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [41:0]  req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [719:0] rsp_data
);
  import itc_ref_model::*;

  // SETTINGS

  stream_t stream = IDLE;
  bit      rotate = 0;                  // pick hits from bank (cycle + 2 * PORT) mod 4
  bit      scatter = 0;                 // FRESH: new instances at a drawn bank and set
  int      fresh_percent = 0;           // MIXED: kind-0 lookups of new instances
  int      repeat_percent = 0;          // MIXED: kind-0 lookups of recent new instances
  int      kind_percent = 0;            // MIXED: kinds 1 to 3
  ready_t  ready_mode = READY;
  int      stall_percent = 0;
  int      pulse_period = 12;

  // STATE

  typedef struct {
    bit [1:0]  kind;
    bit [23:0] id;
  } request_t;

  request_t   requests[$];
  bit [15:0]  next_tag = 0;
  longint     accepted = 0;             // kind-0 lookups
  longint     answered = 0;
  longint     blocked = 0;              // cycles with a request presented and req_ready low
  longint     reset_low = 0;
  longint     since_release = -1;       // 0 at the first edge that samples rt_rst_n high
  longint     fall_edge = -100;         // first edge that sampled rt_rst_n low in the latest reset
  bit         judged = 0;
  bit         held = 0;                 // a response waited at the last edge
  bit [719:0] held_data = 0;

  initial begin
    req_valid = 0;
    req_data = 0;
    rsp_ready = 0;
  end

  function automatic void push(bit [1:0] kind, bit [23:0] id);
    request_t request = '{kind, id};
    requests.push_back(request);
  endfunction

  function automatic int waiting();
    return requests.size() + (req_valid ? 1 : 0);
  endfunction

  function automatic bit [23:0] pool_pick(int bank);
    return pool[bank][$urandom_range(pool[bank].size() - 1)];
  endfunction

  function automatic request_t generate_request();
    request_t request = '{2'd0, 24'd0};
    int       choice = $urandom_range(99);
    int       bank = rotate ? int'((cycle + 1 + 2 * PORT) % 4) : $urandom_range(3);
    case (stream)
      HITS: request.id = pool_pick(bank);
      FRESH: request.id = fresh_id(scatter);
      default: begin
        if (choice < kind_percent) begin
          request.kind = 2'($urandom_range(3, 1));
          request.id = $urandom_range(1) && recent.size() > 0 ? recent[$urandom_range(recent.size() - 1)]
                                                               : pool_pick(bank);
        end else if (choice < kind_percent + fresh_percent)
          request.id = fresh_id();
        else if (choice < kind_percent + fresh_percent + repeat_percent && recent.size() > 0)
          request.id = recent[$urandom_range(recent.size() - 1)];
        else
          request.id = pool_pick(bank);
      end
    endcase
    return request;
  endfunction

  function automatic bit ready_next();
    case (ready_mode)
      STALLS: return $urandom_range(99) >= stall_percent;
      PULSE:  return (cycle + 1) % pulse_period == 0;
      HOLD:   return 0;
      default: return 1;
    endcase
  endfunction

  // CYCLE

  always @(posedge rt_clk) begin
    request_t request;
    bit       take;
    if (!rst_n) begin
      reset_low++;
      since_release = -1;
      if (reset_low == 1)
        fall_edge = cycle;
      if (reset_low == 4)
        judged = 1;
      if (reset_low >= 4 && (req_ready || rsp_valid))
        fail($sformatf("port %0d: req_ready or rsp_valid high in cycle %0d of rt_rst_n", PORT, reset_low));
    end else begin
      reset_low = 0;
      since_release++;
    end

    if (judged) begin
      if (!rsp_ready)
        note_ready_low(PORT);
      if ((req_ready || rsp_valid) && cycle > fall_edge && cycle < fall_edge + 4)
        fail($sformatf("port %0d: req_ready or rsp_valid high %0d cycles after rt_rst_n fell", PORT,
                       cycle - fall_edge));
      if (rst_n && since_release < OPEN_CYCLE && req_ready && cycle >= fall_edge + 3)
        fail($sformatf("port %0d: lkp%0d_req_ready high in cycle %0d after reset", PORT, PORT, since_release));
      if (rst_n && since_release == OPEN_CYCLE && !req_ready)
        fail($sformatf("port %0d: lkp%0d_req_ready still low in cycle %0d after reset", PORT, PORT, OPEN_CYCLE));
      if (held && rst_n && (!rsp_valid || rsp_data != held_data))
        fail($sformatf("port %0d: response changed while it waited for rsp_ready", PORT));
      // A pulse of rt_rst_n can drop a waiting response in the three cycles that it takes to act.
      held = rsp_valid && !rsp_ready && rst_n && cycle >= fall_edge + 3;
      held_data = rsp_data;

      if (rst_n && req_valid && !req_ready)
        blocked++;
      if (req_valid && req_ready) begin
        lookup_accepted(PORT, req_data[41:40], req_data[23:0], req_data[39:24]);
        if (req_data[41:40] == 0)
          accepted++;
      end
      if (rsp_valid && rsp_ready) begin
        response_seen(PORT, rsp_data);
        answered++;
      end
      if (rst_n)
        lookups_age(PORT);
    end

    take = !req_valid || req_ready;
    if (take && (requests.size() > 0 || stream != IDLE)) begin
      if (requests.size() > 0)
        request = requests.pop_front();
      else
        request = generate_request();
      req_valid <= 1;
      req_data <= {request.kind, next_tag, request.id};
      next_tag = next_tag + 16'd1;
    end else if (take)
      req_valid <= 0;
    rsp_ready <= ready_next();
  end

endmodule
