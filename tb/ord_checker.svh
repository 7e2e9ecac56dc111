// ============================================================================
// ord_checker.svh : scoreboard for order, visibility and latency
// ============================================================================

typedef struct {
  int          state;
  word_t       sent;
  word_t       expected;
  int          port;
  int          capture_edge;
  int          load_edge;
  int          transfer;
  int          transfer_edge;

  // ordering attributes as the block must see them
  int          kind;
  bit          counted;
  bit          ro;
  bit          ido;
  logic [15:0] order_id;
  logic [23:0] txn;
  bit          flag;
  bit          scope_all;
  logic [3:0]  group;
  bit          commit;

  // configuration request claimed by the block
  bit          claimed;
  bit          claimed_write;
  int          read_check;
  logic [31:0] read_value;
  logic [31:0] read_mask;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [31:0] result;

  // unblocked-latency bookkeeping
  bit          held;
  int          scan_from;
  int          snap_stall;
  int          snap_over;
  int          snap_full;
  int          snap_map;
  int          snap_scope;
  int          snap_block;
  int          snap_near;
} entry_t;

class ord_checker;

  string       run_name;
  logic [15:0] self_id;
  int          depth;
  int          errors;
  int          error_print_limit;
  int          now_edge;
  real         now_ns;

  // register model, in sequence order
  logic [3:0]  shift;
  int          limit;
  logic [1:0]  status;
  int          dropped;
  int          underflows;

  // records by sequence position since the last reset
  entry_t      entries[SLOTS];
  int          by_seq[SEQ_SPAN];
  int          next_index;
  int          oldest_live;
  int          next_uncaptured;
  int          captured_now[$];

  // release side
  int          transfers;
  int          lane0_transfer;
  int          lane0_index;
  logic [31:0] released_total;
  int          written[GROUPS];
  int          acked[GROUPS];
  int          invisible[GROUPS][$];

  // conditions that hold a header, counted in cycles
  int          live_count;
  int          live_flags_all;
  int          live_flags_group[GROUPS];
  int          live_commits;
  int          cycles_stall;
  int          cycles_over;
  int          cycles_full;
  int          cycles_map;
  int          cycles_nonzero_any;
  int          cycles_nonzero[GROUPS];
  int          cycles_block;
  int          cycles_near;

  // figures
  int          worst_latency;
  int          shortest_latency;
  int          total_released;
  int          total_flags;
  int          unblocked;
  int          slow_notes;

  function new(string run_name, logic [15:0] self_id);
    this.run_name     = run_name;
    this.self_id      = self_id;
    depth             = 38;
    errors            = 0;
    error_print_limit = 30;
    now_edge          = 0;
    now_ns            = 0.0;
    worst_latency     = 0;
    shortest_latency  = 1000000;
    total_released    = 0;
    total_flags       = 0;
    unblocked         = 0;
    slow_notes        = 0;
    cycles_stall      = 0;
    cycles_over       = 0;
    cycles_full       = 0;
    cycles_map        = 0;
    cycles_nonzero_any = 0;
    cycles_block      = 0;
    cycles_near       = 0;
    foreach (cycles_nonzero[g])
      cycles_nonzero[g] = 0;
    foreach (entries[s]) begin
      entries[s].state = UNUSED;
      entries[s].sent   = '0;
      entries[s].expected = '0;
    end
    reset_model();
  endfunction

  // ----------------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------------
  function void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("BENCH ERROR run %s, edge %0d, %0.3f ns: %s", run_name, now_edge, now_ns, message);
  endfunction

  function void note(string message);
    $display("NOTE run %s, edge %0d, %0.3f ns: %s", run_name, now_edge, now_ns, message);
  endfunction

  function string describe(int index);
    entry_t e;
    string  text;
    e = entries[index % SLOTS];
    text = $sformatf("seq 0x%03h (%s req/cpl 0x%04h tag 0x%02h%s%s", index % SEQ_SPAN,
                     class_name(e.sent[127:0]), e.sent[63:48], e.sent[47:40],
                     e.sent[13] ? " RO" : "", e.sent[18] ? " IDO" : "");
    if (e.kind == COMPLETION && !e.claimed)
      text = {text, $sformatf(" for 0x%04h/0x%02h", e.sent[95:80], e.sent[79:72])};
    if (e.claimed)
      text = {text, $sformatf(" claimed register %0d", e.sent[75:66])};
    return {text, $sformatf(", group %0d, port %0d)", e.group, e.port)};
  endfunction

  // ----------------------------------------------------------------------------
  // Reset: everything in flight is discarded by the block and its neighbours
  // ----------------------------------------------------------------------------
  function void reset_model();
    for (int s = 0; s < SLOTS; s++)
      entries[s].state = UNUSED;
    foreach (by_seq[s])
      by_seq[s] = -1;
    captured_now.delete();
    next_index      = 0;
    oldest_live     = 0;
    next_uncaptured = 0;
    shift           = 4'd8;
    limit           = depth;
    status          = 2'b00;
    dropped         = 0;
    underflows      = 0;
    transfers       = 0;
    lane0_transfer  = -1;
    lane0_index     = 0;
    released_total  = 32'h0;
    live_count      = 0;
    live_flags_all  = 0;
    live_commits    = 0;
    for (int g = 0; g < GROUPS; g++) begin
      written[g] = 0;
      acked[g]   = 0;
      live_flags_group[g] = 0;
      invisible[g].delete();
    end
  endfunction

  function void set_depth(int value);
    depth = value;
    limit = value;
  endfunction

  // ----------------------------------------------------------------------------
  // New header in sequence order
  // ----------------------------------------------------------------------------
  function int push(header_t header, bit inline_data, logic [13:0] handle,
                    logic [3:0] noise_group, bit noise_reserved);
    int          index;
    int          slot;
    logic [11:0] seq;
    logic [2:0]  fmt;
    logic [4:0]  kind;
    entry_t      e;

    index = next_index;
    slot  = index % SLOTS;
    seq   = index % SEQ_SPAN;
    if (by_seq[seq] >= 0)
      fail($sformatf("testbench: sequence 0x%03h is still in flight at index %0d", seq, index));
    fmt  = header[31:29];
    kind = header[28:24];

    e              = entries[slot];
    e.state        = QUEUED;
    e.sent         = {handle, noise_group, noise_reserved, inline_data, seq, header};
    e.port         = -1;
    e.capture_edge = -1;
    e.load_edge    = -1;
    e.transfer     = -1;
    e.transfer_edge = -1;
    e.held         = 1'b0;
    e.scan_from    = index;
    e.claimed      = (kind == TYPE_CFG0) && (fmt == FMT_3DW || fmt == FMT_3DW_DATA) &&
                     (header[95:80] == self_id);
    e.claimed_write = e.claimed && fmt == FMT_3DW_DATA;
    e.commit       = 1'b0;
    e.read_check   = READ_NONE;
    e.read_value   = '0;
    e.read_mask    = '0;
    e.read_low     = '0;
    e.read_high    = '0;
    e.result       = '0;
    e.ro           = header[13];
    e.ido          = header[18];

    if (e.claimed) begin
      logic [9:0]  register;
      logic [3:0]  enables;
      logic [31:0] data;
      bit          unsupported;
      logic [31:0] dw0;
      logic [31:0] dw1;
      logic [31:0] dw2;

      register    = header[75:66];
      enables     = header[35:32];
      data        = header[127:96];
      unsupported = e.claimed_write && !inline_data;
      e.commit    = e.claimed_write && !unsupported && register == REG_GROUP_MAP;

      dw0 = dword0(e.claimed_write ? FMT_3DW : FMT_3DW_DATA, TYPE_CPL,
                   '{tc: header[22:20], ido: header[18], ro: header[13], ns: header[12]},
                   e.claimed_write ? 10'd0 : 10'd1);
      dw1 = {self_id, unsupported ? 3'b001 : 3'b000, 1'b0, 12'd4};
      dw2 = {header[63:48], header[47:40], 8'h00};

      e.kind     = COMPLETION;
      e.counted  = 1'b0;
      e.order_id = self_id;
      e.txn      = {header[63:48], header[47:40]};
      e.group    = group_of(self_id, shift);
      e.expected   = {14'h0, e.group, 1'b0, !e.claimed_write, seq, 32'h0, dw2, dw1, dw0};

      if (e.claimed_write && !unsupported) begin
        case (register)
          REG_WINDOW_LIM: begin
            logic [31:0] merged;
            merged = 32'(limit);
            for (int b = 0; b < 4; b++)
              if (enables[b])
                merged[8*b +: 8] = data[8*b +: 8];
            if (merged < 2)
              limit = 2;
            else if (merged > depth)
              limit = depth;
            else
              limit = int'(merged);
          end
          REG_GROUP_MAP: if (enables[0])
            shift = data[3:0];
          // A disabled byte is not written, so it clears nothing.
          REG_STATUS: if (enables[0])
            status = status & ~data[1:0];
          default: ;
        endcase
      end

      if (!e.claimed_write) begin
        e.read_check = READ_EXACT;
        e.read_mask  = 32'hFFFF_FFFF;
        case (register)
          REG_ID:          e.read_value = ID_VALUE;
          REG_WINDOW_LIM:  e.read_value = limit;
          REG_GROUP_MAP:   e.read_value = shift;
          REG_STATUS:      e.read_value = status;
          REG_DROPPED:     e.read_value = dropped;
          REG_UNDERFLOWS:  e.read_value = underflows;
          REG_RELEASED:    e.read_check = READ_RELEASED;
          REG_HIGH_WATER: begin
            e.read_check = READ_RANGE;
            e.read_low   = 0;
            e.read_high  = depth;
          end
          REG_FLAG_WAITS, REG_AHEAD_HOLDS: e.read_check = READ_NONE;
          default:         e.read_value = 32'h0;
        endcase
      end
    end else begin
      if ((fmt[1] && kind == TYPE_MEM) || kind[4:3] == 2'b10)
        e.kind = POSTED;
      else if (kind[4:1] == 4'b0101)
        e.kind = COMPLETION;
      else
        e.kind = NONPOSTED;
      e.counted  = e.kind == POSTED && kind == TYPE_MEM;
      e.order_id = header[63:48];
      e.txn      = (e.kind == COMPLETION) ? header[95:72] : header[63:40];
      e.group    = group_of(e.order_id, shift);
      e.expected   = e.sent;
      e.expected[145:142] = e.group;
      e.expected[141]     = 1'b0;
    end

    e.flag      = e.commit || e.kind == NONPOSTED || !e.ro;
    e.scope_all = e.commit || !e.ido;

    entries[slot] = e;
    by_seq[seq]   = index;
    next_index++;
    return index;
  endfunction

  function word_t word_of(int index);
    return entries[index % SLOTS].sent;
  endfunction

  function void expect_read(int index, int check, logic [31:0] value, logic [31:0] mask_or_high);
    int slot;
    slot = index % SLOTS;
    entries[slot].read_check = check;
    entries[slot].read_value = value;
    entries[slot].read_low   = value;
    entries[slot].read_mask  = mask_or_high;
    entries[slot].read_high  = mask_or_high;
  endfunction

  function logic [31:0] result_of(int index);
    return entries[index % SLOTS].result;
  endfunction

  function int span();
    advance();
    return next_index - oldest_live;
  endfunction

  function bit all_released();
    advance();
    return oldest_live == next_index;
  endfunction

  function bit is_released(int index);
    return entries[index % SLOTS].state == RELEASED;
  endfunction

  function bit is_taken(int index);
    return entries[index % SLOTS].state != QUEUED;
  endfunction

  function int transfer_edge_of(int index);
    return entries[index % SLOTS].transfer_edge;
  endfunction

  function int capture_edge_of(int index);
    return entries[index % SLOTS].capture_edge;
  endfunction

  function int outstanding(int group);
    return written[group] - acked[group];
  endfunction

  function void advance();
    while (oldest_live < next_index &&
           (entries[oldest_live % SLOTS].state == RELEASED ||
            entries[oldest_live % SLOTS].state == KILLED))
      oldest_live++;
    while (next_uncaptured < next_index && entries[next_uncaptured % SLOTS].state != QUEUED)
      next_uncaptured++;
  endfunction

  // ----------------------------------------------------------------------------
  // Ingress transfer
  // ----------------------------------------------------------------------------
  // A negative tag marks a header sent behind the head, which must be dropped.
  function void captured(int tag, int port, int at_edge);
    int slot;
    if (tag < 0) begin
      if (dropped < 65535)
        dropped++;
      status[0] = 1'b1;
      return;
    end
    slot = tag % SLOTS;
    if (entries[slot].state != QUEUED) begin
      fail($sformatf("testbench: %s taken twice at ingress", describe(tag)));
      return;
    end
    entries[slot].state        = TAKEN;
    entries[slot].port         = port;
    entries[slot].capture_edge = at_edge;
    if (entries[slot].read_check == READ_RELEASED)
      entries[slot].read_low = released_total;
    live_count++;
    if (entries[slot].flag) begin
      if (entries[slot].scope_all)
        live_flags_all++;
      else
        live_flags_group[entries[slot].group]++;
    end
    if (entries[slot].commit)
      live_commits++;
    captured_now.push_back(tag);
  endfunction

  function void end_captures();
    advance();
    foreach (captured_now[k]) begin
      int index;
      int slot;
      index = captured_now[k];
      slot  = index % SLOTS;
      if (next_uncaptured < index || entries[slot].commit)
        entries[slot].held = 1'b1;
      entries[slot].scan_from  = oldest_live;
      entries[slot].snap_stall = cycles_stall;
      entries[slot].snap_over  = cycles_over;
      entries[slot].snap_full  = cycles_full;
      entries[slot].snap_map   = cycles_map;
      entries[slot].snap_scope = entries[slot].scope_all ? cycles_nonzero_any
                                                         : cycles_nonzero[entries[slot].group];
      entries[slot].snap_block = cycles_block;
      entries[slot].snap_near  = cycles_near;
    end
    captured_now.delete();
  endfunction

  // ----------------------------------------------------------------------------
  // Release register loaded: latency of unblocked headers
  // ----------------------------------------------------------------------------
  function void loaded(word_t word, int at_edge);
    int     index;
    int     slot;
    entry_t e;
    index = by_seq[seq_of(word)];
    if (index < 0)
      return;
    slot = index % SLOTS;
    e = entries[slot];
    if (e.state != TAKEN || e.load_edge >= 0)
      return;
    entries[slot].load_edge = at_edge;
    live_count--;

    if (cycles_stall != e.snap_stall || cycles_over != e.snap_over ||
        cycles_full != e.snap_full || cycles_map != e.snap_map)
      e.held = 1'b1;
    if (e.flag && (e.scope_all ? cycles_nonzero_any : cycles_nonzero[e.group]) != e.snap_scope)
      e.held = 1'b1;
    if (e.counted && (cycles_block != e.snap_block || cycles_near != e.snap_near))
      e.held = 1'b1;

    // Any older header that it waits for came at least one edge earlier and
    // was unblocked. The pick also takes the oldest first, so an older header
    // that left later than the shortest latency seen marks a backlog that may
    // have taken its slot.
    if (at_edge - e.capture_edge < shortest_latency)
      shortest_latency = at_edge - e.capture_edge;
    for (int older = e.scan_from; older < index && !e.held; older++) begin
      entry_t o;
      bit     waits;
      o = entries[older % SLOTS];
      if (o.state == KILLED || o.state == UNUSED)
        continue;
      if (o.load_edge >= 0 && o.load_edge < e.capture_edge)
        continue;
      waits = must_wait(e.kind, e.ro, e.ido, e.order_id, e.txn, e.commit,
                        o.kind, o.order_id, o.txn);
      if (o.load_edge < 0)
        e.held = waits;
      else if (o.load_edge - o.capture_edge > shortest_latency)
        e.held = 1'b1;
      else if (waits && (o.held || o.capture_edge >= e.capture_edge))
        e.held = 1'b1;
    end

    entries[slot].held = e.held;
    if (!e.held) begin
      int latency;
      latency = at_edge - e.capture_edge;
      unblocked++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > 12 && slow_notes < 10) begin
        slow_notes++;
        note($sformatf("unblocked %s took %0d edges from ingress to the release register",
                       describe(index), latency));
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Release transfer, one lane at a time, lane 0 first
  // ----------------------------------------------------------------------------
  function void released(word_t word, int lane, int at_edge, int transfer);
    int          index;
    int          slot;
    int          first;
    logic [11:0] seq;
    entry_t      e;

    seq   = seq_of(word);
    index = by_seq[seq];
    if (index < 0) begin
      fail($sformatf("lane %0d released seq 0x%03h, which is not in the block (duplicate, dropped or never sent): word 0x%040h",
                     lane, seq, word));
      return;
    end
    slot = index % SLOTS;
    e = entries[slot];
    if (e.state != TAKEN) begin
      fail($sformatf("lane %0d released %s before it was taken at ingress", lane, describe(index)));
      return;
    end

    check_word(index, word, lane);

    advance();
    if (next_uncaptured < index)
      fail($sformatf("lane %0d released %s while older %s was not yet taken at ingress",
                     lane, describe(index), describe(next_uncaptured)));

    // ordering: nothing older that it may not pass is still behind it
    first = oldest_live;
    if (lane == 0) begin
      lane0_transfer = transfer;
      lane0_index    = index;
    end else if (lane0_transfer == transfer) begin
      if (lane0_index > index)
        fail($sformatf("lane 1 carries %s, older than %s on lane 0 of the same transfer",
                       describe(index), describe(lane0_index)));
      if (lane0_index < first)
        first = lane0_index;
    end
    for (int older = first; older < index; older++) begin
      entry_t o;
      o = entries[older % SLOTS];
      if (o.state == KILLED || o.state == UNUSED)
        continue;
      if (o.state == RELEASED && o.transfer != transfer)
        continue;
      if (!must_wait(e.kind, e.ro, e.ido, e.order_id, e.txn, e.commit,
                     o.kind, o.order_id, o.txn))
        continue;
      if (o.state == RELEASED)
        fail($sformatf("lane %0d released %s in the same transfer as older %s, which it may not pass",
                       lane, describe(index), describe(older)));
      else
        fail($sformatf("lane %0d released %s ahead of older %s, which it may not pass",
                       lane, describe(index), describe(older)));
    end

    // visibility: every write the flag may not pass is acknowledged
    if (e.flag) begin
      for (int g = 0; g < GROUPS; g++) begin
        foreach (invisible[g][k]) begin
          int     write;
          entry_t w;
          write = invisible[g][k];
          if (write > index)
            continue;
          w = entries[write % SLOTS];
          if (must_wait(e.kind, e.ro, e.ido, e.order_id, e.txn, e.commit,
                        w.kind, w.order_id, w.txn))
            fail($sformatf("flag %s released while write %s (released at edge %0d) is not yet acknowledged: group %0d has %0d writes unacknowledged",
                           describe(index), describe(write), w.transfer_edge, g,
                           written[g] - acked[g]));
        end
      end
    end

    entries[slot].state         = RELEASED;
    entries[slot].transfer      = transfer;
    entries[slot].transfer_edge = at_edge;
    by_seq[seq]    = -1;
    released_total = released_total + 1;
    total_released++;
    if (e.flag)
      total_flags++;
    if (e.load_edge < 0)
      live_count--;
    if (e.flag) begin
      if (e.scope_all)
        live_flags_all--;
      else
        live_flags_group[e.group]--;
    end
    if (e.commit)
      live_commits--;
    if (e.counted) begin
      written[e.group]++;
      invisible[e.group].push_back(index);
      if (written[e.group] - acked[e.group] > COUNT_LIMIT)
        fail($sformatf("%s makes %0d writes of group %0d released and unacknowledged, over %0d",
                       describe(index), written[e.group] - acked[e.group], e.group, COUNT_LIMIT));
    end
  endfunction

  function void check_word(int index, word_t got, int lane);
    entry_t      e;
    word_t       want;
    word_t       mask;
    logic [31:0] data;
    e    = entries[index % SLOTS];
    want = e.expected;
    mask = '1;
    if (e.claimed && !e.claimed_write)
      mask[127:96] = 32'h0;
    if (((got ^ want) & mask) != '0) begin
      string fields;
      fields = "";
      for (int d = 0; d < 4; d++)
        if (mask[32*d +: 32] != 32'h0 && got[32*d +: 32] != want[32*d +: 32])
          fields = {fields, $sformatf(" dword%0d 0x%08h (expected 0x%08h)", d, got[32*d +: 32],
                                      want[32*d +: 32])};
      if (got[139:128] != want[139:128])
        fields = {fields, $sformatf(" seq 0x%03h", got[139:128])};
      if (got[140] != want[140])
        fields = {fields, $sformatf(" inline %0b (expected %0b)", got[140], want[140])};
      if (got[141] != want[141])
        fields = {fields, " reserved bit 141 set"};
      if (got[145:142] != want[145:142])
        fields = {fields, $sformatf(" group %0d (expected %0d)", got[145:142], want[145:142])};
      if (got[159:146] != want[159:146])
        fields = {fields, $sformatf(" handle 0x%04h (expected 0x%04h)", got[159:146], want[159:146])};
      fail($sformatf("lane %0d released %s changed:%s", lane, describe(index), fields));
    end

    data = got[127:96];
    entries[index % SLOTS].result = data;
    case (e.read_check)
      READ_EXACT:
        if ((data & e.read_mask) != (e.read_value & e.read_mask))
          fail($sformatf("%s returned 0x%08h, expected 0x%08h (mask 0x%08h)", describe(index),
                         data, e.read_value, e.read_mask));
      READ_RANGE:
        if (data < e.read_low || data > e.read_high)
          fail($sformatf("%s returned %0d, expected %0d to %0d", describe(index), data,
                         e.read_low, e.read_high));
      READ_RELEASED:
        if (data - e.read_low > released_total - e.read_low)
          fail($sformatf("%s returned RELEASED %0d, expected %0d to %0d", describe(index), data,
                         e.read_low, released_total));
      default: ;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Acknowledge taken; returns 1 when the block must drop it
  // ----------------------------------------------------------------------------
  function bit ack(logic [11:0] word);
    int group;
    int count;
    group = word[3:0];
    count = word[11:4];
    if (count > written[group] - acked[group]) begin
      if (underflows < 65535)
        underflows++;
      status[1] = 1'b1;
      return 1'b1;
    end
    acked[group] += count;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // End of one edge: visibility points and holding conditions
  // ----------------------------------------------------------------------------
  function void end_edge(bit readys_high, int offered);
    bit any_nonzero;
    bit block;
    bit near_full;
    any_nonzero = 1'b0;
    block       = 1'b0;
    near_full        = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      int count;
      count = written[g] - acked[g];
      if (count == 0) begin
        invisible[g].delete();
      end else begin
        any_nonzero = 1'b1;
        cycles_nonzero[g]++;
        if (live_flags_group[g] > 0)
          block = 1'b1;
        if (count >= NEAR_FULL - 4)
          near_full = 1'b1;
      end
    end
    if (any_nonzero) begin
      cycles_nonzero_any++;
      if (live_flags_all > 0)
        block = 1'b1;
    end
    if (block)
      cycles_block++;
    if (near_full)
      cycles_near++;
    if (!readys_high)
      cycles_stall++;
    if (offered > 2)
      cycles_over++;
    if (live_count >= limit)
      cycles_full++;
    if (live_commits > 0)
      cycles_map++;
  endfunction

  // ----------------------------------------------------------------------------
  // Every header sent since the last reset has left
  // ----------------------------------------------------------------------------
  function void finish();
    int missing;
    advance();
    missing = 0;
    for (int index = oldest_live; index < next_index; index++) begin
      if (entries[index % SLOTS].state == QUEUED || entries[index % SLOTS].state == TAKEN) begin
        missing++;
        if (missing <= 5) begin
          string where;
          where = (entries[index % SLOTS].state == QUEUED) ? "never taken at ingress"
                                                           : "taken at ingress";
          fail($sformatf("%s was %s and never released", describe(index), where));
        end
      end
    end
    if (missing > 5)
      fail($sformatf("%0d headers in all were never released", missing));
  endfunction

endclass
