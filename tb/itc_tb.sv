module itc_tb;
  import itc_ref_model::*;

  // CLOCKS AND RESETS

  logic rt_clk = 0;
  logic hclk = 0;
  logic rt_rst_n = 1;
  logic hresetn = 1;
  real  period_ns = 1.0;
  real  hclk_period_ns = 2.0;

  // Both resets start high and fall ahead of the first clock edges. A low level from time zero has no
  // falling edge, so the reset synchronizer would clear only at the first rt_clk edge, one edge late.
  initial begin
    #0.1ns;
    rt_rst_n = 0;
    hresetn = 0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) rt_clk = ~rt_clk;
  end

  initial begin
    #0.37ns;
    forever #(hclk_period_ns * 0.5ns) hclk = ~hclk;
  end

  always @(posedge rt_clk)
    cycle <= cycle + 1;

  // DESIGN

  logic         lkp0_req_valid, lkp0_req_ready, lkp0_rsp_valid, lkp0_rsp_ready;
  logic [41:0]  lkp0_req_data;
  logic [719:0] lkp0_rsp_data;
  logic         lkp1_req_valid, lkp1_req_ready, lkp1_rsp_valid, lkp1_rsp_ready;
  logic [41:0]  lkp1_req_data;
  logic [719:0] lkp1_rsp_data;
  logic         swap_valid, swap_ready;
  logic [23:0]  swap_id;
  logic [7:0]   swap_gen;
  logic         l2_req_valid, l2_req_ready, l2_ret_valid, l2_ret_credit;
  logic [39:0]  l2_req_addr;
  logic [4:0]   l2_req_id, l2_ret_id;
  logic [511:0] l2_ret_data;
  logic         ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata, ahb_hrdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [37:0]  scan_in = 0;
  logic [37:0]  scan_out;
  logic         bist_done, bist_fail;

  assign ahb_hready = ahb_hreadyout;

  itc_top dut (.*);

  // BENCH PARTS

  itc_lookup_port #(.PORT(0)) u_port0 (
    .rt_clk, .rst_n(rt_rst_n), .req_valid(lkp0_req_valid), .req_ready(lkp0_req_ready), .req_data(lkp0_req_data),
    .rsp_valid(lkp0_rsp_valid), .rsp_ready(lkp0_rsp_ready), .rsp_data(lkp0_rsp_data)
  );

  itc_lookup_port #(.PORT(1)) u_port1 (
    .rt_clk, .rst_n(rt_rst_n), .req_valid(lkp1_req_valid), .req_ready(lkp1_req_ready), .req_data(lkp1_req_data),
    .rsp_valid(lkp1_rsp_valid), .rsp_ready(lkp1_rsp_ready), .rsp_data(lkp1_rsp_data)
  );

  itc_l2_model u_l2 (
    .rt_clk, .rst_n(rt_rst_n), .req_valid(l2_req_valid), .req_ready(l2_req_ready), .req_addr(l2_req_addr),
    .req_id(l2_req_id), .ret_valid(l2_ret_valid), .ret_id(l2_ret_id), .ret_data(l2_ret_data),
    .ret_credit(l2_ret_credit)
  );

  itc_swap_source u_swap (
    .rt_clk, .rst_n(rt_rst_n), .swap_valid, .swap_ready, .swap_id, .swap_gen
  );

  itc_ahb_master u_ahb (
    .hclk, .hresetn, .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans), .hwrite(ahb_hwrite),
    .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hready(ahb_hready), .hresp(ahb_hresp), .hrdata(ahb_hrdata)
  );

  // BANK AT ITS OWN PORTS
  // A second bank stands beside dut, so that the result fields that the top never reads and a reset
  // of one edge can be tested. It is held in reset in every run but test=bank_ports.

  logic         bank_rst_n = 0;
  logic         bank_cmd_valid = 0;
  logic [2:0]   bank_cmd_op = 0;
  logic [23:0]  bank_cmd_id = 0;
  logic [1:0]   bank_cmd_kind = 0;
  logic [15:0]  bank_cmd_ray_tag = 0;
  logic         bank_cmd_port = 0;
  logic [3:0]   bank_cmd_pend = 0;
  logic [7:0]   bank_cmd_gen = 0;
  logic [447:0] bank_fill_data = 0;
  logic         bank_ack_valid = 0;
  logic         bank_ack_delivered = 0;
  logic [4:0]   bank_ack_entry = 0;
  logic         bank_res_valid;
  logic [1:0]   bank_res_status;
  logic         bank_res_port;
  logic [23:0]  bank_res_id;
  logic [1:0]   bank_res_kind;
  logic [15:0]  bank_res_ray_tag;
  logic         bank_res_replay;
  logic [4:0]   bank_res_entry;
  logic [703:0] bank_res_data;
  logic         bank_miss_valid;
  logic         bank_miss_ready = 0;
  logic [23:0]  bank_miss_id;
  logic [3:0]   bank_miss_pend;
  logic         bank_miss_prefetch;
  logic [1:0]   bank_replay_valid;
  logic [1:0]   bank_full_replay;
  logic         bank_full_pend;
  logic         bank_busy;
  logic [7:0]   bank_scan_out;
  logic         bank_bist_done;
  logic [9:0]   bank_bist_fail;

  itc_bank u_bank_ports (
    .rt_clk, .rst_n(bank_rst_n), .cmd_valid(bank_cmd_valid), .cmd_op(bank_cmd_op), .cmd_id(bank_cmd_id),
    .cmd_kind(bank_cmd_kind), .cmd_ray_tag(bank_cmd_ray_tag), .cmd_port(bank_cmd_port), .cmd_pend(bank_cmd_pend),
    .cmd_gen(bank_cmd_gen), .fill_data(bank_fill_data), .ack_valid(bank_ack_valid),
    .ack_delivered(bank_ack_delivered), .ack_entry(bank_ack_entry), .res_valid(bank_res_valid),
    .res_status(bank_res_status), .res_port(bank_res_port), .res_id(bank_res_id), .res_kind(bank_res_kind),
    .res_ray_tag(bank_res_ray_tag), .res_replay(bank_res_replay), .res_entry(bank_res_entry),
    .res_data(bank_res_data), .miss_valid(bank_miss_valid), .miss_ready(bank_miss_ready), .miss_id(bank_miss_id),
    .miss_pend(bank_miss_pend), .miss_prefetch(bank_miss_prefetch), .replay_valid(bank_replay_valid),
    .full_replay(bank_full_replay), .full_pend(bank_full_pend), .busy(bank_busy), .test_mode(1'b0),
    .scan_en(1'b0), .scan_in(8'b0), .scan_out(bank_scan_out), .bist_start(1'b0), .bist_done(bank_bist_done),
    .bist_fail(bank_bist_fail)
  );

  // MONITORS

  longint watchdog = 60000;             // cycles of the current test
  longint test_start = 0;
  longint reset_low = 0;
  longint fall_edge = -100;             // first edge that sampled rt_rst_n low in the latest reset
  longint last_accept = -1;
  longint bist_done_rise = -1;
  logic   bist_done_seen = 0;

  always @(posedge rt_clk) begin
    if (cycle - test_start > watchdog) begin
      $display("BENCH FAIL watchdog: the test passed %0d cycles", watchdog);
      $finish;
    end
    // The reset acts three edges after rt_rst_n is first seen low, however short the pulse.
    reset_low = rt_rst_n ? 0 : reset_low + 1;
    if (reset_low == 1)
      fall_edge = cycle;
    if (cycle == fall_edge + 3) begin
      lookups_discard();
      counters_clear();
      predictor_reset();
      epoch_edge = cycle;
      desc_base = 0;
      desc_base_moving = 0;
    end
    if (rt_rst_n && u_port0.judged) begin
      if ((lkp0_req_valid && lkp0_req_ready) || (lkp1_req_valid && lkp1_req_ready) || (swap_valid && swap_ready))
        last_accept = cycle;
      if (bist_done && !bist_done_seen) begin
        bist_done_rise = cycle;
        epoch_edge = cycle;
      end
      bist_done_seen <= bist_done;
    end
  end

  longint hreset_low = 0;

  // The front end resets at the first hclk edge that samples hresetn low, so the check starts one edge later.
  always @(posedge hclk) begin
    hreset_low = hresetn ? 0 : hreset_low + 1;
    if (hreset_low >= 2 && (!ahb_hreadyout || ahb_hresp))
      fail("ahb_hreadyout low or ahb_hresp high while hresetn is low");
  end

  // HELPERS

  task automatic cycles(longint count);
    repeat (count) @(posedge rt_clk);
  endtask

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit error);
    bit aborted;
    u_ahb.access(write, address, data, read_data, error, aborted);
    if (aborted)
      fail($sformatf("AHB access to %h was aborted", address));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    reg_access(1, address, data, ignored, error);
    if (error)
      fail($sformatf("AHB write of %h to %h ended with ERROR", data, address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    reg_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("AHB read of %h ended with ERROR", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic counters_reset();
    reg_write(REG_COUNTER_CLEAR, 1);
    counters_clear();
  endtask

  // Call this with the ports quiet, because a miss between the LO and HI writes would use a mixed base.
  task automatic program_base(bit [39:0] base);
    desc_base_old = desc_base;
    desc_base_moving = 1;
    reg_write(REG_DESC_BASE_LO, base[31:0]);
    reg_write(REG_DESC_BASE_HI, {24'b0, base[39:32]});
    desc_base = base;
    desc_base_moving = 0;
  endtask

  task automatic wait_open();
    longint waited = 0;
    while (!(lkp0_req_ready && lkp1_req_ready && swap_ready) && waited < 400) begin
      @(posedge rt_clk);
      waited++;
    end
    if (waited >= 400)
      fail("the cache did not open within 400 cycles");
  endtask

  function automatic bit quiet();
    return u_port0.waiting() == 0 && u_port1.waiting() == 0 && lookups_open() == 0 && u_l2.idle() && u_swap.idle();
  endfunction

  task automatic streams_stop();
    u_port0.stream = IDLE;
    u_port1.stream = IDLE;
  endtask

  task automatic drain(longint limit = 4000);
    longint waited = 0;
    streams_stop();
    while (!quiet() && waited < limit) begin
      @(posedge rt_clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("not quiet after %0d cycles: %0d lookups open, %0d L2 sectors out, %0d credits held",
                     limit, lookups_open(), u_l2.in_flight, u_l2.credits));
      foreach (outstanding[key])
        if (outstanding[key].accepted < cycle - limit / 2)
          fail($sformatf("port %0d tag %h id %h accepted at %0d is unanswered", key / 65536, 16'(key),
                         outstanding[key].id, outstanding[key].accepted));
    end
    cycles(16);
  endtask

  // IDs outside the pool and fresh ranges, each with its own tag
  int made = 0;

  function automatic bit [23:0] new_id(int bank, int set = -1);
    made++;
    return make_id(bank, set < 0 ? made % 64 : set, 16'h2000 + made);
  endfunction

  task automatic warm_pool(int per_set, int sets = 64);
    bit [23:0] id;
    for (int way = 0; way < per_set; way++)
      for (int set = 0; set < sets; set++)
        for (int bank = 0; bank < 4; bank++) begin
          id = make_id(bank, set, 16'h0100 + way);
          pool[bank].push_back(id);
          if ((set + bank) % 2 == 0)
            u_port0.push(0, id);
          else
            u_port1.push(0, id);
        end
    drain(8000);
  endtask

  // tags a BIST pattern can leave
  bit [15:0] pattern_tags[] = '{16'h0000, 16'hffff, 16'h5555, 16'haaaa};

  task automatic pattern_lookups();
    bit [23:0] group[$];
    foreach (pattern_tags[index])
      for (int set = 0; set < 16; set++)
        for (int bank = 0; bank < 4; bank++)
          group.push_back(make_id(bank, set, pattern_tags[index]));
    push_alternating(group);
    drain();
  endtask

  task automatic start_up(bit set_base = 1);
    wait_open();
    if (set_base)
      program_base(DESC_BASE);
  endtask

  // counters against the events seen
  task automatic check_counters(bit exact_misses = 1, bit no_bounces = 0);
    bit [31:0] value[COUNTERS];
    longint    prefetch_top = kinds_accepted[1] + kinds_accepted[3];
    for (int index = 0; index < COUNTERS; index++)
      reg_read(REG_COUNTERS + 12'(4 * index), value[index]);
    foreach (value[index])
      $display("counter %-20s %0d (bench %0d)", counter_name(index), value[index], counted[index]);
    foreach (value[index])
      if ((index == CNT_LOOKUPS || index == CNT_RESPONSES || index == CNT_SWAPS || index == CNT_SECTORS
           || (index == CNT_MISSES && exact_misses)) && value[index] != 32'(counted[index]))
        fail($sformatf("%s reads %0d, the bench saw %0d", counter_name(index), value[index], counted[index]));
    if (!exact_misses && (value[CNT_MISSES] < counted[CNT_MISSES]
                          || value[CNT_MISSES] > counted[CNT_MISSES] + counted[CNT_SWAPS]))
      fail($sformatf("CNT_MISSES reads %0d, outside %0d to %0d", value[CNT_MISSES], counted[CNT_MISSES],
                     counted[CNT_MISSES] + counted[CNT_SWAPS]));
    if (no_bounces && value[CNT_BOUNCES] != 0)
      fail($sformatf("CNT_BOUNCES reads %0d with no contention", value[CNT_BOUNCES]));
    if (value[CNT_PREFETCHES] + value[CNT_PREFETCH_DROPS] > prefetch_top)
      fail($sformatf("%0d prefetches and %0d drops from %0d kind-1 and kind-3 requests", value[CNT_PREFETCHES],
                     value[CNT_PREFETCH_DROPS], prefetch_top));
    if (value[CNT_PRED_PORT_SKIPS] > kinds_accepted[0] + kinds_accepted[1] + kinds_accepted[2]
        || value[CNT_PRED_ROW_SKIPS] > kinds_accepted[0] + kinds_accepted[1] + kinds_accepted[2])
      fail("predictor skips exceed the requests that read it");
    if (value[CNT_DROPS] < drops_lowest || value[CNT_DROPS] > counted[CNT_SWAPS])
      fail($sformatf("CNT_DROPS reads %0d, outside %0d to %0d", value[CNT_DROPS], drops_lowest, counted[CNT_SWAPS]));
  endtask

  // uncontended hits on known entries
  task automatic timed_burst(longint length = 200);
    longint    mark = hits_timed;
    bit [23:0] kept[4][$];
    drain();
    foreach (pool[bank]) begin
      kept[bank] = pool[bank];
      pool[bank] = pool[bank].find(id) with (surely_cached(id, cycle));
      if (pool[bank].size() == 0)
        foreach (delivered[key])
          if (bank_of(24'(key)) == bank && pool[bank].size() < 32 && surely_cached(24'(key), cycle))
            pool[bank].push_back(24'(key));
    end
    foreach (pool[bank])
      if (pool[bank].size() == 0) begin
        fail($sformatf("no instance of bank %0d is known to be cached for the timed burst", bank));
        return;
      end
    u_port0.rotate = 1;
    u_port1.rotate = 1;
    u_port0.stream = HITS;
    u_port1.stream = HITS;
    cycles(length);
    drain();
    foreach (pool[bank])
      pool[bank] = kept[bank];
    if (hits_timed - mark < length)
      fail($sformatf("only %0d hits of a %0d-cycle burst were timed as uncontended", hits_timed - mark, length));
  endtask

  // TESTS

  // WORKLOAD

  localparam longint WORKLOAD_WINDOW = 4000;

  task automatic test_workload();
    longint first;
    longint taken;
    longint timed;
    watchdog = 20000;
    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    start_up();
    warm_pool(2);
    counters_reset();
    u_port0.rotate = 1;
    u_port1.rotate = 1;
    u_port0.stream = HITS;
    u_port1.stream = HITS;
    cycles(64);
    first = u_port0.accepted + u_port1.accepted;
    timed = hits_timed;
    cycles(WORKLOAD_WINDOW);
    taken = u_port0.accepted + u_port1.accepted - first;
    timed = hits_timed - timed;
    drain();
    $display("lookups in the %0d-cycle window %0d, of which %0d answered as uncontended hits at 7 cycles",
             WORKLOAD_WINDOW, taken, timed);
    $display("FIGURE lookups_per_kcycle %0.1f", taken * 1000.0 / WORKLOAD_WINDOW);
    if (taken * 1000 < 1990 * WORKLOAD_WINDOW)
      fail($sformatf("%0d lookups in %0d cycles, below 1990 per 1000", taken, WORKLOAD_WINDOW));
    check_counters(1, 1);
  endtask

  // FILL STREAM

  localparam longint FILL_START = 2500;
  localparam longint FILL_WINDOW = 24000;
  localparam int     FILL_ROUND_TRIP = 28;

  // Both ports present a new instance in every cycle, at a bank and set drawn for each, so that the
  // banks fill unevenly. Consecutive IDs would walk round the banks and hide that.
  task automatic test_fill_stream();
    longint first;
    longint returned;
    longint answers;
    longint waited;
    watchdog = 40000;
    u_l2.latency_min = FILL_ROUND_TRIP;
    u_l2.latency_max = FILL_ROUND_TRIP;
    start_up();
    counters_reset();
    u_port0.scatter = 1;
    u_port1.scatter = 1;
    u_port0.stream = FRESH;
    u_port1.stream = FRESH;
    cycles(FILL_START);
    first = counted[CNT_SECTORS];
    answers = counted[CNT_RESPONSES];
    waited = latency_sum;
    u_l2.occupancy_clear();
    cycles(FILL_WINDOW);
    returned = counted[CNT_SECTORS] - first;
    answers = counted[CNT_RESPONSES] - answers;
    waited = latency_sum - waited;
    $display("L2 sectors returned in the %0d-cycle window %0d, round trip %0d cycles", FILL_WINDOW, returned,
             FILL_ROUND_TRIP);
    $display("window averages: %0.1f L2 requests out, %0.1f credits held, request presented in %0.1f%% of cycles",
             u_l2.sum_in_flight * 1.0 / FILL_WINDOW, u_l2.sum_credits * 1.0 / FILL_WINDOW,
             u_l2.request_cycles * 100.0 / FILL_WINDOW);
    $display("window averages: %0.3f misses answered per cycle, %0.1f cycles per miss, %0.1f misses open per bank",
             answers * 1.0 / FILL_WINDOW, waited * 1.0 / answers, waited * 0.25 / FILL_WINDOW);
    drain();
    u_port0.scatter = 0;
    u_port1.scatter = 0;
    $display("FIGURE return_sectors_per_kcycle %0.1f", returned * 1000.0 / FILL_WINDOW);
    if (returned * 1000 < 950 * FILL_WINDOW)
      fail($sformatf("%0d sectors in %0d cycles, below 950 per 1000", returned, FILL_WINDOW));
    check_counters(1, 0);
    timed_burst();
  endtask

  // REPLAY

  task automatic wait_request(bit [23:0] id);
    longint waited = 0;
    while (!requested.exists(int'(id)) && waited < 300) begin
      @(posedge rt_clk);
      waited++;
    end
    if (waited >= 300)
      fail($sformatf("no descriptor request for %h", id));
  endtask

  function automatic longint fetches(bit [23:0] id);
    return u_l2.descriptors_of.exists(int'(id)) ? u_l2.descriptors_of[int'(id)] : 0;
  endfunction

  task automatic expect_fetches(bit [23:0] id, longint count, string what);
    if (fetches(id) != count)
      fail($sformatf("%s: instance %h fetched %0d times, expected %0d", what, id, fetches(id), count));
  endtask

  task automatic push_alternating(bit [23:0] ids[$], int first_port = 0);
    foreach (ids[index])
      if ((index + first_port) % 2 == 0)
        u_port0.push(0, ids[index]);
      else
        u_port1.push(0, ids[index]);
  endtask

  // In a quiet cache every miss of a group reaches L2 within a few cycles, whatever its place in the bank.
  task automatic expect_requests(bit [23:0] ids[$], longint limit, string what);
    longint from = cycle;
    int     missing = ids.size();
    while (missing > 0 && cycle - from < limit) begin
      cycles(1);
      missing = 0;
      foreach (ids[index])
        if (!requested.exists(int'(ids[index])) || requested[int'(ids[index])] < from)
          missing++;
    end
    foreach (ids[index])
      if (!requested.exists(int'(ids[index])) || requested[int'(ids[index])] < from)
        fail($sformatf("%s: no descriptor request for %h within %0d cycles", what, ids[index], limit));
  endtask

  task automatic expect_delivered(bit [23:0] ids[$], longint limit, string what);
    longint from = cycle;
    int     missing = ids.size();
    while (missing > 0 && cycle - from < limit) begin
      cycles(1);
      missing = 0;
      foreach (ids[index])
        if (!delivered.exists(int'(ids[index])))
          missing++;
    end
    foreach (ids[index])
      if (!delivered.exists(int'(ids[index])))
        fail($sformatf("%s: %h not answered within %0d cycles", what, ids[index], limit));
  endtask

  // VICTIM ORDER

  function automatic bit [23:0] plru_id(int letter, int bank, int set);
    return make_id(bank, set, 16'h3000 + letter);
  endfunction

  task automatic plru_step(int letter, longint count, string what);
    bit [23:0] group[$];
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < 4; bank++)
        group.push_back(plru_id(letter, bank, set));
    push_alternating(group, letter);
    drain();
    foreach (group[index])
      expect_fetches(group[index], count, what);
  endtask

  // Instances A to E in every set, starting from the cleared bits. The ways fill in the order 0, 2, 1, 3,
  // after which a hit on A names way 2, so E evicts B and nothing else.
  task automatic plru_order();
    for (int letter = 0; letter < 4; letter++)
      plru_step(letter, 1, "instances A to D in an untouched set");
    plru_step(0, 1, "hit on A");
    plru_step(4, 1, "E after the hit on A");
    plru_step(0, 1, "A after E");
    plru_step(2, 1, "C after E");
    plru_step(3, 1, "D after E");
    plru_step(1, 2, "B, the victim of E");

    // The ways now hold B, C, E and D. Hits on E and then B leave the high pair's bit on D's way.
    plru_step(4, 1, "hit on E");
    plru_step(1, 2, "hit on B");
    plru_step(5, 1, "F after hits on E and B");
    plru_step(4, 1, "E after F");
    plru_step(3, 2, "D, the victim of F");
  endtask

  // Sets in the state that plru_order leaves (ways B, D, E, F, bits naming F), with their neighbouring
  // sets idle. G takes F's way and is held pending while hits on E and B point the bits back at that
  // way, so H must take E's way, the partner. The second round moves G to the upper half of the
  // pending table behind misses that are answered before H.
  task automatic plru_letter(int letter, int sets[$]);
    bit [23:0] group[$];
    foreach (sets[index])
      for (int bank = 0; bank < 4; bank++)
        group.push_back(plru_id(letter, bank, sets[index]));
    push_alternating(group, letter);
  endtask

  task automatic plru_expect(int letter, int sets[$], longint count, string what);
    foreach (sets[index])
      for (int bank = 0; bank < 4; bank++)
        expect_fetches(plru_id(letter, bank, sets[index]), count, what);
  endtask

  task automatic plru_pending(int sets[$], bit behind);
    bit [23:0] ahead[$];
    if (behind) begin
      foreach (sets[index])
        for (int bank = 0; bank < 4; bank++)
          ahead.push_back(new_id(bank, 2 * index + 41));
      push_alternating(ahead);
      cycles(24);
    end
    foreach (sets[index])
      for (int bank = 0; bank < 4; bank++)
        u_l2.held[int'(plru_id(6, bank, sets[index]))] = 1;
    plru_letter(6, sets);
    cycles(30);
    if (behind)
      expect_delivered(ahead, 300, "misses ahead of G");
    plru_letter(4, sets);
    cycles(30);
    plru_letter(1, sets);
    cycles(30);
    plru_letter(7, sets);
    cycles(30);
    u_l2.held.delete();
    drain();
    plru_expect(6, sets, 1, "G, pending while the bits named its way");
    plru_expect(7, sets, 1, "H, the next miss of the set");
    plru_letter(4, sets);
    plru_letter(5, sets);
    drain();
    plru_expect(4, sets, 2, "E, the partner of G's pending way");
    plru_expect(5, sets, 2, "F, the victim of G");
  endtask

  // VICTIM AFTER NEAR TOUCHES

  // Each case has a set of its own, fresh from reset, in which A to D fill ways 0, 2, 1 and 3 and leave
  // the bits at 000. Two lookups of the set are then accepted on the two ports one or two cycles apart,
  // so the bank takes them one or two slots apart, and the victim of the second must follow the touch
  // of the first. A hit on A points the bits at B's way, and so does E's allocation of A's way.
  int victim_ports[] = '{0, 0, 1, 0, 1};
  bit victim_hits[] = '{1, 1, 1, 0, 0};
  int victim_gaps[] = '{1, 2, 1, 1, 2};

  function automatic bit [23:0] victim_id(int letter, int number);
    return make_id(number % 4, 8 * number + 3, 16'h3100 + letter);
  endfunction

  function automatic string victim_name(int letter);
    string letters = "ABCDEF";
    return letters.substr(letter, letter);
  endfunction

  // fetches of A to F once both lookups are filled and every instance has been looked up again
  function automatic int victim_fetches(int letter, bit hit);
    if (letter == 1 || letter == 0 && !hit)
      return 2;
    return letter == 5 && hit ? 0 : 1;
  endfunction

  function automatic string victim_case(int number);
    string first = "a miss of E";
    string second = "F";
    string distance = "two cycles";
    if (victim_hits[number]) begin
      first = "a hit on A";
      second = "E";
    end
    if (victim_gaps[number] == 1)
      distance = "one cycle";
    return $sformatf("%s %s after %s on port %0d", second, distance, first, victim_ports[number]);
  endfunction

  task automatic victim_pair(int number);
    int        port = victim_ports[number];
    int        gap = victim_gaps[number];
    bit [23:0] first = victim_id(victim_hits[number] ? 0 : 4, number);
    bit [23:0] second = victim_id(victim_hits[number] ? 4 : 5, number);
    lookup_on(port, first);
    cycles(gap);
    lookup_on(1 - port, second);
    drain();
    if (delivered_lookup[int'(second)] - delivered_lookup[int'(first)] != gap)
      fail($sformatf("%s: the lookups were accepted %0d cycles apart", victim_case(number),
                     delivered_lookup[int'(second)] - delivered_lookup[int'(first)]));
  endtask

  task automatic test_victim();
    bit [23:0] group[$];
    string     what;
    watchdog = 20000;
    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    start_up();

    // A to D, one fill at a time
    for (int letter = 0; letter < 4; letter++) begin
      group.delete();
      foreach (victim_gaps[number])
        group.push_back(victim_id(letter, number));
      push_alternating(group, letter);
      drain();
      foreach (group[index])
        expect_fetches(group[index], 1, "instances A to D in an untouched set");
    end

    // lookups one or two slots apart
    foreach (victim_gaps[number])
      victim_pair(number);

    // The instances that must still be cached are looked up before the evicted ones, whose refills
    // could evict them.
    for (int count = 1; count <= 2; count++) begin
      group.delete();
      foreach (victim_gaps[number])
        for (int letter = 0; letter < 6; letter++)
          if (victim_fetches(letter, victim_hits[number]) == count)
            group.push_back(victim_id(letter, number));
      push_alternating(group);
      drain();
      foreach (victim_gaps[number])
        for (int letter = 0; letter < 6; letter++)
          if (victim_fetches(letter, victim_hits[number]) == count) begin
            what = $sformatf("%s, then %s", victim_case(number), victim_name(letter));
            expect_fetches(victim_id(letter, number), count, what);
          end
    end

    warm_pool(1, 16);
    timed_burst();
  endtask

  // Both ports' lookups of six instances fill the bank's replay queue to its limit while L2 holds its
  // returns, so the highest entries hold waiters too, and every lookup must still be answered.
  task automatic deep_queue(int bank);
    bit [23:0] group[$];
    for (int index = 0; index < 6; index++)
      group.push_back(new_id(bank, 24 + index));
    u_l2.paused = 1;
    for (int round = 0; round < 8; round++)
      push_alternating(group, round);
    cycles(120);
    u_l2.paused = 0;
    drain();
    foreach (group[index])
      expect_fetches(group[index], 1, $sformatf("deep replay queue of bank %0d", bank));
  endtask

  // Lookups of one instance from both ports while L2 holds it. A miss of another instance takes the
  // next entry of port 1 and is answered, and a later lookup of the held instance takes the freed
  // entry, below an older one of the same port. One fill then makes them all ready together.
  task automatic queue_reuse(int bank);
    bit [23:0] held_id = new_id(bank, 28);
    bit [23:0] quick = new_id(bank, 29);
    u_l2.held[int'(held_id)] = 1;
    repeat (11)
      u_port0.push(0, held_id);
    cycles(24);
    repeat (6)
      u_port1.push(0, held_id);
    cycles(16);
    u_port1.push(0, quick);
    cycles(4);
    u_port1.push(0, held_id);
    expect_delivered('{quick}, 300, "queue reuse, quick instance");
    cycles(8);
    u_port1.push(0, held_id);
    cycles(16);
    u_l2.held.delete(int'(held_id));
    drain();
    expect_fetches(held_id, 1, "queue reuse, held instance");
    expect_fetches(quick, 1, "queue reuse, quick instance");
  endtask

  // Waiters of two held instances in one deep queue. Port 0's waiters of the first come first, then
  // port 1's of the first, ten of the second and one more of the first. The first's fill makes an old
  // and a young waiter of port 1 ready with the second's waiters between them.
  task automatic interleaved_wake(int bank);
    bit [23:0] early = new_id(bank, 30);
    bit [23:0] late = new_id(bank, 33);
    u_l2.held[int'(early)] = 1;
    u_l2.held[int'(late)] = 1;
    repeat (11)
      u_port0.push(0, early);
    cycles(20);
    u_port1.push(0, early);
    repeat (10)
      u_port1.push(0, late);
    u_port1.push(0, early);
    cycles(30);
    u_l2.held.delete(int'(early));
    cycles(100);
    u_l2.held.delete(int'(late));
    drain();
    expect_fetches(early, 1, "interleaved waiters, first instance");
    expect_fetches(late, 1, "interleaved waiters, second instance");
  endtask

  // The waiters of port 1 are held behind its full response register while their pending entry is
  // freed and taken by a new miss. Port 1 is released close to that miss's fill 2, so the fill frees
  // the entry again while the first of those waiters is being replayed.
  task automatic replay_during_refill(int bank, int offset);
    bit [23:0] first = new_id(bank, 31);
    bit [23:0] second = new_id(bank, 32);
    bit [23:0] stall = pool[bank][0];
    longint    waited = 0;
    u_l2.held[int'(first)] = 1;
    repeat (4)
      u_port0.push(0, first);
    cycles(12);
    repeat (6)
      u_port1.push(0, first);
    cycles(12);
    u_port1.ready_mode = HOLD;
    u_port1.push(0, stall);
    cycles(12);
    u_l2.held.delete(int'(first));
    expect_delivered('{first}, 300, "replay during a refill, first instance");
    cycles(8);

    // The second instance's root sector is held from its request, so that its release times fill 2.
    u_port0.push(0, second);
    while (!u_l2.root_open(second) && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (!u_l2.root_open(second))
      fail($sformatf("replay during a refill: no root request for %h within 300 cycles", second));
    u_l2.held[int'(second)] = 1;
    cycles(40);
    if (offset < 0) begin
      u_l2.held.delete(int'(second));
      cycles(-offset);
      u_port1.ready_mode = READY;
    end else begin
      u_port1.ready_mode = READY;
      cycles(offset);
      u_l2.held.delete(int'(second));
    end
    drain();
    expect_fetches(first, 1, $sformatf("replay during a refill at %0d, first instance", offset));
    expect_fetches(second, 1, $sformatf("replay during a refill at %0d, second instance", offset));
  endtask

  // Two misses in consecutive slots of a bank whose IDs differ in one tag bit, in both orders, and an
  // instance with that bit flipped looked up from both ports at once. Every pair has its own set.
  task automatic one_bit_pairs();
    bit [23:0] base;
    bit [23:0] other;
    bit [23:0] ids[$];
    int        pair;
    for (int bit_index = 8; bit_index < 24; bit_index++)
      for (int order = 0; order < 3; order++) begin
        pair = 3 * (bit_index - 8) + order;
        base = make_id(pair % 4, 32 + pair / 4, 16'h6000);
        other = base ^ (24'd1 << bit_index);
        u_port0.push(0, order == 0 ? base : other);
        u_port1.push(0, order == 1 ? base : other);
        if (order != 2)
          ids.push_back(base);
        ids.push_back(other);
        if (pair % 4 == 3)
          cycles(6);
        if (pair % 16 == 15)
          drain();
      end
    drain();
    foreach (ids[index])
      expect_fetches(ids[index], 1, "one-bit neighbours in consecutive slots");
  endtask

  task automatic test_replay();
    bit [23:0] id;
    bit [23:0] group[$];
    longint    mark;
    watchdog = 30000;
    u_l2.latency_min = 28;
    u_l2.latency_max = 28;
    start_up();
    plru_order();
    plru_pending('{0, 2, 4, 6, 8, 10}, 0);
    plru_pending('{12, 14, 16, 18, 20, 22}, 1);
    warm_pool(1);
    counters_reset();

    // hits under a miss
    id = new_id(1, 40);
    u_port0.push(0, id);
    wait_request(id);
    cycles(14);
    mark = hits_timed;
    for (int step = 0; step < 8; step++) begin
      if (step % 2 == 0)
        u_port0.push(0, pool[1][step]);
      else
        u_port1.push(0, pool[1][step]);
      cycles(1);
    end
    cycles(12);
    if (hits_timed - mark != 8)
      fail($sformatf("hits under a miss: %0d of 8 answered at 7 cycles", hits_timed - mark));
    drain();

    // same-cycle misses to one instance
    id = new_id(2, 41);
    u_port0.push(0, id);
    u_port1.push(0, id);
    drain();
    expect_fetches(id, 1, "same-cycle misses");

    // six waiters on one entry
    id = new_id(3, 42);
    repeat (3) begin
      u_port0.push(0, id);
      u_port1.push(0, id);
    end
    drain();
    expect_fetches(id, 1, "six waiters");

    // one-bit neighbours
    one_bit_pairs();

    // consecutive lookups of one instance
    id = new_id(0, 43);
    repeat (4)
      u_port0.push(0, id);
    drain();
    expect_fetches(id, 1, "consecutive lookups");

    // four entries woken back to back
    group = '{new_id(2, 44), new_id(2, 45), new_id(2, 46), new_id(2, 47)};
    for (int round = 0; round < 3; round++)
      push_alternating(group, round);
    drain();
    foreach (group[index])
      expect_fetches(group[index], 1, "four entries");

    // five misses to one set
    group = '{new_id(1, 48), new_id(1, 48), new_id(1, 48), new_id(1, 48), new_id(1, 48)};
    push_alternating(group);
    drain();

    // four misses to one set in consecutive slots take four ways
    for (int bank = 0; bank < 4; bank++) begin
      group = '{new_id(bank, 53), new_id(bank, 53), new_id(bank, 53), new_id(bank, 53)};
      push_alternating(group);
      expect_requests(group, 40, "four misses to one set");
      drain();
      push_alternating(group, 1);
      drain();
      foreach (group[index])
        expect_fetches(group[index], 1, "four misses to one set, looked up again");
    end

    // a full pending table
    group.delete();
    for (int index = 0; index < 12; index++)
      group.push_back(new_id(0, 16 + index));
    u_l2.paused = 1;
    push_alternating(group);
    expect_requests(group, 80, "twelve misses in one bank");
    u_l2.paused = 0;
    drain();

    // deep replay queues
    for (int bank = 0; bank < 4; bank++)
      deep_queue(bank);
    queue_reuse(1);
    interleaved_wake(2);
    for (int offset = -3; offset <= 6; offset++)
      replay_during_refill(0, offset);

    // same-cycle misses in one bank
    group = '{new_id(3, 49), new_id(3, 50)};
    push_alternating(group);
    drain();
    foreach (group[index])
      expect_fetches(group[index], 1, "same-cycle misses in one bank");

    // lookups joining a prefetch
    id = new_id(0, 51);
    u_port1.push(3, id);
    cycles(3);
    u_port0.push(0, id);
    u_port1.push(0, id);
    drain();
    expect_fetches(id, 1, "lookups after a prefetch");
    u_port0.push(3, id);
    u_port1.push(1, id);
    drain();
    expect_fetches(id, 1, "prefetch of a cached instance");

    // prefetches alone, two per cycle
    group = '{new_id(0, 54), new_id(1, 54), new_id(2, 54), new_id(3, 54)};
    foreach (group[index])
      if (index % 2 == 0)
        u_port0.push(3, group[index]);
      else
        u_port1.push(3, group[index]);
    cycles(40);
    drain();
    foreach (group[index])
      expect_fetches(group[index], 1, "prefetch of a new instance");
    push_alternating(group, 1);
    drain();
    foreach (group[index])
      expect_fetches(group[index], 1, "lookups after their prefetch");

    check_counters(1, 0);
    timed_burst();
  endtask

  // HOT BANK

  // bound from the specification
  localparam longint HOT_BANK_BOUND = 1000;

  task automatic test_hot_bank();
    bit [23:0] hot[$];
    bit [23:0] id;
    longint    blocked;
    watchdog = 20000;
    u_l2.latency_min = 20;
    u_l2.latency_max = 28;
    u_l2.any_order = 1;
    start_up();
    warm_pool(1);
    counters_reset();
    latency_worst = 0;
    latency_limit = HOT_BANK_BOUND;
    blocked = u_port0.blocked + u_port1.blocked;
    for (int step = 0; step < 1500; step++) begin
      if (u_port0.waiting() < 2 || u_port1.waiting() < 2) begin
        if (hot.size() < 6 || $urandom_range(2) == 0) begin
          hot.push_back(new_id(2, made % 16));
          if (hot.size() > 6)
            void'(hot.pop_front());
        end
        id = hot[$urandom_range(hot.size() - 1)];
        if (u_port0.waiting() <= u_port1.waiting())
          u_port0.push(0, id);
        else
          u_port1.push(0, id);
      end
      cycles(1);
    end
    drain(3000);
    $display("hot bank: worst latency %0d cycles (bound %0d), %0d request cycles held by lkpN_req_ready",
             latency_worst, HOT_BANK_BOUND, u_port0.blocked + u_port1.blocked - blocked);
    latency_limit = 4000;
    check_counters(1, 0);
    timed_burst();
  endtask

  // RESPONSE STALLS

  task automatic test_rsp_stalls();
    bit [23:0] group[$];
    longint    mark;
    longint    waited = 0;
    watchdog = 20000;
    u_l2.latency_min = 12;
    u_l2.latency_max = 28;
    u_l2.stall_percent = 10;
    u_l2.any_order = 1;
    start_up();
    warm_pool(2);
    counters_reset();

    // random stalls on both ports
    u_port0.fresh_percent = 15;
    u_port0.repeat_percent = 10;
    u_port0.kind_percent = 10;
    u_port1.fresh_percent = 15;
    u_port1.repeat_percent = 10;
    u_port1.kind_percent = 10;
    u_port0.ready_mode = STALLS;
    u_port1.ready_mode = STALLS;
    u_port0.stall_percent = 30;
    u_port1.stall_percent = 30;
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    cycles(4000);
    streams_stop();
    u_port0.ready_mode = READY;
    u_port1.ready_mode = READY;
    drain();

    // 24 waiters, ready one cycle in 12
    for (int index = 0; index < 8; index++)
      group.push_back(new_id(index % 4, 52 + index));
    repeat (3)
      foreach (group[index])
        u_port0.push(0, group[index]);
    while (u_port0.waiting() > 0)
      cycles(1);
    mark = u_port0.answered;
    u_port0.ready_mode = PULSE;
    u_port0.pulse_period = 12;
    u_port1.kind_percent = 0;
    u_port1.stream = MIXED;
    while (u_port0.answered - mark < 24 && waited < 24 * 12 + 300) begin
      cycles(1);
      waited++;
    end
    if (u_port0.answered - mark < 24)
      fail($sformatf("port 0 pulsed ready: %0d of 24 waiters answered in %0d cycles", u_port0.answered - mark,
                     waited));
    $display("24 waiters on port 0 answered in %0d cycles with ready one cycle in 12", waited);
    streams_stop();
    u_port0.ready_mode = READY;
    drain();
    check_counters(1, 0);
    timed_burst();
  endtask

  // PORT HOLD

  localparam longint HOLD_CYCLES = 10000;
  localparam longint HOLD_WINDOW = 9000;

  task automatic test_port_hold();
    longint first;
    longint delivered_in_window;
    watchdog = 30000;
    u_l2.latency_min = 16;
    u_l2.latency_max = 24;
    start_up();
    warm_pool(2);
    counters_reset();
    latency_limit = HOLD_CYCLES + 2000;

    // misses on both ports, then port 1 hits
    u_port0.ready_mode = HOLD;
    u_port0.fresh_percent = 25;
    u_port1.fresh_percent = 25;
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    cycles(300);
    u_port0.stream = IDLE;
    u_port1.rotate = 1;
    u_port1.stream = HITS;
    cycles(HOLD_CYCLES - 300 - HOLD_WINDOW);
    first = u_port1.answered;
    cycles(HOLD_WINDOW);
    delivered_in_window = u_port1.answered - first;
    u_port0.ready_mode = READY;
    drain();
    latency_limit = 4000;
    $display("port 1 responses per 1000 cycles with port 0 held: %0.1f (bound 990)",
             delivered_in_window * 1000.0 / HOLD_WINDOW);
    if (delivered_in_window * 1000 < 990 * HOLD_WINDOW)
      fail($sformatf("port 1 delivered %0d responses in %0d cycles while port 0 was held", delivered_in_window,
                     HOLD_WINDOW));
    check_counters(1, 0);
    timed_burst();
  endtask

  // SWAPS

  task automatic wait_swaps();
    longint waited = 0;
    while (!u_swap.idle() && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (!u_swap.idle())
      fail("a swap was not taken within 200 cycles");
  endtask

  task automatic lookup_on(int port, bit [23:0] id);
    if (port == 0)
      u_port0.push(0, id);
    else
      u_port1.push(0, id);
  endtask

  // Swap times after the descriptor request. With a round trip of 20 the descriptor returns at +20,
  // the root is requested near +22 and returns near +42, and fill 2 follows.
  int swap_offsets[] = '{-4, -2, 0, 1, 2, 4, 8, 16, 18, 19, 20, 21, 22, 23, 24, 26, 30, 38, 40, 41, 42, 43, 44, 45, 46,
                         48, 52, 60};

  task automatic test_swaps();
    bit [23:0] id;
    longint    count;
    longint    request;
    longint    stop;
    watchdog = 25000;
    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    start_up();
    warm_pool(1);
    counters_reset();

    // cached entry, new generation
    id = pool[0][5];
    count = fetches(id);
    u_swap.push(id, generation(id) + 8'd1);
    wait_swaps();
    u_port0.push(0, id);
    drain();
    expect_fetches(id, count + 1, "swap with a new generation");

    // cached entry, same generation
    id = pool[1][6];
    count = fetches(id);
    u_swap.push(id, generation(id));
    wait_swaps();
    u_port1.push(0, id);
    drain();
    expect_fetches(id, count, "swap with the stored generation");

    // instance neither cached nor fetched
    u_swap.push(new_id(2, 30), 8'h33);
    wait_swaps();

    // swap at each point of a miss
    foreach (swap_offsets[index]) begin
      id = new_id(index % 4, 32 + index % 32);
      lookup_on(index % 2, id);
      if (swap_offsets[index] < 0) begin
        while (u_port0.waiting() + u_port1.waiting() > 0)
          cycles(1);
        cycles(-swap_offsets[index] - 1);
        u_swap.push(id, generation(id) + 8'd1);
        wait_request(id);
      end else begin
        wait_request(id);
        cycles(swap_offsets[index]);
        u_swap.push(id, generation(id) + 8'd1);
      end
      request = requested[int'(id)];
      stop = request + 25;
      while (cycle < stop) begin
        if (cycle >= request + 18)
          lookup_on(int'(cycle % 2), id);
        cycles(1);
      end
      drain();
    end

    // two swaps during one miss
    id = new_id(1, 60);
    u_port0.push(0, id);
    wait_request(id);
    cycles(3);
    u_swap.push(id, generation(id) + 8'd1);
    u_swap.push(id, generation(id) + 8'd2);
    repeat (8) begin
      cycles(2);
      lookup_on(int'(cycle % 2), id);
    end
    drain();

    // Fills held back by probes. Misses stream into bank 2 while swaps of instances that were never
    // fetched probe it every third cycle, so fills often wait at the head of the return buffer.
    for (int step = 0; step < 900; step++) begin
      if (u_port0.waiting() < 2)
        u_port0.push(0, new_id(2));
      if (u_port1.waiting() < 2)
        u_port1.push(0, new_id(2));
      if (u_swap.queue.size() == 0)
        u_swap.push(make_id(2, step % 64, 16'h3e00 + step / 64), 8'h11);
      cycles(1);
    end
    drain();

    // swaps under mixed traffic
    u_port0.fresh_percent = 10;
    u_port0.repeat_percent = 25;
    u_port0.kind_percent = 5;
    u_port1.fresh_percent = 10;
    u_port1.repeat_percent = 25;
    u_port1.kind_percent = 5;
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    repeat (60) begin
      cycles(35);
      id = recent.size() > 0 && $urandom_range(1) ? recent[$urandom_range(recent.size() - 1)]
                                                   : pool[$urandom_range(3)][$urandom_range(63)];
      u_swap.push(id, $urandom_range(3) == 0 ? generation(id) : generation(id) + 8'd1);
    end
    drain();
    check_counters(0, 0);
    timed_burst();
  endtask

  // PREDICTOR

  // ID of a chosen bank whose hash is the counter
  function automatic bit [23:0] counter_id(bit [11:0] counter, int bank, int copy);
    bit [11:0] high = {10'(copy + 1), counter[1:0] ^ 2'(bank)};
    return {high, counter ^ high};
  endfunction

  task automatic send(int port, bit [1:0] kind, bit [11:0] counter, int bank, int copy);
    if (port == 0)
      u_port0.push(kind, counter_id(counter, bank, copy));
    else
      u_port1.push(kind, counter_id(counter, bank, copy));
  endtask

  bit prefetch_enable = 1;
  bit train_enable = 1;

  task automatic predictor_check(string name);
    bit [31:0] prefetches;
    bit [31:0] drops;
    bit [31:0] port_skips;
    bit [31:0] row_skips;
    cycles(12);
    predictor_run(prefetch_enable, train_enable);
    reg_read(REG_COUNTERS + 12'(4 * CNT_PREFETCHES), prefetches);
    reg_read(REG_COUNTERS + 12'(4 * CNT_PREFETCH_DROPS), drops);
    reg_read(REG_COUNTERS + 12'(4 * CNT_PRED_PORT_SKIPS), port_skips);
    reg_read(REG_COUNTERS + 12'(4 * CNT_PRED_ROW_SKIPS), row_skips);
    if (prefetches + drops != 32'(predicted_prefetches) || port_skips != 32'(predicted_port_skips)
        || row_skips != 32'(predicted_row_skips))
      fail($sformatf("predictor, %s: prefetches %0d + drops %0d, port skips %0d, row skips %0d; model %0d, %0d, %0d",
                     name, prefetches, drops, port_skips, row_skips, predicted_prefetches, predicted_port_skips,
                     predicted_row_skips));
  endtask

  task automatic set_ctrl(bit prefetch, bit train);
    reg_write(REG_CTRL, {30'b0, train, prefetch});
    prefetch_enable = prefetch;
    train_enable = train;
  endtask

  bit [11:0] scenario_counters[] = '{12'h010, 12'h020, 12'h820, 12'h030, 12'h040, 12'h060, 12'h061, 12'h080, 12'h09f,
                                     12'h0a0, 12'h0a5, 12'h0c0, 12'h1c0, 12'h0e0, 12'h100, 12'h120, 12'h121, 12'h140,
                                     12'h160};

  task automatic test_predictor();
    bit [23:0] warm[$];
    watchdog = 20000;
    u_l2.latency_min = 16;
    u_l2.latency_max = 16;
    start_up();

    // Every ID below is cached first, with training off, so that the lookups hit and leave E0 at the
    // edge after their acceptance, which the model assumes.
    set_ctrl(1, 0);
    foreach (scenario_counters[index])
      for (int bank = 0; bank < 4; bank++)
        for (int copy = 0; copy < 3; copy++)
          warm.push_back(counter_id(scenario_counters[index], bank, copy));
    for (int copy = 4; copy < 24; copy++)
      warm.push_back(counter_id(12'h7f0, copy % 4, copy));
    foreach (warm[index])
      pool[bank_of(warm[index])].push_back(warm[index]);
    push_alternating(warm);
    drain(6000);
    push_alternating(warm);
    drain();
    foreach (warm[index])
      if (!surely_cached(warm[index], cycle))
        fail($sformatf("predictor set-up left %h uncached", warm[index]));
    counters_reset();
    predictor_reset();
    predictor_counts_clear();
    latency_worst = 0;
    set_ctrl(1, 1);

    // distance 0, one counter
    send(0, 0, 12'h010, 0, 0);
    send(1, 0, 12'h010, 2, 1);
    cycles(6);
    send(0, 1, 12'h010, 1, 2);
    predictor_check("distance 0, one counter");

    // distance 0, two macros
    send(0, 0, 12'h020, 0, 0);
    send(1, 0, 12'h820, 1, 0);
    cycles(6);
    send(0, 1, 12'h020, 2, 1);
    cycles(4);
    send(1, 1, 12'h820, 3, 1);
    predictor_check("distance 0, two macros");

    // distances 1 and 2, one counter
    send(0, 0, 12'h030, 0, 0);
    cycles(1);
    send(1, 0, 12'h030, 1, 1);
    cycles(5);
    send(0, 2, 12'h030, 2, 2);
    cycles(5);
    send(1, 1, 12'h030, 3, 0);
    predictor_check("distance 1, one counter");
    send(0, 0, 12'h040, 0, 0);
    cycles(2);
    send(0, 0, 12'h040, 1, 1);
    cycles(5);
    send(0, 2, 12'h040, 2, 2);
    cycles(5);
    send(1, 1, 12'h040, 3, 0);
    predictor_check("distance 2, one counter");

    // distance 2, one row
    send(0, 0, 12'h060, 0, 0);
    cycles(2);
    send(1, 0, 12'h061, 1, 0);
    cycles(5);
    send(0, 1, 12'h061, 2, 1);
    cycles(4);
    send(1, 1, 12'h060, 3, 1);
    predictor_check("distance 2, one row");

    // distance 1, one row
    send(0, 0, 12'h080, 0, 0);
    cycles(1);
    send(1, 0, 12'h09f, 1, 0);
    cycles(5);
    send(0, 1, 12'h080, 2, 1);
    cycles(4);
    send(1, 1, 12'h09f, 3, 1);
    predictor_check("distance 1, one row");

    // distance 2, one row, one port
    send(0, 0, 12'h0a5, 0, 0);
    cycles(5);
    send(0, 0, 12'h0a0, 1, 0);
    cycles(2);
    send(0, 1, 12'h0a5, 2, 1);
    cycles(5);
    send(1, 1, 12'h0a5, 3, 1);
    predictor_check("distance 2, one row, one port");

    // distance 0, port 1 leaf test
    send(0, 0, 12'h1c0, 0, 0);
    cycles(5);
    send(0, 0, 12'h0c0, 1, 0);
    send(1, 1, 12'h1c0, 2, 1);
    cycles(5);
    send(1, 1, 12'h1c0, 3, 1);
    predictor_check("distance 0, leaf test on port 1");

    // chain of three updates
    send(0, 0, 12'h0e0, 0, 0);
    cycles(1);
    send(1, 0, 12'h0e0, 1, 0);
    cycles(1);
    send(0, 0, 12'h0e0, 2, 0);
    cycles(5);
    send(0, 2, 12'h0e0, 3, 0);
    cycles(5);
    send(1, 1, 12'h0e0, 0, 1);
    cycles(5);
    send(0, 2, 12'h0e0, 1, 1);
    cycles(5);
    send(1, 1, 12'h0e0, 2, 1);
    predictor_check("distance 1 and 2 chain");

    // decrements at distance 1
    send(0, 0, 12'h100, 0, 0);
    cycles(4);
    send(0, 0, 12'h100, 1, 0);
    cycles(4);
    send(0, 2, 12'h100, 2, 0);
    cycles(1);
    send(1, 2, 12'h100, 3, 0);
    cycles(5);
    send(0, 1, 12'h100, 0, 1);
    cycles(4);
    send(1, 0, 12'h100, 1, 1);
    cycles(5);
    send(0, 1, 12'h100, 2, 1);
    predictor_check("decrements at distance 1");

    // distance 0, one row or macro
    send(0, 0, 12'h120, 0, 0);
    send(1, 0, 12'h121, 1, 0);
    cycles(5);
    send(0, 1, 12'h121, 2, 1);
    cycles(4);
    send(1, 1, 12'h120, 3, 1);
    predictor_check("distance 0, one row");
    send(0, 2, 12'h140, 0, 0);
    send(1, 0, 12'h160, 2, 0);
    cycles(5);
    send(1, 1, 12'h160, 3, 1);
    predictor_check("distance 0, other row");

    // prefetch disabled
    set_ctrl(0, 1);
    send(0, 1, 12'h030, 0, 1);
    send(1, 0, 12'h030, 2, 2);
    cycles(3);
    send(0, 3, 12'h7f0, 0, 4);
    predictor_check("prefetch disabled");

    // training disabled
    set_ctrl(1, 0);
    send(0, 0, 12'h010, 0, 0);
    send(1, 0, 12'h010, 2, 1);
    cycles(3);
    send(0, 2, 12'h020, 0, 0);
    cycles(5);
    send(1, 1, 12'h020, 1, 2);
    predictor_check("training disabled");

    // prefetch queue overflow
    set_ctrl(1, 1);
    for (int copy = 4; copy < 14; copy++) begin
      send(0, 3, 12'h7f0, copy % 4, copy);
      send(1, 3, 12'h7f0, (copy + 10) % 4, copy + 10);
      cycles(1);
    end
    predictor_check("prefetch queue overflow");

    if (latency_worst != HIT_LATENCY)
      fail($sformatf("a predictor lookup took %0d cycles, so its read edge is not the modelled one", latency_worst));
    drain();
    check_counters(1, 1);
    timed_burst();
  endtask

  // RESETS

  function automatic string outcome(ahb_result_t result);
    if (result.aborted)
      return "aborted";
    if (result.error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic wait_data_phase();
    longint waited = 0;
    while (!(u_ahb.data_busy && !ahb_hreadyout) && waited < 100) begin
      @(posedge hclk);
      waited++;
    end
    if (waited >= 100)
      fail("no stretched AHB data phase to reset into");
  endtask

  // The front end raises its request at the edge at which the data phase is seen stretched, and the rt
  // side performs the write three rt_clk edges later. The pulse falls just after that edge and is the
  // shortest allowed, three edges, so it ends long before the acknowledge has come back and the request
  // has fallen. Whatever the outcome, the write must be undone and never performed again.
  task automatic pulse_in_write(bit [11:0] address, bit [31:0] data);
    ahb_result_t result;
    int          open;
    int          first;
    drain();
    u_ahb.strict = 0;
    open = u_ahb.post(1, address, data);
    wait_data_phase();
    cycles(3);
    #0.3ns;
    rt_rst_n = 0;
    repeat (3)
      @(posedge rt_clk);
    #0.25ns;
    rt_rst_n = 1;
    first = u_ahb.post(0, address == REG_BIST_CTRL ? REG_BIST_STATUS : address, 0);
    u_ahb.collect(open, result);
    if (result.aborted)
      fail($sformatf("the write to %h under a one-cycle rt_rst_n was aborted", address));
    $display("write to %h under a one-cycle rt_rst_n: %s", address, outcome(result));
    u_ahb.collect(first, result);
    $display("first read after the pulse: %s, data %h", outcome(result), result.data);
    if (result.aborted || (!result.error && result.data != 0))
      fail($sformatf("the first read after a pulse in a write to %h: %s, data %h", address, outcome(result),
                     result.data));
    wait_open();
    u_ahb.strict = 1;
    for (int count = 0; count < 300; count++) begin
      if (!(lkp0_req_ready && lkp1_req_ready && swap_ready) || bist_done !== 0) begin
        fail($sformatf("admission closed or bist_done high after a pulse in a write to %h", address));
        break;
      end
      cycles(1);
    end
    reg_expect(REG_BIST_STATUS, 0);
    reg_expect(REG_DESC_BASE_LO, 0);
    reg_expect(REG_DESC_BASE_HI, 0);
  endtask

  task automatic test_resets();
    bit [23:0]   group[$];
    ahb_result_t result;
    int        number;
    int        open;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    longint    mark;
    watchdog = 20000;
    u_l2.latency_min = 16;
    u_l2.latency_max = 24;
    start_up();
    warm_pool(1);
    counters_reset();
    u_port0.fresh_percent = 20;
    u_port0.kind_percent = 10;
    u_port1.fresh_percent = 20;
    u_port1.kind_percent = 10;

    // rt_rst_n inside a write
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    cycles(300);
    u_ahb.strict = 0;
    open = u_ahb.post(1, REG_CTRL, 0);
    wait_data_phase();
    #0.3ns;
    rt_rst_n = 0;
    u_ahb.collect(open, result);
    if (result.aborted)
      fail("the access open at rt_rst_n was aborted");
    repeat (6)
      @(posedge hclk);
    u_ahb.access(0, REG_ID, 0, value, error, aborted);
    if (!error)
      fail("an access inside the rt_clk reset ended without ERROR");
    u_swap.push(pool[2][3], generation(pool[2][3]) + 8'd1);
    cycles(40);

    // accesses right after the release
    @(posedge rt_clk);
    #0.25ns;
    rt_rst_n = 1;
    number = u_ahb.post(1, REG_CTRL, 1);
    u_ahb.collect(number, result);
    $display("first write after rt_rst_n: %s after %0d wait states", outcome(result), result.wait_states);
    cycles(200);
    streams_stop();
    drain();
    pattern_lookups();
    reg_expect(REG_CTRL, result.error ? CTRL_RESET : 1);
    u_ahb.strict = 1;
    check_counters(1, 0);
    program_base(DESC_BASE);
    reg_write(REG_CTRL, CTRL_RESET);

    // hresetn inside a write
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    cycles(200);
    u_ahb.strict = 0;
    open = u_ahb.post(1, REG_CTRL, 2);
    wait_data_phase();
    #0.3ns;
    hresetn = 0;
    mark = u_port0.accepted + u_port1.accepted + u_port0.answered + u_port1.answered;
    repeat (6)
      @(posedge hclk);
    if (u_port0.accepted + u_port1.accepted + u_port0.answered + u_port1.answered == mark)
      fail("lookup traffic stopped while hresetn was low");
    @(negedge hclk);
    hresetn = 1;
    number = u_ahb.post(1, REG_CTRL, 1);
    u_ahb.collect(open, result);
    $display("write open at hresetn: %s", outcome(result));
    u_ahb.collect(number, result);
    $display("first write after hresetn: %s after %0d wait states", outcome(result), result.wait_states);
    if (result.error || result.aborted)
      fail("the first access after hresetn was not performed");

    // hresetn inside a read
    open = u_ahb.post(0, REG_COUNTERS, 0);
    wait_data_phase();
    #0.3ns;
    hresetn = 0;
    repeat (3)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    u_ahb.collect(open, result);
    u_ahb.strict = 1;
    reg_expect(REG_ID, ID_VALUE);
    cycles(200);
    streams_stop();
    drain();
    reg_expect(REG_CTRL, 1);
    check_counters(1, 0);
    reg_write(REG_CTRL, CTRL_RESET);

    // L2 partner leaving reset 40 cycles after the cache, which is still ahead of the credit pulses
    u_l2.release_lag = 40;
    #0.3ns;
    rt_rst_n = 0;
    cycles(10);
    @(posedge rt_clk);
    #0.25ns;
    rt_rst_n = 1;
    start_up();
    cycles(10);
    if (u_l2.pulses != 8 || u_l2.credits != 8)
      fail($sformatf("L2 released 40 cycles late counted %0d credit pulses and holds %0d credits", u_l2.pulses,
                     u_l2.credits));
    u_l2.release_lag = 0;
    group.delete();
    for (int index = 0; index < 64; index++)
      group.push_back(new_id(index % 4));
    push_alternating(group);
    drain();
    check_counters(1, 0);

    // one-cycle rt_rst_n pulses inside writes
    pulse_in_write(REG_BIST_CTRL, 1);
    pulse_in_write(REG_DESC_BASE_LO, 32'h7654_3200);
    program_base(DESC_BASE);
    group.delete();
    foreach (pool[bank])
      for (int index = 0; index < 16; index++)
        group.push_back(pool[bank][index]);
    push_alternating(group);
    drain();
    timed_burst();
  endtask

  // AHB

  bit [11:0] reset_addresses[] = '{REG_ID, REG_CTRL, REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_BIST_CTRL,
                                   REG_BIST_STATUS, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI, REG_BIST_CYCLES,
                                   REG_COUNTER_CLEAR, 12'h024, 12'h038, 12'h06c, 12'h070, 12'h400, 12'hffc};
  bit [31:0] write_patterns[] = '{32'hffff_fffe, 32'h5a5a_5a5a, 32'h0};

  // Writable fields and ignored writes. Bit 0 of the patterns is clear so that BIST_CTRL starts no run.
  task automatic write_readback();
    foreach (write_patterns[pattern])
      foreach (reset_addresses[index]) begin
        reg_write(reset_addresses[index], write_patterns[pattern]);
        reg_expect(reset_addresses[index], write_patterns[pattern] & writable_bits(reset_addresses[index])
                                           | reset_value(reset_addresses[index]) & ~writable_bits(reset_addresses[index]));
      end
  endtask

  task automatic test_ahb();
    ahb_result_t result;
    int        number[$];
    bit [31:0] value;
    watchdog = 20000;
    start_up(0);

    // reset values
    foreach (reset_addresses[index])
      reg_expect(reset_addresses[index], reset_value(reset_addresses[index]));
    for (int index = 0; index < COUNTERS; index++)
      reg_expect(REG_COUNTERS + 12'(4 * index), 0);

    write_readback();

    // With hclk at exactly twice the rt_clk period every access meets the same phase, so the readback
    // is repeated with hclk 5% slow.
    hclk_period_ns = 2.1;
    write_readback();
    hclk_period_ns = 2.0;

    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 32'h3);
    if (bist_done !== 0)
      fail("a BIST_CTRL write with bit 0 clear started a run");

    // byte and halfword writes
    void'(u_ahb.post(1, REG_CTRL, 32'h0000_0001, 3'b000));
    reg_expect(REG_CTRL, 1);
    void'(u_ahb.post(1, REG_DESC_BASE_HI, 32'h0000_0012, 3'b001));
    reg_expect(REG_DESC_BASE_HI, 32'h12);

    // back-to-back transfers
    number.push_back(u_ahb.post(1, REG_CTRL, 2, 3'b010, 1, 2'b10, 1));
    number.push_back(u_ahb.post(0, REG_CTRL, 0, 3'b010, 1, 2'b10, 1));
    number.push_back(u_ahb.post(0, REG_ID, 0, 3'b010, 1, 2'b10, 1));
    number.push_back(u_ahb.post(1, REG_DESC_BASE_LO, 32'h4000_0000, 3'b010, 1, 2'b10, 1));
    number.push_back(u_ahb.post(0, REG_DESC_BASE_LO, 0, 3'b010, 1, 2'b10, 1));
    number.push_back(u_ahb.post(0, 12'h024, 0, 3'b010, 1, 2'b10, 1));
    foreach (number[index]) begin
      u_ahb.collect(number[index], result);
      value = index == 1 ? 2 : index == 2 ? ID_VALUE : index == 4 ? 32'h4000_0000 : 0;
      if (result.error || (index != 0 && index != 3 && result.data != value))
        fail($sformatf("back-to-back transfer %0d: error %0d, data %h, expected %h", index, result.error, result.data,
                       value));
    end
    desc_base = DESC_BASE;

    // IDLE, BUSY and unselected transfers
    void'(u_ahb.post(1, REG_CTRL, 0, 3'b010, 0));
    void'(u_ahb.post(1, REG_CTRL, 0, 3'b010, 1, 2'b00));
    void'(u_ahb.post(1, REG_CTRL, 0, 3'b010, 1, 2'b01));
    reg_expect(REG_CTRL, 2);
    reg_write(REG_CTRL, CTRL_RESET);
    reg_expect(REG_BIST_STATUS, 0);

    // counters under traffic
    warm_pool(1, 16);
    counters_reset();
    u_port0.fresh_percent = 15;
    u_port0.repeat_percent = 10;
    u_port0.kind_percent = 15;
    u_port1.fresh_percent = 15;
    u_port1.repeat_percent = 10;
    u_port1.kind_percent = 15;
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    repeat (3) begin
      cycles(200);
      u_swap.push(recent[0], generation(recent[0]) + 8'd1);
    end
    drain();
    reg_write(REG_COUNTERS, 0);
    check_counters(0, 0);
    counters_reset();
    for (int index = 0; index < COUNTERS; index++)
      reg_expect(REG_COUNTERS + 12'(4 * index), 0);
    timed_burst();
    check_counters(1, 1);
  endtask

  // BIST

  task automatic test_bist();
    longint requested_at;
    longint closed_from;
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] fail_low;
    bit [31:0] fail_high;
    watchdog = 30000;
    u_l2.latency_min = 16;
    u_l2.latency_max = 24;
    start_up();
    warm_pool(1);
    counters_reset();
    reg_expect(REG_BIST_STATUS, 0);
    u_port0.fresh_percent = 10;
    u_port0.repeat_percent = 10;
    u_port0.kind_percent = 10;
    u_port1.fresh_percent = 10;
    u_port1.repeat_percent = 10;
    u_port1.kind_percent = 10;
    u_port0.stream = MIXED;
    u_port1.stream = MIXED;
    cycles(200);

    // run started under traffic
    requested_at = cycle;
    epoch_edge = cycle;
    reg_write(REG_BIST_CTRL, 1);
    cycles(4);
    closed_from = cycle;
    reg_expect(REG_BIST_STATUS, 32'h4);
    reg_expect(REG_BIST_CTRL, 1);
    cycles(1000);
    reg_write(REG_BIST_CTRL, 1);
    while (bist_done_rise < 0 && cycle - requested_at < 20000)
      cycles(1);
    if (bist_done_rise < 0)
      fail("bist_done did not rise within 20000 cycles of the BIST_CTRL write");
    else if (last_accept > closed_from && last_accept < bist_done_rise)
      fail($sformatf("a request was accepted at %0d, while BIST ran", last_accept));
    $display("bist_done rose %0d cycles after the BIST_CTRL write", bist_done_rise - requested_at);
    predictor_reset();
    cycles(100);

    // results
    reg_read(REG_BIST_STATUS, status);
    reg_read(REG_BIST_FAIL_LO, fail_low);
    reg_read(REG_BIST_FAIL_HI, fail_high);
    $display("BIST_RESULT BIST_STATUS %h BIST_FAIL_HI %h BIST_FAIL_LO %h bist_done %b bist_fail %b", status,
             fail_high, fail_low, bist_done, bist_fail);
    if (status !== 1)
      fail($sformatf("register %h reads %h, expected %h", REG_BIST_STATUS, status, 32'h1));
    if (fail_low !== 0 || fail_high !== 0)
      fail($sformatf("BIST_FAIL reads %h_%h, expected 0", fail_high, fail_low));
    reg_read(REG_BIST_CYCLES, value);
    $display("BIST_CYCLES %0d", value);
    if (value < 5184 || value > 20000)
      fail($sformatf("BIST_CYCLES reads %0d, outside 5184 to 20000", value));
    if (bist_done !== 1 || bist_fail !== 0)
      fail($sformatf("after BIST bist_done is %b and bist_fail %b", bist_done, bist_fail));
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_DESC_BASE_LO, DESC_BASE[31:0]);

    // traffic after the run
    cycles(500);
    drain();
    pattern_lookups();
    check_counters(1, 0);

    // second run without a reset
    bist_with_faults(0, 0, "a second run");
    pattern_lookups();

    // rt_rst_n inside a run
    reg_write(REG_BIST_CTRL, 1);
    cycles(400);
    #0.3ns;
    rt_rst_n = 0;
    cycles(20);
    #0.3ns;
    rt_rst_n = 1;
    start_up();
    reg_expect(REG_BIST_STATUS, 0);
    reg_expect(REG_BIST_FAIL_LO, 0);
    reg_expect(REG_BIST_FAIL_HI, 0);
    if (bist_done !== 0)
      fail("bist_done is high after rt_rst_n ended a run");
    pattern_lookups();
    timed_burst();
  endtask

  // BANK PORTS

  localparam bit [2:0]   BANK_LOOKUP = 3'd0;
  localparam bit [2:0]   BANK_REPLAY = 3'd1;
  localparam bit [2:0]   BANK_PREFETCH = 3'd2;
  localparam bit [2:0]   BANK_FILL1 = 3'd3;
  localparam bit [2:0]   BANK_FILL2 = 3'd4;
  localparam bit [2:0]   BANK_SWAP = 3'd5;
  localparam bit [2:0]   BANK_CANCEL = 3'd6;
  localparam bit [1:0]   BANK_HIT = 2'd0;
  localparam bit [1:0]   BANK_QUEUED = 2'd1;
  localparam bit [447:0] BANK_FILL_IDLE = {7{64'hdead_beef_0bad_f00d}};

  typedef struct {
    longint     due;
    bit [1:0]   status;
    bit         port;
    bit [23:0]  id;
    bit [1:0]   kind;
    bit [15:0]  ray_tag;
    bit         replay;
    bit [703:0] data;
  } bank_result_t;

  typedef struct {
    bit [23:0] id;
    bit [3:0]  pend;
    bit        prefetch;
  } bank_miss_t;

  longint       bank_now = 0;           // cycles of the bank's sequence
  bit           bank_judged = 0;
  bank_result_t bank_results[$];
  bank_miss_t   bank_misses[$];
  bank_miss_t   bank_miss_last;
  bit           bank_miss_held = 0;
  bit [4:0]     bank_entry = 0;         // replay entry of the latest result
  bit           bank_lost = 0;          // a lookup was discarded by rst_n
  bit [23:0]    bank_lost_id = 0;
  bit [15:0]    bank_lost_tag = 0;
  int           bank_checked = 0;       // results and misses compared

  function automatic void bank_observe();
    bank_result_t expected;
    if (!bank_judged)
      return;
    if (bank_results.size() > 0 && bank_results[0].due == bank_now) begin
      expected = bank_results.pop_front();
      if (bank_res_valid !== 1 || bank_res_status !== expected.status || bank_res_port !== expected.port
          || bank_res_id !== expected.id || bank_res_kind !== expected.kind || bank_res_ray_tag !== expected.ray_tag
          || bank_res_replay !== expected.replay)
        fail({$sformatf("bank result: valid %b status %0d port %0d id %h kind %0d ray tag %h replay %b",
                        bank_res_valid, bank_res_status, bank_res_port, bank_res_id, bank_res_kind, bank_res_ray_tag,
                        bank_res_replay),
              $sformatf(", expected status %0d port %0d id %h kind %0d ray tag %h replay %b", expected.status,
                        expected.port, expected.id, expected.kind, expected.ray_tag, expected.replay)});
      else if (expected.status == BANK_HIT && bank_res_data !== expected.data)
        fail($sformatf("bank result for %h: res_data is not the filled entry", expected.id));
      bank_entry = bank_res_entry;
      bank_checked++;
    end else if (bank_res_valid !== 0)
      fail("bank res_valid high with no result due");

    // The reset takes the lookup's fields with it, whether res_valid is high or not.
    if (bank_lost && (bank_res_id === bank_lost_id || bank_res_ray_tag === bank_lost_tag))
      fail($sformatf("bank res_id %h, res_ray_tag %h after rst_n discarded the lookup of %h", bank_res_id,
                     bank_res_ray_tag, bank_lost_id));

    if (bank_miss_held && (bank_miss_valid !== 1 || bank_miss_id !== bank_miss_last.id
                           || bank_miss_pend !== bank_miss_last.pend || bank_miss_prefetch !== bank_miss_last.prefetch))
      fail("bank miss changed while miss_ready was low");
    if (bank_full_pend !== 0 || bank_full_replay !== 0)
      fail($sformatf("bank full_pend %b, full_replay %b with at most two pending entries", bank_full_pend,
                     bank_full_replay));
    if (bank_bist_done !== 0 || bank_bist_fail !== 0)
      fail($sformatf("bank bist_done %b, bist_fail %h with no BIST run", bank_bist_done, bank_bist_fail));
  endfunction

  // The handshake of the ending cycle is taken with its final inputs, then the inputs fall back to idle at
  // the negative edge and the outputs of the new cycle are checked.
  task automatic bank_step();
    bank_miss_t miss = '{bank_miss_id, bank_miss_pend, bank_miss_prefetch};
    if (bank_judged && bank_rst_n && bank_miss_valid === 1 && bank_miss_ready)
      bank_misses.push_back(miss);
    bank_miss_held = bank_judged && bank_rst_n && bank_miss_valid === 1 && !bank_miss_ready;
    bank_miss_last = miss;
    @(negedge rt_clk);
    bank_now++;
    bank_cmd_valid = 0;
    bank_cmd_op = 0;
    bank_cmd_id = 0;
    bank_cmd_kind = 0;
    bank_cmd_ray_tag = 0;
    bank_cmd_port = 0;
    bank_cmd_pend = 0;
    bank_cmd_gen = 0;
    bank_fill_data = BANK_FILL_IDLE;
    bank_ack_valid = 0;
    bank_ack_delivered = 0;
    bank_ack_entry = 0;
    bank_observe();
  endtask

  task automatic bank_command(bit [2:0] op, bit [23:0] id, bit port = 0, bit [1:0] kind = 0, bit [15:0] ray_tag = 0,
                              bit [3:0] pend = 0, bit [7:0] gen = 0);
    if (bank_busy !== 0)
      fail("bank command while busy");
    bank_cmd_valid = 1;
    bank_cmd_op = op;
    bank_cmd_id = id;
    bank_cmd_kind = kind;
    bank_cmd_ray_tag = ray_tag;
    bank_cmd_port = port;
    bank_cmd_pend = pend;
    bank_cmd_gen = gen;
    bank_step();
  endtask

  task automatic bank_lookup(bit port, bit [1:0] kind, bit [23:0] id, bit [15:0] ray_tag, bit [1:0] status,
                             bit [703:0] data = 0);
    bank_results.push_back('{bank_now + 4, status, port, id, kind, ray_tag, 1'b0, data});
    bank_command(BANK_LOOKUP, id, port, kind, ray_tag);
  endtask

  // Waits for the port's replay_valid, replays and returns in the cycle of the result.
  task automatic bank_replay(bit port, bit [1:0] kind, bit [23:0] id, bit [15:0] ray_tag, bit [1:0] status,
                             bit [703:0] data = 0);
    for (int waited = 0; bank_replay_valid[port] !== 1; waited++) begin
      if (waited == 8) begin
        fail($sformatf("bank replay_valid[%0d] low with the lookup of %h ready", port, id));
        return;
      end
      bank_step();
    end
    bank_results.push_back('{bank_now + 4, status, port, id, kind, ray_tag, 1'b1, data});
    bank_command(BANK_REPLAY, 0, port);
    repeat (3)
      bank_step();
  endtask

  // ack of the latest replay result, in the cycle after it
  task automatic bank_ack(bit delivered);
    bank_step();
    bank_ack_valid = 1;
    bank_ack_delivered = delivered;
    bank_ack_entry = bank_entry;
    bank_step();
  endtask

  // FILL1 and FILL2 of an entry. The root stays on fill_data for the caller's next cycle.
  task automatic bank_fill(bit [23:0] id, bit [7:0] generation, bit [3:0] pend);
    bit [703:0] entry = entry_image(id, generation);
    bank_command(BANK_FILL1, id, 0, 0, 0, pend);
    bank_fill_data = entry[447:0];
    bank_step();
    bank_command(BANK_FILL2, id, 0, 0, 0, pend, generation);
    bank_fill_data = {BANK_FILL_IDLE[447:256], entry[703:448]};
  endtask

  task automatic bank_take_miss(bit [23:0] id, bit [3:0] pend, bit prefetch);
    bank_miss_t miss;
    for (int waited = 0; bank_misses.size() == 0; waited++) begin
      if (waited == 12) begin
        fail($sformatf("bank sent no miss for %h", id));
        return;
      end
      bank_step();
    end
    miss = bank_misses.pop_front();
    bank_checked++;
    if (miss.id !== id || miss.pend !== pend || miss.prefetch !== prefetch)
      fail($sformatf("bank miss id %h pend %0d prefetch %b, expected id %h pend %0d prefetch %b", miss.id, miss.pend,
                     miss.prefetch, id, pend, prefetch));
  endtask

  task automatic bank_no_miss(int count, string what);
    repeat (count)
      bank_step();
    if (bank_misses.size() != 0) begin
      fail($sformatf("bank sent a miss for %h after %s", bank_misses[0].id, what));
      bank_misses.delete();
    end
  endtask

  // rst_n low for the given number of edges, then the tag sweep, with busy high for exactly 64 cycles
  task automatic bank_reset(int edges);
    bank_rst_n = 0;
    bank_results.delete();
    repeat (edges)
      bank_step();
    bank_rst_n = 1;
    bank_judged = 1;
    for (int count = 0; count < 64; count++) begin
      if (bank_busy !== 1 || bank_res_valid !== 0 || bank_miss_valid !== 0 || bank_replay_valid !== 0)
        fail($sformatf("bank busy %b, res_valid %b, miss_valid %b, replay_valid %b in cycle %0d of the sweep",
                       bank_busy, bank_res_valid, bank_miss_valid, bank_replay_valid, count));
      bank_step();
    end
    if (bank_busy !== 0)
      fail("bank busy still high 64 cycles after rst_n rose");
  endtask

  task automatic bank_sequence();
    bit [23:0]  a = make_id(0, 5, 16'h3a01);
    bit [23:0]  q = make_id(0, 5, 16'h3a02);
    bit [23:0]  p = make_id(0, 9, 16'h3a03);
    bit [23:0]  lost = make_id(0, 12, 16'h3a04);
    bit [703:0] entry_a = entry_image(a, 8'h21);
    bit [703:0] entry_a2 = entry_image(a, 8'h22);
    bit [703:0] entry_p = entry_image(p, 8'h31);
    bit [4:0]   first;
    bank_step();
    bank_reset(4);

    // two misses held by miss_ready, the second lookup of a joining the first
    bank_lookup(0, 0, a, 16'h0a01, BANK_QUEUED);
    bank_lookup(1, 0, a, 16'h1a01, BANK_QUEUED);
    bank_lookup(0, 0, q, 16'h0a02, BANK_QUEUED);
    repeat (8)
      bank_step();
    bank_miss_ready = 1;
    bank_take_miss(a, 0, 0);
    bank_take_miss(q, 1, 0);
    bank_no_miss(6, "two misses");

    // fill, a lookup in the slot behind FILL2, and the replays of both ports
    bank_fill(a, 8'h21, 0);
    bank_lookup(0, 0, a, 16'h0a03, BANK_HIT, entry_a);
    bank_replay(0, 0, a, 16'h0a01, BANK_HIT, entry_a);
    bank_ack(1);
    bank_replay(1, 0, a, 16'h1a01, BANK_HIT, entry_a);
    first = bank_entry;
    bank_ack(0);
    bank_replay(1, 0, a, 16'h1a01, BANK_HIT, entry_a);
    if (bank_entry !== first)
      fail($sformatf("bank replayed a bounced result from entry %0d, not %0d", bank_entry, first));
    bank_ack(1);
    repeat (4)
      bank_step();
    if (bank_replay_valid !== 0)
      fail($sformatf("bank replay_valid %b with every result delivered", bank_replay_valid));

    // prefetch, a kind-2 lookup that joins it, and a prefetch of a cached instance
    bank_command(BANK_PREFETCH, p);
    bank_take_miss(p, 0, 1);
    bank_lookup(1, 2, p, 16'h1a02, BANK_QUEUED);
    bank_no_miss(6, "a lookup of a prefetched instance");
    bank_fill(p, 8'h31, 0);
    bank_step();
    bank_replay(1, 2, p, 16'h1a02, BANK_HIT, entry_p);
    bank_ack(1);
    bank_command(BANK_PREFETCH, p);
    bank_no_miss(8, "a prefetch of a cached instance");

    // swaps of the same and of a new generation, a cancel and a replay that misses again
    bank_command(BANK_SWAP, a, 0, 0, 0, 0, 8'h21);
    bank_step();
    bank_lookup(0, 0, a, 16'h0a04, BANK_HIT, entry_a);
    bank_command(BANK_SWAP, a, 0, 0, 0, 0, 8'h22);
    bank_step();
    bank_lookup(0, 0, a, 16'h0a05, BANK_QUEUED);
    bank_take_miss(a, 0, 0);
    bank_command(BANK_CANCEL, 0, 0, 0, 0, 0);
    bank_replay(0, 0, a, 16'h0a05, BANK_QUEUED);
    bank_take_miss(a, 0, 0);
    bank_fill(a, 8'h22, 0);
    bank_step();
    bank_replay(0, 0, a, 16'h0a05, BANK_HIT, entry_a2);
    bank_ack(1);
    bank_no_miss(4, "the refill");

    // rst_n for one edge behind a lookup, with q still pending
    bank_lost = 1;
    bank_lost_id = lost;
    bank_lost_tag = 16'h1a06;
    bank_command(BANK_LOOKUP, lost, 1, 0, 16'h1a06);
    bank_reset(1);
    bank_lost = 0;
    bank_lookup(0, 0, a, 16'h0a07, BANK_QUEUED);
    bank_take_miss(a, 0, 0);
    bank_lookup(0, 0, q, 16'h0a08, BANK_QUEUED);
    bank_take_miss(q, 1, 0);
    bank_no_miss(8, "the lookups after the reset");
    if (bank_replay_valid !== 0 || bank_results.size() != 0)
      fail($sformatf("bank replay_valid %b and %0d results missing at the end", bank_replay_valid,
                     bank_results.size()));
    $display("bank ports: %0d results and misses compared in %0d cycles", bank_checked, bank_now);
  endtask

  task automatic test_bank_ports();
    watchdog = 8000;
    fork
      bank_sequence();
      begin
        start_up();
        warm_pool(1, 16);
        timed_burst();
      end
    join
  endtask

  // BIST FAULTS

  // A BIST run with a faulty cell in each macro whose fail bit is set in faults, stuck or coupled to its
  // neighbour. The cells are armed once the engines have started and removed when bist_done rises,
  // before the top rewrites the predictor counters.
  task automatic bist_with_faults(bit [41:0] faults, bit coupled, string what);
    longint    requested_at = cycle;
    bit [31:0] value;
    reg_write(REG_BIST_CTRL, 1);
    while (bist_done !== 0 && cycle - requested_at < 2000)
      cycles(1);
    sram_coupled = coupled;
    sram_faults = faults;
    while (bist_done_rise <= requested_at && cycle - requested_at < 20000)
      cycles(1);
    sram_faults = 0;
    if (bist_done_rise <= requested_at) begin
      fail($sformatf("BIST with %s: bist_done did not rise within 20000 cycles", what));
      return;
    end
    predictor_reset();
    cycles(100);
    reg_expect(REG_BIST_STATUS, faults != 0 ? 32'h3 : 32'h1);
    reg_expect(REG_BIST_FAIL_LO, faults[31:0]);
    reg_expect(REG_BIST_FAIL_HI, {22'b0, faults[41:32]});
    reg_read(REG_BIST_CYCLES, value);
    if (value < 5184 || value > 20000)
      fail($sformatf("BIST with %s: BIST_CYCLES reads %0d, outside 5184 to 20000", what, value));
    if (bist_done !== 1 || bist_fail !== (faults != 0))
      fail($sformatf("BIST with %s: bist_done is %b and bist_fail %b", what, bist_done, bist_fail));
  endtask

  // Stuck cells in half of the macros and then in the other half, so that every fail bit is seen set
  // and then cleared by the next run, and the same with coupled cells, which only the checkerboard
  // background finds. This needs the fault models bound into the SRAM models.
  task automatic test_bist_faults();
    watchdog = 60000;
    u_l2.latency_min = 16;
    u_l2.latency_max = 24;
    start_up();
    if (fault_sites != '1)
      fail($sformatf("only the fail bits %h have an SRAM model that can take a fault", fault_sites));
    bist_with_faults(42'h155_5555_5555, 0, "stuck cells in the even macros");
    bist_with_faults(42'h2aa_aaaa_aaaa, 0, "stuck cells in the odd macros");
    bist_with_faults(42'h155_5555_5555, 1, "coupled cells in the even macros");
    bist_with_faults(42'h2aa_aaaa_aaaa, 1, "coupled cells in the odd macros");
    bist_with_faults(0, 0, "no fault");
    pattern_lookups();
    warm_pool(1, 16);
    timed_burst();
  endtask

  task automatic run_test(string test);
    case (test)
      "workload":    test_workload();
      "fill_stream": test_fill_stream();
      "replay":      test_replay();
      "hot_bank":    test_hot_bank();
      "rsp_stalls":  test_rsp_stalls();
      "port_hold":   test_port_hold();
      "swaps":       test_swaps();
      "predictor":   test_predictor();
      "resets":      test_resets();
      "ahb":         test_ahb();
      "bist":        test_bist();
      "bank_ports":  test_bank_ports();
      "victim":      test_victim();
      "bist_faults": test_bist_faults();
      default:       fail($sformatf("unknown test %s", test));
    endcase
  endtask

  typedef string names_t[$];

  function automatic names_t test_names(string text);
    names_t names;
    int     from = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(from, index - 1));
        from = index + 1;
      end
    return names;
  endfunction

  // between chained tests, which also clears the victim bits and sweeps the tags
  task automatic cache_reset();
    drain();
    #0.3ns;
    rt_rst_n = 0;
    cycles(10);
    @(posedge rt_clk);
    #0.25ns;
    rt_rst_n = 1;
    test_start = cycle;
  endtask

  // A run may chain tests, as in +test=replay,victim, and each after the first starts from rt_rst_n.
  initial begin
    string  test = "workload";
    names_t tests;
    model_init();
    void'($value$plusargs("test=%s", test));
    tests = test_names(test);
    repeat (12) @(posedge rt_clk);
    @(negedge rt_clk);
    hresetn = 1;
    rt_rst_n = 1;
    foreach (tests[index]) begin
      if (index > 0)
        cache_reset();
      run_test(tests[index]);
    end
    if (bist_fail !== 0)
      fail("bist_fail is high");
    if (hits_timed == 0)
      fail("no uncontended hit was timed in this run");
    $display("lookups %0d, responses %0d, worst latency %0d, uncontended hits timed at 7 cycles %0d",
             u_port0.accepted + u_port1.accepted, u_port0.answered + u_port1.answered, latency_worst, hits_timed);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
