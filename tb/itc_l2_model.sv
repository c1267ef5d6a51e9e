module itc_l2_model (
  input  logic         rt_clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [4:0]   req_id,
  output logic         ret_valid,
  output logic [4:0]   ret_id,
  output logic [511:0] ret_data,
  input  logic         ret_credit
);
  import itc_ref_model::*;

  // SETTINGS

  int latency_min = 16;                 // request edge to return edge
  int latency_max = 24;
  int stall_percent = 0;                // req_ready low
  bit any_order = 0;                    // return any due sector, not the oldest
  bit paused = 0;                       // no returns, so the cache's queues fill up
  bit held[int];                        // instances whose sectors are not returned
  int release_lag = 0;                  // cycles the partner stays in reset after rt_rst_n rises

  // STATE

  typedef struct {
    bit         busy;
    bit         root;
    bit [23:0]  id;
    bit [39:0]  address;
    bit [511:0] data;
    longint     accepted;
    longint     due;
  } sector_t;

  sector_t sectors[32];
  int      roots_expected[bit [39:0]];  // root pointers returned and not yet requested
  int      credits = 0;
  int      in_flight = 0;
  longint  reset_low = 0;
  longint  since_release = -1;
  longint  fall_edge = -100;            // first edge that sampled rt_rst_n low in the latest reset
  longint  pulses = 0;
  longint  descriptors_of[int];         // descriptor requests per ID
  bit      judged = 0;
  longint  sum_in_flight = 0;
  longint  sum_credits = 0;
  longint  request_cycles = 0;

  initial begin
    req_ready = 0;
    ret_valid = 0;
    ret_id = 0;
    ret_data = 0;
    foreach (sectors[index])
      sectors[index].busy = 0;
  end

  function automatic void occupancy_clear();
    sum_in_flight = 0;
    sum_credits = 0;
    request_cycles = 0;
  endfunction

  function automatic bit idle();
    return in_flight == 0 && credits == 8 && !ret_valid;
  endfunction

  function automatic bit root_open(bit [23:0] instance_id);
    foreach (sectors[index])
      if (sectors[index].busy && sectors[index].root && sectors[index].id == instance_id)
        return 1;
    return 0;
  endfunction

  // REQUESTS

  function automatic void request(bit [39:0] address, bit [4:0] id);
    sector_t   sector;
    bit [23:0] instance_id;
    if (sectors[id].busy) begin
      fail($sformatf("L2 request ID %0d reused while its sector is outstanding", id));
      return;
    end
    sector.busy = 1;
    sector.address = address;
    sector.accepted = cycle;
    sector.due = cycle + $urandom_range(latency_max, latency_min);
    if (address[39:38] == 2'b11) begin
      sector.root = 1;
      sector.id = address[37:14];
      sector.data = root_sector(address);
      if (address[5:0] != 0)
        fail($sformatf("L2 root request %h is not sector aligned", address));
      if (!roots_expected.exists({address[39:6], 6'b0}) || roots_expected[{address[39:6], 6'b0}] == 0)
        fail($sformatf("L2 root request %h follows no descriptor that is still live", address));
      else
        roots_expected[{address[39:6], 6'b0}]--;
    end else if (descriptor_id(address, instance_id)) begin
      sector.root = 0;
      sector.id = instance_id;
      sector.data = descriptor_sector(instance_id, generation(instance_id));
      note_descriptor_request(instance_id);
      counted[CNT_MISSES]++;
      descriptors_of[int'(instance_id)] = descriptors_of.exists(int'(instance_id))
                                          ? descriptors_of[int'(instance_id)] + 1 : 1;
    end else begin
      fail($sformatf("L2 request address %h is neither a descriptor under base %h nor a root", address, desc_base));
      return;
    end
    sectors[id] = sector;
    in_flight++;
    l2_open[int'(sector.id)] = l2_open.exists(int'(sector.id)) ? l2_open[int'(sector.id)] + 1 : 1;
    l2_last_request[int'(sector.id)] = cycle;
  endfunction

  // RETURNS

  function automatic void returned(bit [4:0] id);
    sector_t sector = sectors[id];
    bit [39:0] root;
    note_return();
    counted[CNT_SECTORS]++;
    sectors[id].busy = 0;
    in_flight--;
    l2_open[int'(sector.id)]--;
    if (!sector.root)
      note_descriptor_return(sector.id);
    if (!sector.root && !dropped_by_swap(sector.id, sector.accepted, cycle)) begin
      root = {sector.data[39:6], 6'b0};
      roots_expected[root] = roots_expected.exists(root) ? roots_expected[root] + 1 : 1;
    end
  endfunction

  function automatic int next_return();
    int     chosen = -1;
    int     ready[$];
    foreach (sectors[index])
      if (sectors[index].busy && sectors[index].due <= cycle + 1 && !(ret_valid && ret_id == index)
          && !held.exists(int'(sectors[index].id)))
        ready.push_back(index);
    if (ready.size() == 0)
      return -1;
    if (any_order)
      return ready[$urandom_range(ready.size() - 1)];
    foreach (ready[position])
      if (chosen < 0 || sectors[ready[position]].due < sectors[chosen].due)
        chosen = ready[position];
    return chosen;
  endfunction

  // CYCLE

  always @(posedge rt_clk) begin
    int chosen;
    if (!rst_n) begin
      reset_low++;
      since_release = -1;
      pulses = 0;
      if (reset_low == 1)
        fall_edge = cycle;
      if (reset_low == 4)
        judged = 1;
      if (reset_low >= 4 && (req_valid || ret_credit))
        fail($sformatf("l2_req_valid or l2_ret_credit high in cycle %0d of rt_rst_n", reset_low));
    end else begin
      reset_low = 0;
      since_release++;
    end

    // The cache's outputs have their reset values only from the third edge after rt_rst_n falls, so
    // the partner stays in reset that long even after a shorter pulse.
    if (!rst_n || cycle < fall_edge + 3 || since_release < release_lag) begin
      if (rst_n && cycle >= fall_edge + 3 && ret_credit)
        fail($sformatf("l2_ret_credit pulsed in cycle %0d after reset, while the L2 partner was still in reset",
                       since_release));
      foreach (sectors[index])
        sectors[index].busy = 0;
      roots_expected.delete();
      l2_open.delete();
      credits = 0;
      in_flight = 0;
      req_ready <= 0;
      ret_valid <= 0;
    end else if (judged) begin
      if (ret_valid)
        returned(ret_id);
      if (ret_credit) begin
        credits++;
        pulses++;
        if (since_release < OPEN_CYCLE)
          fail($sformatf("l2_ret_credit pulsed in cycle %0d after reset", since_release));
        if (credits > 8)
          fail($sformatf("L2 holds %0d credits, more than the eight buffer slots", credits));
      end
      if (since_release == OPEN_CYCLE + 7 && pulses != 8)
        fail($sformatf("%0d credit pulses in cycles %0d to %0d after reset, not eight", pulses, OPEN_CYCLE,
                       OPEN_CYCLE + 7));
      if (req_valid && req_ready)
        request(req_addr, req_id);
      sum_in_flight += in_flight;
      sum_credits += credits;
      request_cycles += req_valid;
      chosen = credits > 0 && !paused ? next_return() : -1;
      if (chosen >= 0) begin
        credits--;
        ret_valid <= 1;
        ret_id <= 5'(chosen);
        ret_data <= sectors[chosen].data;
      end else begin
        ret_valid <= 0;
        ret_data <= sector_image(40'(cycle), 8'hee);
      end
      req_ready <= $urandom_range(99) >= stall_percent;
    end
  end

endmodule
