package itc_ref_model;

  // RUN STATE

  longint cycle = 0;                    // rt_clk edges since time zero
  int     errors = 0;
  longint epoch_edge = -1;              // last reset or BIST event, which empties the tags

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 200) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // FORMATS

  localparam int        HIT_LATENCY = 7;
  localparam bit [39:0] DESC_BASE = 40'h12_4000_0000;
  localparam longint    NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint    OPEN_CYCLE = 70;  // ready rises in this cycle after rt_rst_n, edge 0 sampling it high

  function automatic int bank_of(bit [23:0] id);
    return int'(id[1:0]);
  endfunction

  function automatic bit [23:0] make_id(int bank, int set, int tag);
    return {16'(tag), 6'(set), 2'(bank)};
  endfunction

  // REGISTERS

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_DESC_BASE_LO  = 12'h008;
  localparam bit [11:0] REG_DESC_BASE_HI  = 12'h00C;
  localparam bit [11:0] REG_BIST_CTRL     = 12'h010;
  localparam bit [11:0] REG_BIST_STATUS   = 12'h014;
  localparam bit [11:0] REG_BIST_FAIL_LO  = 12'h018;
  localparam bit [11:0] REG_BIST_FAIL_HI  = 12'h01C;
  localparam bit [11:0] REG_BIST_CYCLES   = 12'h020;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h03C;
  localparam bit [11:0] REG_COUNTERS      = 12'h040;
  localparam bit [31:0] ID_VALUE          = 32'h4954_4301;
  localparam bit [31:0] CTRL_RESET        = 32'h0000_0003;

  typedef enum int {
    CNT_LOOKUPS, CNT_RESPONSES, CNT_MISSES, CNT_BOUNCES, CNT_PREFETCHES, CNT_PREFETCH_DROPS,
    CNT_PRED_PORT_SKIPS, CNT_PRED_ROW_SKIPS, CNT_SWAPS, CNT_DROPS, CNT_SECTORS, COUNTERS
  } counter_t;

  function automatic string counter_name(int index);
    counter_t value = counter_t'(index);
    return value.name();
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CTRL)
      return CTRL_RESET;
    return 0;
  endfunction

  function automatic bit [31:0] writable_bits(bit [11:0] address);
    case (address)
      REG_CTRL:         return 32'h0000_0003;
      REG_DESC_BASE_LO: return 32'hffff_ffc0;
      REG_DESC_BASE_HI: return 32'h0000_00ff;
      default:          return 0;
    endcase
  endfunction

  // events since the last counter clear
  longint counted[COUNTERS];
  longint kinds_accepted[4];
  longint drops_lowest = 0;             // swaps that found an entry surely in flight

  function automatic void counters_clear();
    foreach (counted[index])
      counted[index] = 0;
    foreach (kinds_accepted[kind])
      kinds_accepted[kind] = 0;
    drops_lowest = 0;
  endfunction

  typedef struct {
    bit        error;
    bit        aborted;
    bit [31:0] data;
    longint    wait_states;
  } ahb_result_t;

  // SRAM FAULTS

  bit [41:0] sram_faults = 0;           // BIST fail bits whose macro gets a faulty cell
  bit        sram_coupled = 0;          // the cell follows its neighbour instead of being stuck
  bit [41:0] fault_sites = 0;           // fail bits that a macro model has claimed

  function automatic int text_find(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  function automatic int digit_after(string text, string part);
    int index = text_find(text, part);
    if (index < 0 || index + part.len() >= text.len())
      return -1;
    index += part.len();
    return text[index] >= "0" && text[index] <= "9" ? int'(text[index] - "0") : -1;
  endfunction

  // BIST fail bit of a macro, found from the instance names in its path, which survive flattening
  function automatic int fault_site(string path);
    int bank = digit_after(path, "u_bank");
    int way = digit_after(path, "g_way[");
    int transform = digit_after(path, "g_transform[");
    int root = digit_after(path, "g_root[");
    int predictor = digit_after(path, "g_macro[");
    if (bank < 0)
      return predictor >= 0 && predictor < 2 && text_find(path, "u_pred") >= 0 ? 40 + predictor : -1;
    if (bank > 3)
      return -1;
    if (way >= 0 && way < 4)
      return 10 * bank + way;
    if (transform >= 0 && transform < 3)
      return 10 * bank + 4 + transform;
    if (root >= 0 && root < 2)
      return 10 * bank + 7 + root;
    if (text_find(path, "u_record") >= 0)
      return 10 * bank + 9;
    return -1;
  endfunction

  // MEMORY IMAGE

  function automatic bit [63:0] mix(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [511:0] sector_image(bit [39:0] address, bit [7:0] generation);
    bit [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = mix({address, generation, 8'(word), 8'h5a});
    return data;
  endfunction

  function automatic bit [7:0] initial_generation(bit [23:0] id);
    bit [63:0] hash = mix({40'h70_0000_0000, id});
    return hash[7:0];
  endfunction

  // The root pointer carries the ID and generation, so every generation has its own root sector.
  function automatic bit [39:0] root_pointer(bit [23:0] id, bit [7:0] generation);
    bit [63:0] hash = mix({32'h0071_0000, id, generation});
    return {2'b11, id, generation, hash[0], 5'b0};
  endfunction

  function automatic bit [63:0] record_word(bit [23:0] id, bit [7:0] generation);
    bit [63:0] hash = mix({32'h0072_0000, id, generation});
    return {generation, hash[15:8], hash[7:0], root_pointer(id, generation)};
  endfunction

  function automatic bit [511:0] descriptor_sector(bit [23:0] id, bit [7:0] generation);
    bit [511:0] data = sector_image({10'b0, id, 6'b0}, generation);
    data[63:0] = record_word(id, generation);
    return data;
  endfunction

  function automatic bit [511:0] root_sector(bit [39:0] address);
    return sector_image({address[39:6], 6'b0}, address[13:6]);
  endfunction

  function automatic bit [703:0] entry_image(bit [23:0] id, bit [7:0] generation);
    bit [63:0]  record = record_word(id, generation);
    bit [511:0] descriptor = descriptor_sector(id, generation);
    bit [511:0] root = root_sector({record[39:6], 6'b0});
    return {record[5] ? root[511:256] : root[255:0], descriptor[447:64], record};
  endfunction

  // DESCRIPTOR BASE

  bit [39:0] desc_base = 0;
  bit [39:0] desc_base_old = 0;
  bit        desc_base_moving = 0;      // a DESC_BASE write is under way, so both bases are legal

  function automatic bit descriptor_id(bit [39:0] address, output bit [23:0] id);
    bit [39:0] offset = address - desc_base;
    if (offset < 40'h40000000 && offset[5:0] == 0) begin
      id = offset[29:6];
      return 1;
    end
    offset = address - desc_base_old;
    if (desc_base_moving && offset < 40'h40000000 && offset[5:0] == 0) begin
      id = offset[29:6];
      return 1;
    end
    return 0;
  endfunction

  // GENERATIONS

  // A swap is posted when the new descriptor is in memory and swap_valid rises. Lookups accepted at
  // its acceptance edge or later must see its generation. It settles at the first later edge at
  // which swap_ready is high again, once its probe has been granted.
  typedef struct {
    bit [7:0] generation;
    longint   posted;
    longint   accepted;
    longint   settled;
  } swap_note_t;

  swap_note_t swaps[int][$];

  function automatic bit [7:0] generation(bit [23:0] id);
    if (swaps.exists(int'(id)) && swaps[int'(id)].size() > 0)
      return swaps[int'(id)][$].generation;
    return initial_generation(id);
  endfunction

  function automatic void swap_posted(bit [23:0] id, bit [7:0] value);
    swap_note_t note = '{value, cycle, NEVER, NEVER};
    swaps[int'(id)].push_back(note);
  endfunction

  function automatic void swap_accepted(bit [23:0] id);
    foreach (swaps[int'(id)][index])
      if (swaps[int'(id)][index].accepted == NEVER) begin
        swaps[int'(id)][index].accepted = cycle;
        return;
      end
  endfunction

  function automatic void swap_settled(bit [23:0] id);
    foreach (swaps[int'(id)][index])
      if (swaps[int'(id)][index].settled == NEVER) begin
        swaps[int'(id)][index].settled = cycle;
        return;
      end
  endfunction

  // A generation may be returned by a lookup whose life overlaps the time from its posting to the
  // acceptance of the next swap of that ID.
  function automatic bit generation_allowed(bit [23:0] id, bit [7:0] value, longint accepted, longint answered);
    bit [7:0] held = initial_generation(id);
    longint   from = -1;
    longint   ends;
    int       count = swaps.exists(int'(id)) ? swaps[int'(id)].size() : 0;
    for (int index = 0; index <= count; index++) begin
      ends = index < count ? swaps[int'(id)][index].accepted : NEVER;
      if (held == value && from <= answered && accepted < ends)
        return 1;
      if (index < count) begin
        held = swaps[int'(id)][index].generation;
        from = swaps[int'(id)][index].posted;
      end
    end
    return 0;
  endfunction

  // Returns of a descriptor requested before a swap of its ID was accepted and returned after it
  // belong to a dropped entry, so no root request may follow.
  function automatic bit dropped_by_swap(bit [23:0] id, longint requested, longint returned);
    if (swaps.exists(int'(id)))
      foreach (swaps[int'(id)][index])
        if (swaps[int'(id)][index].accepted > requested && swaps[int'(id)][index].accepted < returned)
          return 1;
    return 0;
  endfunction

  // Open L2 sectors per ID. A swap that finds one requested after the previous swap's drop window
  // surely drops an entry.
  int     l2_open[int];
  longint l2_last_request[int];

  function automatic bit swap_drops_surely(bit [23:0] id);
    longint previous = -1;
    if (!l2_open.exists(int'(id)) || l2_open[int'(id)] == 0)
      return 0;
    if (swaps.exists(int'(id)))
      foreach (swaps[int'(id)][index])
        if (swaps[int'(id)][index].accepted != NEVER && swaps[int'(id)][index].accepted < cycle)
          previous = swaps[int'(id)][index].accepted;
    return previous < 0 || l2_last_request[int'(id)] > previous + 2;
  endfunction

  // HISTORY FOR THE LATENCY CHECK

  localparam int RING = 128;

  longint   ring_edge[RING];
  bit [1:0] ring_ready_low[RING];
  bit       ring_return[RING];
  bit       ring_swap[RING];
  bit       ring_prefetch[RING];
  bit [2:0] ring_lookup[2][RING];       // {valid, bank} of a kind-0 acceptance per port

  function automatic int ring_slot(longint stamp);
    int index = int'(stamp % RING);
    if (ring_edge[index] != stamp) begin
      ring_edge[index] = stamp;
      ring_ready_low[index] = 0;
      ring_return[index] = 0;
      ring_swap[index] = 0;
      ring_prefetch[index] = 0;
      ring_lookup[0][index] = 0;
      ring_lookup[1][index] = 0;
    end
    return index;
  endfunction

  function automatic bit ring_valid(longint stamp);
    return stamp >= 0 && ring_edge[int'(stamp % RING)] == stamp;
  endfunction

  function automatic void note_ready_low(int port);
    int index = ring_slot(cycle);
    ring_ready_low[index][port] = 1;
  endfunction

  function automatic void note_return();
    int index = ring_slot(cycle);
    ring_return[index] = 1;
  endfunction

  function automatic void note_swap_busy();
    int index = ring_slot(cycle);
    ring_swap[index] = 1;
  endfunction

  // fetches and deliveries
  typedef struct {
    bit [23:0] id;
    longint    stamp;
    longint    returned;
  } request_note_t;

  longint        requested[int];
  longint        delivered[int];
  longint        delivered_lookup[int];   // acceptance edge of the lookup last delivered
  request_note_t set_requests[int][$];
  longint        set_forgotten[int];

  function automatic void note_descriptor_request(bit [23:0] id);
    request_note_t note = '{id, cycle, NEVER};
    int key = int'(id[7:0]);
    requested[int'(id)] = cycle;
    set_requests[key].push_back(note);
    if (set_requests[key].size() > 32) begin
      set_forgotten[key] = set_requests[key][0].stamp;
      void'(set_requests[key].pop_front());
    end
  endfunction

  function automatic void note_descriptor_return(bit [23:0] id);
    int key = int'(id[7:0]);
    for (int index = set_requests[key].size() - 1; index >= 0; index--)
      if (set_requests[key][index].id == id) begin
        if (set_requests[key][index].returned == NEVER)
          set_requests[key][index].returned = cycle;
        return;
      end
  endfunction

  // The entry is surely valid if the ID was delivered after its last fetch, no reset or BIST has
  // swept the tags since, and no swap of it was posted. A fetch of another ID of its set could pick
  // it as victim, unless a lookup of it accepted 16 cycles after that fetch's descriptor returned
  // still hit, because the victim's tag is written invalid within a few cycles of that return.
  function automatic bit surely_cached(bit [23:0] id, longint accepted);
    longint fetched = requested.exists(int'(id)) ? requested[int'(id)] : -1;
    longint seen;
    int     key = int'(id[7:0]);
    if (!delivered.exists(int'(id)))
      return 0;
    seen = delivered[int'(id)];
    if (seen <= fetched || seen <= epoch_edge)
      return 0;
    if (swaps.exists(int'(id)))
      foreach (swaps[int'(id)][index])
        if (swaps[int'(id)][index].posted <= accepted + 3 && swaps[int'(id)][index].settled + 8 >= seen)
          return 0;
    if (set_forgotten.exists(key) && set_forgotten[key] > fetched)
      return 0;
    if (set_requests.exists(key))
      foreach (set_requests[key][index])
        if (set_requests[key][index].id != id && set_requests[key][index].stamp > fetched
            && set_requests[key][index].stamp <= accepted
            && delivered_lookup[int'(id)] < set_requests[key][index].returned + 16)
          return 0;
    return 1;
  endfunction

  // SCOREBOARD

  typedef struct {
    bit [23:0] id;
    longint    accepted;
  } lookup_t;

  lookup_t outstanding[int];            // by port * 65536 + ray tag
  longint  latency_limit = 4000;
  longint  latency_worst = 0;
  longint  hits_timed = 0;              // uncontended hits seen at exactly HIT_LATENCY
  longint  latency_sum = 0;

  // Kind-0 lookups whose bank has no fill, swap, replay, retry or same-cycle competitor, so the hit
  // takes exactly HIT_LATENCY cycles. Every condition looks at a window with margin.
  function automatic bit uncontended(int port, bit [15:0] tag, bit [23:0] id, longint accepted);
    int bank = bank_of(id);
    int older[4] = '{0, 0, 0, 0};
    int index;
    for (longint stamp = accepted - 64; stamp <= accepted + HIT_LATENCY; stamp++) begin
      if (!ring_valid(stamp))
        continue;
      index = int'(stamp % RING);
      if (stamp >= accepted - 16 && ring_ready_low[index] != 0)
        return 0;
      if (stamp >= accepted - 24 && stamp <= accepted + 2 && ring_return[index])
        return 0;
      if (stamp >= accepted - 16 && stamp <= accepted + 4 && ring_swap[index])
        return 0;
      if (stamp <= accepted && ring_prefetch[index])
        return 0;
      if (stamp >= accepted - 16 && stamp < accepted && ring_lookup[0][index][2] && ring_lookup[1][index][2]
          && ring_lookup[0][index][1:0] == ring_lookup[1][index][1:0])
        return 0;
      if (stamp == accepted && ring_lookup[1 - port][index] == {1'b1, 2'(bank)})
        return 0;
    end
    foreach (outstanding[key]) begin
      if (key == port * 65536 + int'(tag))
        continue;
      if (outstanding[key].accepted >= accepted - 16 && outstanding[key].accepted < accepted)
        return 0;
      if (outstanding[key].accepted < accepted - 16)
        older[bank_of(outstanding[key].id)]++;
    end
    foreach (older[other])
      if (older[other] > 3)
        return 0;
    return surely_cached(id, accepted);
  endfunction

  // PREDICTOR

  typedef struct {
    longint    stamp;                    // acceptance edge; the predictor is read one edge later
    int        port;
    bit [1:0]  kind;
    bit [23:0] id;
  } predictor_note_t;

  bit [1:0]        predictor[4096];
  predictor_note_t predictor_log[$];
  predictor_note_t predictor_writes[$];
  longint          predicted_prefetches = 0;
  longint          predicted_port_skips = 0;
  longint          predicted_row_skips = 0;

  function automatic bit [11:0] predictor_index(bit [23:0] id);
    return id[11:0] ^ id[23:12];
  endfunction

  function automatic void predictor_reset();
    foreach (predictor[index])
      predictor[index] = 1;
    predictor_log.delete();
    predictor_writes.delete();
  endfunction

  function automatic void predictor_counts_clear();
    predicted_prefetches = 0;
    predicted_port_skips = 0;
    predicted_row_skips = 0;
  endfunction

  // Training requests access the predictor only with training enabled, leaf tests only with
  // prefetch enabled, and kind 3 never.
  function automatic bit predictor_reads(bit [1:0] kind, bit prefetch_enable, bit train_enable);
    return kind == 1 ? prefetch_enable : kind == 3 ? 1'b0 : train_enable;
  endfunction

  // One read edge. Port 1 skips when port 0 reads the same macro, and a read on the edge at which an
  // earlier request writes another field of its row is skipped. The same counter is bypassed at
  // distances 1 and 2, so every other read sees all earlier updates.
  function automatic void predictor_edge(predictor_note_t requests[$], bit prefetch_enable, bit train_enable);
    bit       port0_macro = 0;
    bit       port0_reads = 0;
    bit       skipped;
    bit [11:0] index;
    bit [11:0] written;
    bit [1:0]  value;
    longint    stamp = requests[0].stamp;
    while (predictor_writes.size() > 0 && predictor_writes[0].stamp < stamp - 2)
      void'(predictor_writes.pop_front());
    requests.sort() with (item.port);
    foreach (requests[position]) begin
      index = predictor_index(requests[position].id);
      if (requests[position].kind == 3 && prefetch_enable)
        predicted_prefetches++;
      if (!predictor_reads(requests[position].kind, prefetch_enable, train_enable))
        continue;
      if (requests[position].port == 1 && port0_reads && port0_macro == index[11]) begin
        predicted_port_skips++;
        continue;
      end
      if (requests[position].port == 0) begin
        port0_reads = 1;
        port0_macro = index[11];
      end
      skipped = 0;
      foreach (predictor_writes[write])
        if (predictor_writes[write].stamp == stamp - 2) begin
          written = predictor_index(predictor_writes[write].id);
          if (written[11:5] == index[11:5] && written[4:0] != index[4:0])
            skipped = 1;
        end
      if (skipped) begin
        predicted_row_skips++;
        continue;
      end
      value = predictor[index];
      case (requests[position].kind)
        2'd0: begin
          predictor[index] = value == 3 ? 2'd3 : value + 2'd1;
          predictor_writes.push_back(requests[position]);
        end
        2'd2: begin
          predictor[index] = value == 0 ? 2'd0 : value - 2'd1;
          predictor_writes.push_back(requests[position]);
        end
        2'd1: if (value >= 2)
          predicted_prefetches++;
        default: ;
      endcase
    end
  endfunction

  // logged acceptances in edge order
  function automatic void predictor_run(bit prefetch_enable, bit train_enable);
    predictor_note_t group[$];
    predictor_log.sort() with (item.stamp * 2 + item.port);
    while (predictor_log.size() > 0) begin
      group.delete();
      group.push_back(predictor_log.pop_front());
      while (predictor_log.size() > 0 && predictor_log[0].stamp == group[0].stamp)
        group.push_back(predictor_log.pop_front());
      predictor_edge(group, prefetch_enable, train_enable);
    end
  endfunction

  // SCOREBOARD EVENTS

  function automatic void lookup_accepted(int port, bit [1:0] kind, bit [23:0] id, bit [15:0] tag);
    int index = ring_slot(cycle);
    predictor_note_t note = '{cycle, port, kind, id};
    lookup_t entry = '{id, cycle};
    predictor_log.push_back(note);
    kinds_accepted[kind]++;
    if (kind == 1 || kind == 3)
      ring_prefetch[index] = 1;
    if (kind != 0)
      return;
    counted[CNT_LOOKUPS]++;
    ring_lookup[port][index] = {1'b1, id[1:0]};
    if (outstanding.exists(port * 65536 + int'(tag)))
      fail($sformatf("port %0d ray tag %h accepted again before its response", port, tag));
    outstanding[port * 65536 + int'(tag)] = entry;
  endfunction

  function automatic void response_seen(int port, bit [719:0] data);
    bit [15:0]  tag = data[719:704];
    bit [63:0]  record = data[63:0];
    bit [7:0]   seen_generation = record[63:56];
    bit [719:0] expected;
    lookup_t    entry;
    longint     latency;
    if (!outstanding.exists(port * 65536 + int'(tag))) begin
      fail($sformatf("port %0d response with ray tag %h that has no lookup outstanding", port, tag));
      return;
    end
    entry = outstanding[port * 65536 + int'(tag)];
    outstanding.delete(port * 65536 + int'(tag));
    latency = cycle - entry.accepted;
    expected = {tag, entry_image(entry.id, seen_generation)};
    if (latency > latency_worst)
      latency_worst = latency;
    latency_sum += latency;
    if (data[63:0] != expected[63:0])
      fail($sformatf("port %0d tag %h id %h: record %h, expected %h (generation %h)", port, tag, entry.id,
                     data[63:0], record_word(entry.id, generation(entry.id)), generation(entry.id)));
    else if (data[447:64] != expected[447:64])
      fail($sformatf("port %0d tag %h id %h: transform does not belong to generation %h", port, tag, entry.id,
                     seen_generation));
    else if (data[703:448] != expected[703:448])
      fail($sformatf("port %0d tag %h id %h: root does not belong to generation %h", port, tag, entry.id,
                     seen_generation));
    else if (!generation_allowed(entry.id, seen_generation, entry.accepted, cycle))
      fail($sformatf("port %0d tag %h id %h: generation %h is stale (accepted %0d, current %h)", port, tag,
                     entry.id, seen_generation, entry.accepted, generation(entry.id)));
    if (latency < HIT_LATENCY)
      fail($sformatf("port %0d tag %h id %h answered after %0d cycles", port, tag, entry.id, latency));
    if (latency == HIT_LATENCY && uncontended(port, tag, entry.id, entry.accepted))
      hits_timed++;
    delivered[int'(entry.id)] = cycle;
    delivered_lookup[int'(entry.id)] = entry.accepted;
    counted[CNT_RESPONSES]++;
  endfunction

  // late hits and lost lookups
  function automatic void lookups_age(int port);
    foreach (outstanding[key]) begin
      if (key / 65536 != port)
        continue;
      if (cycle - outstanding[key].accepted == HIT_LATENCY
          && uncontended(port, 16'(key), outstanding[key].id, outstanding[key].accepted))
        fail($sformatf("port %0d tag %h id %h: uncontended hit accepted at %0d has no response at %0d", port,
                       16'(key), outstanding[key].id, outstanding[key].accepted, cycle));
      if (cycle - outstanding[key].accepted == latency_limit)
        fail($sformatf("port %0d tag %h id %h accepted at %0d: no response within %0d cycles", port, 16'(key),
                       outstanding[key].id, outstanding[key].accepted, latency_limit));
    end
  endfunction

  function automatic int lookups_open();
    return outstanding.size();
  endfunction

  function automatic void lookups_discard();
    outstanding.delete();
  endfunction

  // REQUEST SOURCES

  typedef enum int {IDLE, HITS, FRESH, MIXED} stream_t;
  typedef enum int {READY, STALLS, PULSE, HOLD} ready_t;

  bit [23:0] pool[4][$];                // instances cached by the warm-up, per bank
  bit [23:0] recent[$];                 // fresh instances looked up lately
  int        fresh_next = 0;
  int        scatter_seed = 1;          // +seed=N

  // A scattered ID takes its bank and set from a hash of the seed and the count, so runs repeat.
  // Its tag has bit 15 set, which keeps it apart from the consecutive IDs.
  function automatic bit [23:0] fresh_id(bit scatter = 0);
    bit [63:0] draw = mix({16'h0074, 16'(scatter_seed), 32'(fresh_next)});
    bit [23:0] id = scatter ? {1'b1, 15'(fresh_next), draw[7:0]} : 24'h40_0000 + 24'(fresh_next);
    fresh_next++;
    recent.push_back(id);
    if (recent.size() > 16)
      void'(recent.pop_front());
    return id;
  endfunction

  function automatic void model_init();
    void'($value$plusargs("seed=%d", scatter_seed));
    foreach (ring_edge[index])
      ring_edge[index] = -1;
    counters_clear();
    predictor_reset();
    predictor_counts_clear();
  endfunction

endpackage
