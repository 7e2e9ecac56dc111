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
  bit          blocked;
  bit          window_held;
  string       why;
  bit          classified;
  bit          judged;
  int          due_edge;
  int          load_rank;
  bit          in_window;
  int          scan_from;
  int          snap_stall;
  int          snap_full;
  int          snap_scope;
  int          snap_block;
  int          snap_near;
} entry_t;

typedef struct {
  int index;
  int old_limit;
} limit_write_t;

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
  logic [1:0]  order_ctrl;
  bit          order_lock;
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
  int          live_flags_all;
  int          live_flags_group[GROUPS];
  int          cycles_stall;
  int          cycles_full;
  int          cycles_nonzero_any;
  int          cycles_nonzero[GROUPS];
  int          cycles_block[GROUPS];
  int          cycles_near[GROUPS];

  // ingress rate and bank spacing, folded in sequence order
  int          rate_front[2];
  int          bank_last[8];

  // window occupancy, at most, and the limits in force
  int          window_count;
  int          window_entering[$];
  limit_write_t limit_writes[$];

  // GROUP_MAP writes whose completion has not left
  int          commits_open[$];

  // in-order drain that gives each header its due edge
  int          drain_edge;
  bit          drain_open;
  int          drain_next;
  int          drain_count;
  int          drain_slots;
  bit          drain_readys[int];
  int          drain_returns[int];
  int          drain_owed;
  int          loads;

  // figures
  int          worst_latency;
  int          total_released;
  int          total_flags;
  int          unblocked;
  int          early_loads;

  function new(string run_name, logic [15:0] self_id);
    this.run_name     = run_name;
    this.self_id      = self_id;
    depth             = 38;
    errors            = 0;
    error_print_limit = 30;
    now_edge          = 0;
    now_ns            = 0.0;
    worst_latency     = 0;
    total_released    = 0;
    total_flags       = 0;
    unblocked         = 0;
    early_loads       = 0;
    drain_edge        = -1;
    cycles_stall      = 0;
    cycles_full       = 0;
    cycles_nonzero_any = 0;
    for (int g = 0; g < GROUPS; g++) begin
      cycles_nonzero[g] = 0;
      cycles_block[g]   = 0;
      cycles_near[g]    = 0;
    end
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

  function string describe(int index);
    entry_t e;
    string  text;
    e = entries[index % SLOTS];
    text = $sformatf("seq 0x%03h (%s req/cpl 0x%04h tag 0x%02h", index % SEQ_SPAN,
                     class_name(e.sent[127:0]), e.sent[63:48], e.sent[47:40]);
    if (e.sent[13])
      text = {text, e.ro ? " RO" : " RO(strict)"};
    if (e.sent[18])
      text = {text, e.ido ? " IDO" : " IDO(strict)"};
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
    judge_pending();
    for (int s = 0; s < SLOTS; s++)
      entries[s].state = UNUSED;
    foreach (by_seq[s])
      by_seq[s] = -1;
    captured_now.delete();
    next_index      = 0;
    oldest_live     = 0;
    next_uncaptured = 0;
    shift           = 4'd8;
    order_ctrl      = 2'b00;
    order_lock      = 1'b0;
    limit           = depth;
    status          = 2'b00;
    dropped         = 0;
    underflows      = 0;
    transfers       = 0;
    lane0_transfer  = -1;
    lane0_index     = 0;
    released_total  = 32'h0;
    live_flags_all  = 0;
    window_count    = 0;
    window_entering.delete();
    limit_writes.delete();
    commits_open.delete();
    drain_edge      = -1;
    drain_open      = 1'b0;
    drain_next      = 0;
    drain_count     = 0;
    drain_slots     = 0;
    drain_readys.delete();
    drain_returns.delete();
    drain_owed      = 0;
    loads           = 0;
    foreach (rate_front[p])
      rate_front[p] = -1000000000;
    foreach (bank_last[b])
      bank_last[b] = -1000000000;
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
    if (index - drain_next >= SLOTS)
      fail($sformatf("testbench: the due-edge drain is %0d headers behind at index %0d",
                     index - drain_next, index));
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
    e.blocked      = 1'b0;
    e.window_held  = 1'b0;
    e.why          = "";
    e.classified   = 1'b0;
    e.judged       = 1'b0;
    e.due_edge     = -1;
    e.load_rank    = -1;
    e.in_window    = 1'b0;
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
    // Taken before a claimed write acts, because the completion of an
    // ORDER_CTRL write is ordered under the value before the write.
    e.ro           = header[13] && !order_ctrl[STRICT_RO];
    e.ido          = header[18] && !order_ctrl[STRICT_IDO];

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
            limit_writes.push_back('{index: index, old_limit: limit});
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
          // Once locked, a write changes neither the bits nor LOCK.
          REG_ORDER_CTRL: if (!order_lock) begin
            if (enables[0])
              order_ctrl = data[1:0];
            order_lock = enables[3] && data[ORDER_LOCK];
          end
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
          REG_ORDER_CTRL:  e.read_value = {order_lock, 29'h0, order_ctrl};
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
    if (e.commit)
      commits_open.push_back(index);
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

  function int load_edge_of(int index);
    return entries[index % SLOTS].load_edge;
  endfunction

  function int outstanding(int group);
    return written[group] - acked[group];
  endfunction

  function void advance();
    while (oldest_live < next_index &&
           (entries[oldest_live % SLOTS].state == RELEASED ||
            entries[oldest_live % SLOTS].state == KILLED))
      oldest_live++;
    while (next_uncaptured < next_index && entries[next_uncaptured % SLOTS].state != QUEUED) begin
      fold(next_uncaptured);
      next_uncaptured++;
    end
  endfunction

  // The first reason found is the one reported.
  function void hold(int index, string reason);
    int slot;
    slot = index % SLOTS;
    if (!entries[slot].held)
      entries[slot].why = reason;
    entries[slot].held = 1'b1;
  endfunction

  // Held from the block's side: it may load only from its own load edge.
  function void hold_block(int index, string reason);
    hold(index, reason);
    entries[index % SLOTS].blocked = 1'b1;
  endfunction

  // Held in the window, where younger headers pass it
  function void hold_window(int index, string reason);
    hold(index, reason);
    entries[index % SLOTS].window_held = 1'b1;
  endfunction

  // Once a header and every older one are taken, its ingress edge is held
  // against all older ones: the header k places before it at least k/2 edges
  // (rounded down) earlier, and the last one of its bank at least three.
  // Each parity keeps the largest 2 * edge - index seen, which bounds every
  // older header of that parity at once.
  function void fold(int index);
    int capture;
    int bank;
    capture = entries[index % SLOTS].capture_edge;
    bank    = index % 8;
    for (int p = 0; p < 2; p++)
      if (2 * capture < rate_front[p] + index - (index + p) % 2)
        hold(index, "an older header was taken at ingress later than two a cycle in sequence order allows");
    if (capture - bank_last[bank] < 3)
      hold(index, "an older header of its bank was taken at ingress less than three edges before it");
    if (2 * capture - index > rate_front[index % 2])
      rate_front[index % 2] = 2 * capture - index;
    if (capture > bank_last[bank])
      bank_last[bank] = capture;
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
    if (entries[slot].flag) begin
      if (entries[slot].scope_all)
        live_flags_all++;
      else
        live_flags_group[entries[slot].group]++;
    end
    captured_now.push_back(tag);
  endfunction

  function void end_captures();
    advance();
    foreach (captured_now[k]) begin
      int index;
      int slot;
      index = captured_now[k];
      slot  = index % SLOTS;
      // A completion released at this edge is recorded after the captures,
      // so it still counts as open here.
      if (commits_open.size() > 0 && commits_open[0] < index)
        hold_block(index, "the completion of an older GROUP_MAP write had not left when it was taken");
      entries[slot].scan_from  = oldest_live;
      entries[slot].snap_stall = cycles_stall;
      entries[slot].snap_full  = cycles_full;
      entries[slot].snap_scope = entries[slot].scope_all ? cycles_nonzero_any
                                                         : cycles_nonzero[entries[slot].group];
      entries[slot].snap_block = cycles_block[entries[slot].group];
      entries[slot].snap_near  = cycles_near[entries[slot].group];
      window_entering.push_back(index);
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
    entries[slot].load_rank = loads;
    loads++;
    if (e.in_window) begin
      entries[slot].in_window = 1'b0;
      window_count--;
    end

    advance();
    if (index >= next_uncaptured)
      hold(index, "an older header was not yet taken at ingress");
    if (cycles_stall != e.snap_stall)
      hold_block(index, "a release ready was low");
    if (cycles_full != e.snap_full)
      hold_block(index, "the window may have held its limit");
    if (e.flag && (e.scope_all ? cycles_nonzero_any : cycles_nonzero[e.group]) != e.snap_scope)
      hold_window(index, "a count in its scope was not zero");
    if (e.counted && cycles_block[e.group] != e.snap_block)
      hold_window(index, "a flag whose scope holds its group may have waited");
    if (e.counted && cycles_near[e.group] != e.snap_near)
      hold_window(index, "its group's count was near 1,020");

    drain();
  endfunction

  // Every older header that it waits for came at least one edge earlier
  // and was unblocked. One loaded by 9 edges after this header's ingress
  // was picked no later than this header can enter the window (edge 7),
  // so it sets no dependency. Every older header must be judged first.
  function void classify(int index);
    int     slot;
    entry_t e;
    slot = index % SLOTS;
    if (entries[slot].classified)
      return;
    entries[slot].classified = 1'b1;
    e = entries[slot];
    for (int older = e.scan_from;
         older < index && !entries[slot].blocked && !entries[slot].window_held; older++) begin
      entry_t o;
      o = entries[older % SLOTS];
      if (o.state == KILLED || o.state == UNUSED)
        continue;
      if (o.load_edge >= 0 && o.load_edge <= e.capture_edge + 9)
        continue;
      if (!must_wait(e.kind, e.ro, e.ido, e.order_id, e.txn, e.commit,
                     o.kind, o.order_id, o.txn))
        continue;
      if (o.load_edge < 0 || o.load_rank > e.load_rank)
        hold_window(index, $sformatf("it waits for older %s, still in the block", describe(older)));
      else if (o.held)
        hold_window(index, $sformatf("it waits for older %s, which was not unblocked", describe(older)));
      else if (o.capture_edge >= e.capture_edge)
        hold_window(index, $sformatf("it waits for older %s, taken at the same edge", describe(older)));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Due edges: the in-order drain, one step per edge, replayed from the edge
  // at which it last stopped
  // ----------------------------------------------------------------------------
  // The drain stops at a header that may load by its ingress edge but has
  // not reached the release register yet, because only then is it known
  // whether it is held from the block's side. It goes on from that edge once
  // the header is loaded.
  // A header held in the window takes a slot in its turn, so it delays no
  // header behind it, and a second slot at its own load edge, ahead of the
  // headers due there or at the next edge at which the register is free. One
  // held from the block's side takes a single slot, no earlier than its load
  // edge, and stops the drain until then.
  function void drain();
    if (drain_edge < 0)
      return;
    advance();
    while (drain_edge <= now_edge) begin
      if (!drain_open) begin
        if (drain_count > 0 && drain_readys.exists(drain_edge) && drain_readys[drain_edge])
          drain_count = 0;
        drain_slots = (drain_count == 0) ? 2 : 0;
        drain_open  = 1'b1;

        // held headers reaching the register
        if (drain_returns.exists(drain_edge)) begin
          drain_owed += drain_returns[drain_edge];
          drain_returns.delete(drain_edge);
        end
        while (drain_owed > 0 && drain_slots > 0) begin
          drain_owed--;
          drain_slots--;
          drain_count++;
        end
      end
      while (drain_slots > 0 && drain_next < next_index) begin
        int     slot;
        entry_t e;
        slot = drain_next % SLOTS;
        e    = entries[slot];
        if (e.state == UNUSED || e.state == KILLED) begin
          drain_next++;
          continue;
        end
        if (e.state == QUEUED || drain_edge < e.capture_edge + 10)
          break;
        if (e.load_edge < 0)
          return;
        classify(drain_next);
        if (entries[slot].blocked && drain_edge < e.load_edge)
          break;
        if (entries[slot].window_held && !entries[slot].blocked && drain_edge < e.load_edge) begin
          if (drain_returns.exists(e.load_edge))
            drain_returns[e.load_edge]++;
          else
            drain_returns[e.load_edge] = 1;
        end
        judge(drain_next, drain_edge);
        drain_next++;
        drain_slots--;
        drain_count++;
      end
      drain_readys.delete(drain_edge);
      drain_open = 1'b0;
      drain_edge++;
    end
  endfunction

  // Final judgement once the drain loads the header: the due-edge item,
  // then the 12-edge bound on what is left unblocked.
  function void judge(int index, int due);
    int     slot;
    int     latency;
    entry_t e;
    slot = index % SLOTS;
    entries[slot].due_edge = due;
    if (entries[slot].judged)
      return;
    entries[slot].judged = 1'b1;
    e = entries[slot];
    if (e.load_edge < due)
      early_loads++;
    if (due > e.capture_edge + 10)
      hold(index, $sformatf("it was due %0d edges after its ingress, behind older headers",
                            due - e.capture_edge));
    if (entries[slot].held)
      return;
    latency = e.load_edge - e.capture_edge;
    unblocked++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > 12)
      fail($sformatf("unblocked %s took %0d edges from ingress to the release register, more than 12",
                     describe(index), latency));
  endfunction

  // A header that the drain has not loaded by now is due after now. Where
  // that is already more than 10 edges after its ingress, the item fails
  // whatever the readys do later, so it is judged held without waiting.
  function void judge_pending();
    drain();
    for (int index = drain_next; index < next_index; index++) begin
      int     slot;
      entry_t e;
      slot = index % SLOTS;
      e    = entries[slot];
      if (e.state == UNUSED || e.state == KILLED || e.judged)
        continue;
      if (e.state == QUEUED || e.load_edge < 0 || drain_edge <= e.capture_edge + 10)
        break;
      classify(index);
      entries[slot].judged = 1'b1;
      early_loads++;
      hold(index, $sformatf("it was due no sooner than %0d edges after its ingress, behind older headers",
                            drain_edge - e.capture_edge));
    end
  endfunction

  // Empty when the header reached the release register unblocked.
  function string unblocked_reason(int index);
    entry_t e;
    judge_pending();
    e = entries[index % SLOTS];
    if (e.state == UNUSED || e.state == QUEUED)
      return "never taken at ingress";
    if (e.load_edge < 0)
      return "never reached the release register";
    if (!e.judged) begin
      fail($sformatf("testbench: %s is not yet judged against its due edge", describe(index)));
      return "not yet judged against its due edge";
    end
    return e.held ? e.why : "";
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
    if (entries[slot].in_window) begin
      entries[slot].in_window = 1'b0;
      window_count--;
    end
    if (e.flag) begin
      if (e.scope_all)
        live_flags_all--;
      else
        live_flags_group[e.group]--;
    end
    foreach (commits_open[k])
      if (commits_open[k] == index) begin
        commits_open.delete(k);
        break;
      end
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
  function void end_edge(bit readys_high);
    bit any_nonzero;
    bit block_all;
    int window_limit;

    any_nonzero = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      int count;
      count = written[g] - acked[g];
      if (count == 0) begin
        invisible[g].delete();
      end else begin
        any_nonzero = 1'b1;
        cycles_nonzero[g]++;
      end
    end
    if (any_nonzero)
      cycles_nonzero_any++;

    // A flag that is in the block with a count of its scope above zero may
    // wait, and it holds the counted writes of every group in its scope.
    block_all = any_nonzero && live_flags_all > 0;
    for (int g = 0; g < GROUPS; g++) begin
      int count;
      count = written[g] - acked[g];
      if (block_all || (count != 0 && live_flags_group[g] > 0))
        cycles_block[g]++;
      if (count >= NEAR_FULL - 4)
        cycles_near[g]++;
    end
    if (!readys_high)
      cycles_stall++;
    advance();

    // A header enters the window 7 edges after ingress at the earliest
    // (Emuwren-ORD specification, Pipeline), so one that has not reached the
    // release register by then may be there. Until the eighth header after
    // a WINDOW_LIM write has left, the lower of the two limits is taken.
    while (window_entering.size() > 0 &&
           entries[window_entering[0] % SLOTS].capture_edge <= now_edge - 7) begin
      int index;
      index = window_entering.pop_front();
      if (entries[index % SLOTS].state == TAKEN && entries[index % SLOTS].load_edge < 0) begin
        entries[index % SLOTS].in_window = 1'b1;
        window_count++;
      end
    end
    while (limit_writes.size() > 0 && limit_writes[0].index + 7 < oldest_live)
      void'(limit_writes.pop_front());
    window_limit = limit;
    foreach (limit_writes[k])
      if (limit_writes[k].old_limit < window_limit)
        window_limit = limit_writes[k].old_limit;
    if (window_count >= window_limit)
      cycles_full++;

    if (drain_edge < 0)
      drain_edge = now_edge;
    drain_readys[now_edge] = readys_high;
    drain();
  endfunction

  // ----------------------------------------------------------------------------
  // Every header sent since the last reset has left
  // ----------------------------------------------------------------------------
  function void finish();
    int missing;
    int unjudged;
    advance();
    judge_pending();
    unjudged = 0;
    for (int index = drain_next; index < next_index; index++)
      if (entries[index % SLOTS].load_edge >= 0 && !entries[index % SLOTS].judged)
        unjudged++;
    if (unjudged > 0)
      fail($sformatf("testbench: %0d headers that reached the release register are not judged against their due edge",
                     unjudged));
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
