// ============================================================================
// emuwren_ord_tb_runs.svh : the testbench runs, one task each
// ============================================================================

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += ports[p].pending();
    return total;
  endfunction

  task automatic keep_fed(int most);
    while (queued() > most)
      @(cycle_done);
  endtask

  task automatic set_port_gaps(int percent);
    for (int p = 0; p < 4; p++)
      ports[p].gap_percent = percent;
  endtask

  task automatic ordering_traffic(int count);
    for (int k = 0; k < count; k++) begin
      keep_fed(32);
      send(ordering_header());
    end
  endtask

  task automatic free_traffic(int count);
    for (int k = 0; k < count; k++) begin
      keep_fed(32);
      send(free_header());
    end
  endtask

  // Release rate of an unblocked stream, measured between one fifth and four
  // fifths of it with the readys high. Mix 1 alternates counted writes of
  // groups 0 and 1, any other mix is the free one.
  task automatic rate_check(int mix, int count, real floor, string what);
    logic [31:0] first_total;
    int          start_edge;
    logic [31:0] start_total;
    int          stop_edge;
    logic [31:0] stop_total;
    real         rate;
    settle();
    first_total = board.released_total;
    start_edge  = -1;
    stop_edge   = -1;
    for (int k = 0; k < count; k++) begin
      keep_fed(64);
      if (mix == 1)
        send(mem_write(attributes(1'b1, rng.chance(50)), id_in_group(k % 2), 8'(k), address(),
                       10'd1));
      else
        send(free_header());
      if (start_edge < 0 && board.released_total - first_total >= count / 5) begin
        start_edge  = edge_count;
        start_total = board.released_total;
      end
      if (start_edge >= 0 && stop_edge < 0 && board.released_total - first_total >= 4 * count / 5) begin
        stop_edge  = edge_count;
        stop_total = board.released_total;
      end
    end
    settle();
    if (start_edge < 0 || stop_edge <= start_edge) begin
      board.fail($sformatf("%s: no steady window to measure", what));
      return;
    end
    rate = real'(stop_total - start_total) / real'(stop_edge - start_edge);
    $display("NOTE %s: %0.3f headers per cycle", what, rate);
    if (rate < floor)
      board.fail($sformatf("%s: %0.3f headers per cycle, expected at least %0.2f", what, rate, floor));
  endtask

  task automatic expect_waiting(int index, string what);
    if (board.is_released(index))
      board.fail($sformatf("%s: %s was released, it must wait", what, board.describe(index)));
  endtask

  // --------------------------------------------------------------------------
  // Window probe: one write left unacknowledged holds every read as a flag.
  // With size = limit, the completion after size-1 reads must pass and the one
  // after the last read must stay outside the full window.
  // --------------------------------------------------------------------------
  task automatic window_probe(int size, bit stall_ingress);
    int write;
    int passes;
    int stays;
    int reads [$];
    int last_captures;
    int quiet;

    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), id_in_group(2), 8'h10, address(), 10'd8));
    write = last_index;
    wait_released(write, 200, "window probe write");

    for (int k = 1; k < size; k++) begin
      send(mem_read(attributes(rng.chance(50), 1'b0), id_in_group(4), 8'(k), address(), 10'd1));
      reads.push_back(last_index);
    end
    send(unique_completion(1'b1, 1'b0, 16'h7001));
    passes = last_index;
    send(mem_read(attributes(1'b0, 1'b0), id_in_group(4), 8'hFF, address(), 10'd1));
    reads.push_back(last_index);
    send(unique_completion(1'b1, 1'b0, 16'h7002));
    stays = last_index;

    if (stall_ingress) begin
      for (int k = 0; k < 2200; k++)
        send(unique_completion(1'b1, rng.chance(50), 16'(rng.next())));
      last_captures = -1;
      quiet = 0;
      for (int waited = 0; waited < 6000 && quiet < 100; waited++) begin
        @(cycle_done);
        if (board.next_uncaptured == last_captures)
          quiet++;
        else
          quiet = 0;
        last_captures = board.next_uncaptured;
      end
      if (!board.is_taken(stays + 2047))
        board.fail($sformatf("ingress stalled before the header 2,047 past the blocked head (%s)",
                             board.describe(stays + 2047)));
      if (board.is_taken(stays + 2048 + 12))
        board.fail($sformatf("ingress took %s, over 2,048 past the blocked head",
                             board.describe(stays + 2048 + 12)));
    end else begin
      cycles(150);
    end

    wait_released(passes, 10, $sformatf("window of %0d", size));
    expect_waiting(stays, $sformatf("window of %0d holds %0d reads", size, size));
    foreach (reads[k])
      expect_waiting(reads[k], "reads behind an unacknowledged write");

    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle(60000);
  endtask

  // ==========================================================================
  // workload: unblocked traffic at two headers per cycle, mode A
  // ==========================================================================
  // The readys fall together one cycle in 64, and the ports skip the capture
  // eleven edges earlier, so the release register is empty at the stall and
  // no backlog builds up.
  task automatic run_workload();
    int started;
    bridge.ready_mode   = ord_bridge::READY_PATTERN;
    bridge.ready_period = 64;
    bridge.ready_phase  = 63;
    offer_limit  = 2;
    skip_period  = 64;
    skip_phase   = 52;
    port_policy  = PORTS_ROUND;
    started      = 0;
    for (int k = 0; k < 7000; k++) begin
      keep_fed(48);
      send(free_header());
      if (!started && board.released_total >= 1000) begin
        started   = 1;
        measuring = 1'b1;
      end
      if (measuring && board.released_total >= 6200)
        measuring = 1'b0;
    end
    measuring = 1'b0;
    if (measure_ready_cycles > 0) begin
      release_rate  = real'(measure_headers) / real'(measure_ready_cycles);
      rate_measured = 1'b1;
      $display("NOTE workload: %0d headers in %0d cycles, %0d of them with the release readys high (%0.4f per cycle overall)",
               measure_headers, measure_cycles, measure_ready_cycles,
               real'(measure_headers) / real'(measure_cycles));
    end else begin
      board.fail("workload: no steady-state window was measured");
    end
    offer_limit = 4;
  endtask

  // ==========================================================================
  // ordering_stalls: ordering mixes, each release ready stalls on its own
  // ==========================================================================
  task automatic run_ordering_stalls();
    port_policy      = PORTS_RANDOM;
    reserved_percent = 25;
    set_port_gaps(20);
    bridge.ready_mode    = ord_bridge::READY_APART;
    bridge.ready_percent = 70;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 40;
    bridge.ack_chunk     = 6;
    ordering_traffic(3000);
    settle();

    set_port_gaps(5);
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 50;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 20;
    bridge.ack_chunk     = 30;
    ordering_traffic(1000);
    settle();

    // slow acknowledges keep flags waiting and the window full
    set_port_gaps(5);
    bridge.ready_mode    = ord_bridge::READY_APART;
    bridge.ready_percent = 85;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 3;
    bridge.ack_chunk     = 40;
    ordering_traffic(1500);
    settle();

    for (int pair = 0; pair < 8; pair++)
      same_cycle_pair(pair);
  endtask

  // A write and a flag that may not pass it, taken in one cycle so that they
  // enter the window as one pair. The flag must still leave in a later
  // transfer, after the write is acknowledged.
  task automatic same_cycle_pair(int pair);
    logic [15:0] requester;
    logic [15:0] follower;
    int          write_port;
    int          flag;

    requester  = 16'h0140;
    follower   = pair[0] ? requester : 16'h0177;
    write_port = pair[1] ? 1 : 0;
    settle();
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'(pair), address(), 10'd1), 1'b0,
         write_port);
    if (pair[2])
      send(mem_read(attributes(1'b0, pair[0]), follower, 8'(pair + 8), address(), 10'd1), 1'b0,
           1 - write_port);
    else
      send(mem_write(attributes(1'b0, pair[0]), follower, 8'(pair + 8), address(), 10'd1), 1'b0,
           1 - write_port);
    flag = last_index;
    cycles(2);
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b1;
    wait_released(flag, 100, "flag taken in the cycle of its write");
  endtask

  // ==========================================================================
  // flags_messages: flags between writes, messages between flags
  // ==========================================================================
  function automatic header_t flag_header();
    logic [15:0] id;
    id = pool_id();
    case (rng.below(8))
      0: return mem_write(attributes(1'b0, rng.chance(50)), id, 8'(rng.next()), address(), 10'd1);
      1: return message(attributes(1'b0, rng.chance(50)), rng.chance(50), 3'd0, id, 8'(rng.next()),
                        8'h20, rng.next());
      2: return mem_read(attributes(rng.chance(50), rng.chance(50)), id, 8'(rng.next()), address(),
                         10'd4);
      3: return atomic_op(attributes(rng.chance(50), rng.chance(50)), TYPE_FETCH, id,
                          8'(rng.next()), address());
      4: return atomic_op(attributes(1'b0, 1'b0), TYPE_CAS, id, 8'(rng.next()), address());
      5: return completion(attributes(1'b0, rng.chance(50)), 1'b1, 1'b0, id, 3'b000, 12'd8,
                           pool_id(), 8'(rng.next()), 7'h0, rng.next());
      6: return io_read(attributes(1'b0, rng.chance(50)), id, 8'(rng.next()), rng.next());
      default: return completion(attributes(1'b0, 1'b1), 1'b0, rng.chance(30), id, 3'b000, 12'd0,
                                 pool_id(), 8'(rng.next()), 7'h0, 32'h0);
    endcase
  endfunction

  task automatic run_flags_messages();
    int flag;
    int read;
    int atomic;

    port_policy = PORTS_ROUND;
    set_port_gaps(10);
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 90;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 5;
    bridge.ack_chunk     = 4;
    for (int block = 0; block < 90; block++) begin
      keep_fed(24);
      repeat (rng.between(1, 6))
        send(mem_write(attributes(1'b1, rng.chance(30)), pool_id(), 8'(rng.next()), address(),
                       10'(rng.between(1, 16))));
      repeat (rng.below(3))
        send(message(attributes(rng.chance(50), rng.chance(50)), rng.chance(50), 3'(rng.below(5)),
                     pool_id(), 8'(rng.next()), 8'(rng.next()), rng.next()));
      send(flag_header());
      repeat (rng.below(3))
        send(message(attributes(rng.chance(50), 1'b0), 1'b0, 3'd4, pool_id(), 8'(rng.next()),
                     8'h50, rng.next()));
    end
    settle();

    // Messages are never counted, so flags behind messages alone never wait
    // for an acknowledge, which would never come.
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    for (int round = 0; round < 4; round++) begin
      repeat (3)
        send(message(attributes(rng.chance(50), 1'b0), 1'b0, 3'd0, pool_id(), 8'(rng.next()),
                     8'h30, rng.next()));
      case (round)
        0:       send(mem_read(attributes(1'b0, 1'b0), pool_id(), 8'h61, address(), 10'd1));
        1:       send(completion(attributes(1'b0, 1'b0), 1'b1, 1'b0, pool_id(), 3'b000, 12'd4,
                                 16'h0A0A, 8'h62, 7'h0, 32'h1));
        2:       send(message(attributes(1'b0, 1'b0), 1'b1, 3'd0, pool_id(), 8'h63, 8'h40, 32'h2));
        default: send(mem_write(attributes(1'b0, 1'b0), pool_id(), 8'h64, address(), 10'd1));
      endcase
      flag = last_index;
      wait_released(flag, 60, "flag behind messages only");
    end
    settle();

    // reads and AtomicOps behind writes waiting for acknowledges
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    repeat (8)
      send(mem_write(attributes(1'b1, 1'b0), pool_id(), 8'(rng.next()), address(), 10'd2));
    send(mem_read(attributes(1'b1, 1'b0), pool_id(), 8'h71, address(), 10'd1));
    read = last_index;
    send(atomic_op(attributes(1'b1, 1'b0), TYPE_SWAP, pool_id(), 8'h72, address()));
    atomic = last_index;
    cycles(150);
    expect_waiting(read, "read behind unacknowledged writes");
    expect_waiting(atomic, "AtomicOp behind unacknowledged writes");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(atomic, 200, "AtomicOp after acknowledges");
    settle();

    // while a flag waits, younger counted writes in its scope stay held
    for (int round = 0; round < 4; round++) begin
      int write;
      int flag_index;
      int younger;
      bit own_group;
      own_group = round >= 2;
      bridge.ack_mode = ord_bridge::ACK_HOLD;
      send(mem_write(attributes(1'b1, 1'b0), 16'h0200, 8'h01, address(), 10'd1));
      write = last_index;
      wait_released(write, 100, "write before a waiting flag");
      if (round % 2 == 0)
        send(mem_write(attributes(1'b0, own_group), 16'h0200, 8'h02, address(), 10'd1));
      else
        send(mem_read(attributes(1'b1, own_group), 16'h0200, 8'h03, address(), 10'd1));
      flag_index = last_index;
      cycles(30);
      send(mem_write(attributes(1'b1, 1'b1), own_group ? 16'h0233 : 16'h0544, 8'h04, address(),
                     10'd1));
      younger = last_index;
      cycles(60);
      expect_waiting(flag_index, "flag with a write unacknowledged");
      expect_waiting(younger, "counted write in the scope of a waiting flag");
      bridge.ack_mode = ord_bridge::ACK_PROMPT;
      settle();
    end

    nonposted_behind_writes();
    flag_writes_one_requester();
    ido_write_behind_own();
    for (int gap = 0; gap < 6; gap++) begin
      flag_at_pick(gap, 1'b0);
      flag_at_pick(gap, 1'b1);
    end
    message_before_remap();
    for (int lead = 0; lead < 6; lead++)
      free_beside_held_writes(lead);
    cancel_arrival_flags();
  endtask

  // Two counted writes held by a waiting read would fill both pick lanes if
  // they counted as ready. The RO completions behind them wait for nothing,
  // so a pair of them taken in one edge must leave in one transfer while the
  // writes stay held. The window fills its lowest free slot first, so each
  // extra read ahead moves the held writes up by one slot.
  task automatic free_beside_held_writes(int lead);
    int    flags [$];
    int    held [$];
    int    free [$];
    string what;

    what = $sformatf("RO completion pair behind writes held in slots %0d and %0d", lead + 1, lead + 2);
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0200, 8'hC1, address(), 10'd1));
    wait_released(last_index, 100, "write before a waiting read");
    for (int k = 0; k <= lead; k++) begin
      send(mem_read(attributes(1'b0, 1'b0), 16'h0420, 8'(8'hC8 + k), address(), 10'd1));
      flags.push_back(last_index);
    end
    cycles(30);
    for (int k = 0; k < 2; k++) begin
      send(mem_write(attributes(1'b1, 1'b0), 16'h0544 + 16'(k), 8'hC3, address(), 10'd1));
      held.push_back(last_index);
    end
    cycles(20);

    // the pair on ports 2 and 3, offered at the same edge
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    for (int k = 0; k < 2; k++) begin
      send(unique_completion(1'b1, 1'b0, 16'h0966), 1'b0, 2 + k);
      free.push_back(last_index);
    end
    ports[2].enabled = 1'b1;
    ports[3].enabled = 1'b1;
    foreach (free[k])
      wait_released(free[k], 40, what);
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b1;
    if (board.capture_edge_of(free[0]) != board.capture_edge_of(free[1]))
      board.fail($sformatf("testbench: %s taken at edges %0d and %0d", what,
                           board.capture_edge_of(free[0]), board.capture_edge_of(free[1])));
    else if (board.transfer_edge_of(free[0]) != board.transfer_edge_of(free[1]))
      board.fail($sformatf("%s: %s left at edge %0d and %s at edge %0d, expected one transfer",
                           what, board.describe(free[0]), board.transfer_edge_of(free[0]),
                           board.describe(free[1]), board.transfer_edge_of(free[1])));

    foreach (flags[k])
      expect_waiting(flags[k], "read with a write unacknowledged");
    foreach (held[k])
      expect_waiting(held[k], "counted write in the scope of a waiting read");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // A Swap and a read, RO and IDO clear, behind writes of three other
  // groups. Both leave only after the last of those writes is acknowledged.
  task automatic nonposted_behind_writes();
    int groups [3];
    int writes [$];
    int atomic;
    int read;

    groups = '{2, 5, 9};
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    foreach (groups[k]) begin
      send(mem_write(attributes(1'b1, 1'b0), id_in_group(groups[k]), 8'(k), address(), 10'd1));
      writes.push_back(last_index);
    end
    send(atomic_op(attributes(1'b0, 1'b0), TYPE_SWAP, id_in_group(4), 8'h81, address()));
    atomic = last_index;
    send(mem_read(attributes(1'b0, 1'b0), id_in_group(4), 8'h82, address(), 10'd1));
    read = last_index;
    foreach (writes[k])
      wait_released(writes[k], 100, "write before a Swap");
    cycles(100);
    expect_waiting(atomic, "Swap with writes of groups 2, 5 and 9 unacknowledged");
    expect_waiting(read, "read with writes of groups 2, 5 and 9 unacknowledged");

    bridge.force_acks(1'b1, {8'd1, 4'd2}, 1'b1, {8'd1, 4'd5}, 1'b1);
    cycles(60);
    expect_waiting(atomic, "Swap with the write of group 9 unacknowledged");
    expect_waiting(read, "read with the write of group 9 unacknowledged");

    bridge.force_acks(1'b1, {8'd1, 4'd9}, 1'b0, 12'h0, 1'b1);
    wait_released(atomic, 60, "Swap after the last acknowledge");
    wait_released(read, 60, "read after the last acknowledge");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // two strongly ordered writes of one requester
  task automatic flag_writes_one_requester();
    int second;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b0, 1'b0), 16'h0240, 8'h91, address(), 10'd1));
    wait_released(last_index, 100, "first strongly ordered write");
    send(mem_write(attributes(1'b0, 1'b0), 16'h0240, 8'h92, address(), 10'd1));
    second = last_index;
    cycles(80);
    expect_waiting(second, "strongly ordered write behind an unacknowledged one of its requester");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(second, 100, "second strongly ordered write");
    settle();
  endtask

  // The older write of the requester waits in the window for a write of
  // group 3, so an IDO write that ignored the ID compare would pass it.
  task automatic ido_write_behind_own();
    int held;
    int ido;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0350, 8'hA1, address(), 10'd1));
    wait_released(last_index, 100, "write of group 3");
    send(mem_write(attributes(1'b0, 1'b0), 16'h0660, 8'hA2, address(), 10'd1));
    held = last_index;
    send(mem_write(attributes(1'b0, 1'b1), 16'h0660, 8'hA3, address(), 10'd1));
    ido = last_index;
    cycles(80);
    expect_waiting(held, "strongly ordered write with a write of group 3 unacknowledged");
    expect_waiting(ido, "IDO write behind a waiting write of its requester");

    bridge.force_acks(1'b1, {8'd1, 4'd3}, 1'b0, 12'h0, 1'b1);
    wait_released(held, 60, "strongly ordered write after its acknowledge");
    cycles(60);
    expect_waiting(ido, "IDO write with the write of its requester unacknowledged");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(ido, 100, "IDO write after the acknowledge");
    settle();
  endtask

  // A flag that enters the window in the cycle in which its write is picked
  // gets no dependency bit and is held by the count alone. The ingress gap
  // moves the arrival across the pick.
  task automatic flag_at_pick(int gap, bit as_write);
    int write;
    int flag;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0380, 8'(gap), address(), 10'd1), 1'b0, 0);
    write = last_index;
    cycles(gap);
    if (as_write)
      send(mem_write(attributes(1'b0, 1'b0), 16'h0380, 8'(gap + 16), address(), 10'd1), 1'b0, 1);
    else
      send(mem_read(attributes(1'b0, 1'b0), 16'h0481, 8'(gap + 16), address(), 10'd1), 1'b0, 1);
    flag = last_index;
    wait_released(write, 100, "write picked as its flag arrives");
    cycles(40);
    expect_waiting(flag, $sformatf("flag %0d cycles behind its write, before the acknowledge", gap));
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(flag, 60, $sformatf("flag %0d cycles behind its write", gap));
  endtask

  // Messages are never acknowledged, so a GROUP_MAP write behind a strongly
  // ordered message must not wait for them.
  task automatic message_before_remap();
    settle();
    send(message(attributes(1'b0, 1'b0), 1'b0, 3'd0, 16'h0270, 8'hB1, 8'h20, rng.next()));
    cfg_write(REG_GROUP_MAP, 32'd12, 4'h1);
    for (int k = 0; k < 4; k++)
      send(mem_write(attributes(k[0], k[1]), pool_id(), 8'(k), address(), 10'd1));
    send(message(attributes(1'b0, 1'b0), 1'b1, 3'd0, 16'h0270, 8'hB2, 8'h20, rng.next()));
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    wait_released(last_index, 300, "GROUP_MAP write behind messages");
    settle();
  endtask

  // ==========================================================================
  // ack_withheld: more than 1,024 writes to one group without acknowledges
  // ==========================================================================
  task automatic run_ack_withheld();
    int flag;
    int held;
    int previous;
    int stable;
    logic [31:0] last_total;

    // each pick carries one write of each of two groups, far below the hold
    offer_limit = 2;
    rate_check(1, 800, 1.9, "counted writes of two groups in turn");
    for (int group = 0; group < GROUPS; group++)
      one_group_burst(group, 40);
    offer_limit = 4;

    bridge.ack_mode = ord_bridge::ACK_HOLD;
    for (int k = 0; k < 1100; k++) begin
      keep_fed(32);
      send(mem_write(attributes(1'b1, rng.chance(50)), id_in_group(0), 8'(k), address(), 10'd1));
    end

    stable = 0;
    last_total = board.released_total;
    for (int waited = 0; waited < 3000 && stable < 60; waited++) begin
      @(cycle_done);
      stable = (board.released_total == last_total) ? stable + 1 : 0;
      last_total = board.released_total;
    end
    held = board.outstanding(0);
    if (held < NEAR_FULL || held > COUNT_LIMIT)
      board.fail($sformatf("near-full hold stopped group 0 at %0d unacknowledged writes, expected 1,020 to 1,023",
                           held));

    send(mem_write(attributes(1'b0, 1'b0), id_in_group(0), 8'hF0, address(), 10'd1));
    flag = last_index;
    cycles(100);
    expect_waiting(flag, "flag behind held writes");

    // one count above the hold: nothing may leave
    if (held > NEAR_FULL + 1) begin
      bridge.force_acks(1'b1, {8'(held - NEAR_FULL - 1), 4'd0}, 1'b0, 12'h0, 1'b1);
      cycles(60);
      if (board.outstanding(0) != NEAR_FULL + 1)
        board.fail($sformatf("group 0 at 1,021 unacknowledged writes released more: now %0d",
                             board.outstanding(0)));
    end

    // one below: writes leave until the hold closes again
    previous = board.outstanding(0);
    bridge.force_acks(1'b1, {8'(previous - NEAR_FULL + 1), 4'd0}, 1'b0, 12'h0, 1'b1);
    cycles(80);
    if (board.outstanding(0) < NEAR_FULL || board.outstanding(0) > COUNT_LIMIT)
      board.fail($sformatf("after acknowledges down to 1,019, group 0 holds %0d unacknowledged writes, expected 1,020 to 1,023",
                           board.outstanding(0)));

    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(flag, 4000, "flag after acknowledges");
    settle();
    cfg_range(REG_FLAG_WAITS, 1, 32'hFFFF_FFFF);
  endtask

  // Both pick lanes carry writes of one group, which adds two to its count in
  // one edge. The count stays far below the hold with prompt acknowledges, so
  // the burst must leave at two per cycle.
  task automatic one_group_burst(int group, int count);
    int first;
    int span;
    settle();
    first = board.next_index;
    for (int k = 0; k < count; k++)
      send(mem_write(attributes(1'b1, rng.chance(50)), id_in_group(group), 8'(k), address(),
                     10'd1));
    wait_released(last_index, 8 * count, $sformatf("burst of writes of group %0d", group));
    span = board.transfer_edge_of(last_index) - board.transfer_edge_of(first) + 1;
    if (span > count / 2 + 1)
      board.fail($sformatf("%0d counted writes of group %0d left over %0d edges, expected at most %0d",
                           count, group, span, count / 2 + 1));
  endtask

  // ==========================================================================
  // config_remap: registers, limits, group maps and a remap under a write
  // ==========================================================================
  task automatic run_config_remap();
    logic [15:0] requester;
    int          write;
    int          commit;
    int          flag;
    int          younger;
    header_t     header;
    int          depth;
    int          unused [8];
    int          shifts [6];

    unused = '{10, 12, 15, 16, 17, 18, 31, 1023};
    shifts = '{0, 4, 12, 13, 15, 8};
    depth  = board.depth;
    reserved_percent = 25;

    // reset values, unused and aliased numbers
    cfg_read(REG_ID);
    cfg_read(REG_WINDOW_LIM);
    cfg_read(REG_GROUP_MAP);
    cfg_read(REG_STATUS);
    cfg_read(REG_DROPPED);
    cfg_read(REG_HIGH_WATER);
    cfg_read(REG_RELEASED);
    cfg_read(REG_FLAG_WAITS);
    cfg_read(REG_UNDERFLOWS);
    cfg_check(REG_AHEAD_HOLDS, 32'h0);
    foreach (unused[k])
      cfg_check(unused[k], 32'h0);
    settle();
    id_both_lanes();

    // window limit clamps, byte enables, unsupported writes
    cfg_write(REG_WINDOW_LIM, 32'd0);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'd1);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'd63);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'hFFFF_FF2D);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'd20, 4'h0);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'h0000_0114, 4'h2);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'h0000_0100, 4'h3);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'h0000_0011, 4'h1);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'h0000_0100, 4'h2);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(REG_WINDOW_LIM, 32'd20, 4'hF, 1'b0);
    cfg_read(REG_WINDOW_LIM);
    cfg_write(17, 32'd5);
    cfg_write(18, 32'd0);
    cfg_read(REG_WINDOW_LIM);
    cfg_read(REG_GROUP_MAP);
    cfg_write(REG_WINDOW_LIM, 32'd20);
    cfg_check(REG_WINDOW_LIM, 32'd20);

    // read-only registers ignore writes
    cfg_write(REG_ID, 32'h0);
    cfg_write(REG_DROPPED, 32'h5);
    cfg_write(REG_UNDERFLOWS, 32'h7);
    cfg_write(REG_RELEASED, 32'h0);
    cfg_write(REG_AHEAD_HOLDS, 32'h9);
    cfg_check(REG_ID, ID_VALUE);
    cfg_check(REG_DROPPED, 32'h0);
    cfg_check(REG_UNDERFLOWS, 32'h0);
    cfg_check(REG_AHEAD_HOLDS, 32'h0);
    cfg_read(REG_RELEASED);
    settle();

    // a limit written as 0 acts as 2
    cfg_write(REG_WINDOW_LIM, 32'd0);
    window_probe(2, 1'b0);
    cfg_range(REG_HIGH_WATER, 2, depth);
    cfg_write(REG_WINDOW_LIM, 32'd63);
    cfg_write(REG_HIGH_WATER, 32'h0, 4'h0);
    settle();
    cfg_range(REG_HIGH_WATER, 0, 2);

    // STATUS is write-one-to-clear
    bridge.force_acks(1'b1, {8'd3, 4'd7}, 1'b0, 12'h0, 1'b0);
    cycles(10);
    cfg_read(REG_STATUS);
    cfg_read(REG_UNDERFLOWS);
    cfg_write(REG_STATUS, 32'h1);
    cfg_read(REG_STATUS);
    cfg_write(REG_STATUS, 32'hFFFF_FFFE);
    cfg_read(REG_STATUS);
    settle();

    // configuration requests that the block does not claim pass unchanged
    host_tag++;
    send(config_request(1'b0, 1'b0, attributes(1'b0, 1'b0), 16'h0000, host_tag, 4'hF,
                        cfg_self_id ^ 16'h0001, 10'd0, 32'h0));
    send(config_request(1'b1, 1'b0, attributes(1'b0, 1'b0), 16'h0000, host_tag, 4'hF,
                        cfg_self_id ^ 16'h0100, 10'd2, 32'h0000_0001), 1'b1);
    send(config_request(1'b0, 1'b1, attributes(1'b0, 1'b0), 16'h0000, host_tag, 4'hF,
                        cfg_self_id, 10'd0, 32'h0));
    send(config_request(1'b1, 1'b1, attributes(1'b0, 1'b0), 16'h0000, host_tag, 4'hF,
                        cfg_self_id, 10'd2, 32'h0000_0000), 1'b1);
    header = config_request(1'b0, 1'b0, attributes(1'b0, 1'b1), 16'h0000, 8'hA5, 4'hF,
                            cfg_self_id, 10'd0, 32'h0);
    header[9:0] = 10'd3;
    send(header);
    board.expect_read(last_index, READ_EXACT, ID_VALUE, 32'hFFFF_FFFF);
    settle();

    // group maps, with traffic grouped by each
    foreach (shifts[k]) begin
      cfg_write(REG_GROUP_MAP, 32'hFFFF_FFF0 | shifts[k], 4'h1);
      cfg_read(REG_GROUP_MAP);
      for (int n = 0; n < 60; n++)
        send(rng.chance(70) ? free_header() : ordering_header());
      cfg_read(REG_ID);
    end
    settle();

    // remap while a write of the requester is unacknowledged
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    requester = 16'h0A37;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'h01, address(), 10'd4));
    write = last_index;
    wait_released(write, 100, "write previous the remap");
    cfg_write(REG_GROUP_MAP, 32'd4, 4'h1);
    commit = last_index;
    send(mem_write(attributes(1'b0, 1'b1), requester, 8'h02, address(), 10'd1));
    flag = last_index;
    send(unique_completion(1'b1, 1'b0, 16'h3333));
    younger = last_index;
    cycles(150);
    expect_waiting(commit, "GROUP_MAP completion with a write unacknowledged");
    expect_waiting(flag, "IDO flag of the remapped requester");
    expect_waiting(younger, "header behind a GROUP_MAP write");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(younger, 200, "header behind a GROUP_MAP write");
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'h03, address(), 10'd1));
    cfg_write(REG_GROUP_MAP, 32'd0, 4'h1, 1'b0);
    cfg_read(REG_GROUP_MAP);
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    cfg_read(REG_GROUP_MAP);

    inline_data_writes();
    remap_behind_write(1'b0, 1'b1);
    remap_behind_write(1'b1, 1'b0);
    remap_behind_write(1'b1, 1'b1);
    remap_then_write();
    shared_group_flags();
    cancel_arrival_remap();
  endtask

  // A GROUP_MAP write stops the drain until its commit is picked, and the
  // drain then takes the headers behind it in pairs. Four reads of ID behind
  // it fill both lanes twice, and a completion ahead of them moves each read
  // to the other lane.
  task automatic id_both_lanes();
    for (int lead = 0; lead < 2; lead++) begin
      settle();
      cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
      if (lead == 1)
        send(unique_completion(1'b1, 1'b0, 16'h0D41));
      repeat (4)
        cfg_read(REG_ID);
    end
    settle();
  endtask

  // The data of a CfgWr0 is header dword 3 with the inline bit set. Without
  // the bit the register keeps its value and the completion carries UR.
  task automatic inline_data_writes();
    settle();
    cfg_write(REG_WINDOW_LIM, 32'd9);
    cfg_check(REG_WINDOW_LIM, 32'd9);
    cfg_write(REG_WINDOW_LIM, 32'd25, 4'hF, 1'b0);
    cfg_check(REG_WINDOW_LIM, 32'd9);
    cfg_write(REG_WINDOW_LIM, 32'd63);
    cfg_check(REG_WINDOW_LIM, board.depth);

    cfg_write(REG_GROUP_MAP, 32'd5, 4'h1, 1'b0);
    cfg_check(REG_GROUP_MAP, 32'd8);
    for (int k = 0; k < 20; k++)
      send(ordering_header());
    cfg_write(REG_GROUP_MAP, 32'd5, 4'h1);
    cfg_check(REG_GROUP_MAP, 32'd5);
    for (int k = 0; k < 20; k++)
      send(ordering_header());
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    settle();

    bridge.force_acks(1'b1, {8'd2, 4'd13}, 1'b0, 12'h0, 1'b0);
    cycles(10);
    cfg_check(REG_STATUS, 32'd2);
    cfg_write(REG_STATUS, 32'h3, 4'hF, 1'b0);
    cfg_check(REG_STATUS, 32'd2);
    cfg_write(REG_STATUS, 32'h3);
    cfg_check(REG_STATUS, 32'd0);
    settle();
  endtask

  // GROUP_MAP written behind a strongly ordered write that still waits in
  // the window. The completion must wait for that write whatever its own RO
  // and IDO, and a later IDO write of the moved requester must not pass the
  // write under the new map.
  task automatic remap_behind_write(bit ro, bit ido);
    logic [15:0] requester;
    int          write;
    int          commit;
    int          flag;
    string       what;

    what      = $sformatf("GROUP_MAP write with RO %0b IDO %0b", ro, ido);
    requester = 16'h0A37;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0211, 8'h01, address(), 10'd1));
    wait_released(last_index, 100, what);
    send(mem_write(attributes(1'b0, 1'b0), requester, 8'h02, address(), 10'd1));
    write = last_index;
    cfg_write(REG_GROUP_MAP, 32'd4, 4'h1, 1'b1, -1, ro, ido);
    commit = last_index;
    send(mem_write(attributes(1'b0, 1'b1), requester, 8'h03, address(), 10'd1));
    flag = last_index;
    cycles(100);
    expect_waiting(write, {what, ": write waiting for group 2"});
    expect_waiting(commit, {what, ": completion behind a waiting write"});
    expect_waiting(flag, {what, ": IDO write behind the completion"});

    // the write and the completion are free in the same cycle
    bridge.force_acks(1'b1, {8'd1, 4'd2}, 1'b0, 12'h0, 1'b1);
    wait_released(write, 60, what);
    cycles(100);
    expect_waiting(commit, {what, ": completion with the write before it unacknowledged"});
    expect_waiting(flag, {what, ": IDO write of the moved requester"});
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(flag, 200, what);
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    settle();
  endtask

  // A write right behind a GROUP_MAP write is grouped by the new map, and an
  // IDO write of its requester waits for its acknowledge.
  task automatic remap_then_write();
    int write;
    int flag;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    cfg_write(REG_GROUP_MAP, 32'd4, 4'h1);
    send(mem_write(attributes(1'b1, 1'b0), 16'h0B52, 8'h11, address(), 10'd1));
    write = last_index;
    send(mem_write(attributes(1'b0, 1'b1), 16'h0B52, 8'h12, address(), 10'd1));
    flag = last_index;
    wait_released(write, 100, "write right behind a GROUP_MAP write");
    cycles(100);
    expect_waiting(flag, "IDO write behind a write of its requester after a GROUP_MAP write");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(flag, 100, "IDO write after a GROUP_MAP write");
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    settle();
  endtask

  // With shift 12, requesters 0x1140 and 0x1280 share group 1. A strongly
  // ordered write of one and an IDO write of the other must both leave,
  // with the counts at zero and after a write of the group is acknowledged.
  task automatic shared_group_flags();
    settle();
    cfg_write(REG_GROUP_MAP, 32'd12, 4'h1);
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      settle();
      if (round == 1) begin
        bridge.ack_mode = ord_bridge::ACK_HOLD;
        send(mem_write(attributes(1'b1, 1'b0), 16'h1300, 8'h30, address(), 10'd1));
        wait_released(last_index, 100, "write of the shared group");
      end
      send(mem_write(attributes(1'b0, 1'b0), 16'h1140, 8'h31, address(), 10'd1));
      first = last_index;
      send(mem_write(attributes(1'b0, 1'b1), 16'h1280, 8'h32, address(), 10'd1));
      second = last_index;
      if (round == 1) begin
        cycles(100);
        expect_waiting(first, "strongly ordered write with its group busy");
        expect_waiting(second, "IDO write with its group busy");
        bridge.ack_mode = ord_bridge::ACK_PROMPT;
      end
      wait_released(first, 100, "strongly ordered write in a shared group");
      wait_released(second, 100, "IDO write in a shared group");
    end
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    settle();
  endtask

  // ==========================================================================
  // reorder_wrap: arrival out of order, wrap past 4095, range holds
  // ==========================================================================
  // The far header goes alone on port 3, which starts first. The head waits
  // on port 0 and the headers between on ports 1 and 2, which start later.
  task automatic range_case(int distance, int far_count, int head_delay, int others_delay);
    for (int p = 0; p < 3; p++)
      ports[p].enabled = 1'b0;
    send(free_header(), 1'b0, 0);
    for (int k = 1; k < distance; k++)
      send(free_header(), 1'b0, 1 + (k % 2));
    repeat (far_count)
      send(free_header(), 1'b0, 3);
    cycles(others_delay);
    ports[1].enabled = 1'b1;
    ports[2].enabled = 1'b1;
    cycles(head_delay - others_delay);
    ports[0].enabled = 1'b1;
    settle();
  endtask

  task automatic run_reorder_wrap();
    port_policy = PORTS_RANDOM;
    set_port_gaps(30);
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 95;
    free_traffic(1200);
    ordering_traffic(300);
    settle();

    // 2,047 ahead is in range: no port holds
    range_case(2047, 1, 80, 40);
    cfg_check(REG_AHEAD_HOLDS, 32'h0);
    settle();

    // 2,048 ahead waits in its port until the head moves
    range_case(2048, 2, 140, 40);
    cfg_range(REG_AHEAD_HOLDS, 90, 32'hFFFF_FFFF);
    settle();

    // all four ports offering at once still gives two per cycle
    port_policy = PORTS_ROUND;
    offer_limit = 4;
    rate_check(2, 1200, 1.9, "four ports offering unblocked headers");

    port_policy = PORTS_RANDOM;
    set_port_gaps(30);
    bridge.ready_mode = ord_bridge::READY_TOGETHER;
    free_traffic(600);

    round_robin_case();
    turn_after_single_pick();
    lone_headers();
    write_during_commit();
  endtask

  // Headers sent one at a time into an idle block, over three laps of the
  // drain's 64-entry written bitmap. With no other port and no bank in use,
  // each must take exactly the 10 edges of the pipeline. The gap before each
  // header steps through three lengths, and a lap of 64 moves the step by
  // one, so every sequence number arrives at three phases of the drain.
  task automatic lone_headers();
    int latency;
    settle();
    for (int k = 0; k < 192; k++) begin
      send(unique_completion(1'b1, 1'b0, 16'h0D00));
      wait_released(last_index, 40, "lone header");
      latency = board.load_edge_of(last_index) - board.capture_edge_of(last_index);
      if (latency != 10)
        board.fail($sformatf("lone %s took %0d edges from ingress to the release register, expected 10",
                             board.describe(last_index), latency));
      cycles(3 + k % 3);
    end
    settle();
  endtask

  // A pair sent the given number of edges apart into an idle block. At a
  // spacing of three the drain reads the second header before its write, and
  // the write sets its written bit at the edge at which the first commits.
  // The drain then waits on that bit, so a commit that cleared it would stall
  // the drain for good. The spacing steps through 2, 3 and 4 every 64 pairs,
  // and a single header every 32 pairs moves the pair by one entry, so each
  // spacing meets every bit of the bitmap. Both headers are unblocked and must
  // reach the release register within the interface's 12 edges.
  task automatic write_during_commit();
    int first;
    int spacing;
    int latency;

    settle();
    for (int k = 0; k < 192; k++) begin
      if (k % 32 == 0) begin
        send(unique_completion(1'b1, 1'b0, 16'h0E00), 1'b0, 2);
        wait_released(last_index, 40, "header between pairs");
        cycles(4);
      end

      spacing = 2 + k / 64;
      send(unique_completion(1'b1, 1'b0, 16'h0E01), 1'b0, 0);
      first = last_index;
      cycles(spacing);
      send(unique_completion(1'b1, 1'b0, 16'h0E02), 1'b0, 1);
      wait_released(last_index, 40, $sformatf("second header of a pair %0d edges apart", spacing));
      if (!board.is_released(last_index))
        break;

      if (board.capture_edge_of(last_index) - board.capture_edge_of(first) != spacing)
        board.fail($sformatf("testbench: pair taken %0d edges apart, expected %0d",
                             board.capture_edge_of(last_index) - board.capture_edge_of(first),
                             spacing));
      for (int index = first; index <= last_index; index++) begin
        latency = board.load_edge_of(index) - board.capture_edge_of(index);
        if (latency > 12)
          board.fail($sformatf("%s of a pair %0d edges apart took %0d edges to the release register, expected at most 12",
                               board.describe(index), spacing, latency));
      end
      cycles(4);
    end
    settle();
  endtask

  // Three ports offer heads of three banks at one edge, right after a single
  // pick on one of them. The two oldest meet the conditions of an unblocked
  // header and must reach the release register within 12 edges, whichever
  // ports the arbiter takes first. The youngest is the third taken at that
  // edge, so the interface sets it no bound. The port of the single pick
  // moves on by one each round, and every fourth round the oldest head moves
  // to the next of the three ports.
  task automatic turn_after_single_pick();
    int    single;
    int    order [3];
    int    heads [3];
    string what;

    settle();
    offer_limit = 4;
    for (int round = 0; round < 12; round++) begin
      single = round % 4;
      for (int k = 0; k < 3; k++)
        order[k] = (single + 1 + (k + round / 4) % 3) % 4;
      what = $sformatf("three heads after a single pick on port %0d, the oldest on port %0d", single,
                       order[0]);
      send(unique_completion(1'b1, 1'b0, 16'h0F00), 1'b0, single);
      wait_released(last_index, 40, $sformatf("single pick on port %0d", single));
      cycles(4);

      for (int p = 0; p < 4; p++)
        ports[p].enabled = 1'b0;
      for (int k = 0; k < 3; k++) begin
        send(unique_completion(1'b1, 1'b0, 16'h0F01), 1'b0, order[k]);
        heads[k] = last_index;
      end
      foreach (order[k])
        ports[order[k]].enabled = 1'b1;
      wait_released(heads[2], 40, what);
      for (int p = 0; p < 4; p++)
        ports[p].enabled = 1'b1;

      if (board.capture_edge_of(heads[0]) != board.capture_edge_of(heads[2]) ||
          board.capture_edge_of(heads[1]) != board.capture_edge_of(heads[2])) begin
        board.fail($sformatf("testbench: %s taken at edges %0d, %0d and %0d", what,
                             board.capture_edge_of(heads[0]), board.capture_edge_of(heads[1]),
                             board.capture_edge_of(heads[2])));
        continue;
      end
      expect_unblocked(heads[0], heads[1], 12, 100, what);
      cycles(4);
    end
    settle();
  endtask

  // The head waits on port 1 while port 0 offers ten later headers of the
  // same bank, so only one of the two can be taken each time the bank opens.
  // A double pick of ports 2 and 3 goes first. The head and every header
  // behind it on port 1 meet the conditions of an unblocked header and must
  // reach the release register within 12 edges, whatever order the arbiter
  // takes the ports in.
  task automatic round_robin_case();
    int head;

    settle();
    offer_limit = 4;
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    send(free_header(), 1'b0, 2);
    send(free_header(), 1'b0, 3);
    ports[2].enabled = 1'b1;
    ports[3].enabled = 1'b1;
    cycles(20);
    ports[2].enabled = 1'b0;
    ports[3].enabled = 1'b0;

    head = board.next_index;
    for (int k = 0; k <= 80; k++)
      send(free_header(), 1'b0, (k > 0 && k % 8 == 0) ? 0 : 1);
    ports[0].enabled = 1'b1;
    ports[1].enabled = 1'b1;
    wait_released(head + 80, 300, "headers on port 1 beside one bank on port 0");
    for (int k = 0; k < 80; k++) begin
      string reason;
      reason = board.unblocked_reason(head + k);
      if ((k == 0 || k % 8 != 0) && reason != "")
        board.fail($sformatf("testbench: %s on port 1 beside one bank on port 0 is not unblocked: %s",
                             board.describe(head + k), reason));
    end
    settle();
  endtask

  // ==========================================================================
  // window_full: blocked entries fill the window, then ingress stalls
  // ==========================================================================
  task automatic run_window_full();
    int depth;
    depth = board.depth;
    window_probe(depth, 1'b1);
    cfg_check(REG_HIGH_WATER, depth);
    cfg_range(REG_AHEAD_HOLDS, 50, 32'hFFFF_FFFF);
    cfg_check(REG_DROPPED, 32'd0);
    cfg_check(REG_STATUS, 32'd0);
    cfg_write(REG_HIGH_WATER, 32'h0, 4'hF, 1'b0);
    cfg_check(REG_HIGH_WATER, depth);
    settle();

    cfg_write(REG_WINDOW_LIM, 32'd5);
    window_probe(5, 1'b0);
    cfg_write(REG_WINDOW_LIM, depth - 1);
    window_probe(depth - 1, 1'b0);
    cfg_write(REG_WINDOW_LIM, 32'd63);
    settle();

    limit_lowered(0);
    limit_lowered(1);
    cfg_write(REG_WINDOW_LIM, 32'd63);
    settle();
  endtask

  // WINDOW_LIM written to 4 with ten or more reads held in the window. The
  // completion and at most seven headers after it may still enter, so the
  // completions from the eighth on stay out while seven held reads follow
  // the write. One extra read moves the write to the other drain lane.
  task automatic limit_lowered(int extra);
    int probes [$];

    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0430, 8'h01, address(), 10'd1));
    wait_released(last_index, 100, "write of group 4");
    send(mem_write(attributes(1'b1, 1'b0), 16'h0630, 8'h02, address(), 10'd1));
    wait_released(last_index, 100, "write of group 6");

    for (int k = 0; k < 10 + extra; k++)
      send(mem_read(attributes(rng.chance(50), 1'b1), 16'h0431, 8'(k), address(), 10'd1));
    cfg_write(REG_WINDOW_LIM, 32'd4);
    for (int k = 0; k < 7; k++)
      send(mem_read(attributes(rng.chance(50), 1'b1), 16'h0631, 8'(k), address(), 10'd1));
    for (int k = 0; k < 4; k++) begin
      send(unique_completion(1'b1, rng.chance(50), 16'h7100 + 16'(k)));
      probes.push_back(last_index);
    end
    cycles(150);
    foreach (probes[k])
      expect_waiting(probes[k], $sformatf("header %0d after a WINDOW_LIM write of 4", 8 + k));

    // the reads of group 4 leave and the seven of group 6 still fill the window
    bridge.force_acks(1'b1, {8'd1, 4'd4}, 1'b0, 12'h0, 1'b1);
    cycles(150);
    foreach (probes[k])
      expect_waiting(probes[k], $sformatf("header %0d after a WINDOW_LIM write of 4, seven held",
                                          8 + k));
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
    window_probe(4, 1'b0);
  endtask

  // ==========================================================================
  // completion_chain: one transaction ID leaves at one per cycle
  // ==========================================================================
  task automatic check_chain(int chain [$], string what);
    for (int k = 1; k < chain.size(); k++) begin
      int step;
      step = board.transfer_edge_of(chain[k]) - board.transfer_edge_of(chain[k-1]);
      if (step != 1)
        board.fail($sformatf("%s: %s left %0d edges after the previous one, expected 1",
                             what, board.describe(chain[k]), step));
    end
  endtask

  task automatic run_completion_chain();
    int chain [$];
    offer_limit = 2;
    port_policy = PORTS_ROUND;

    for (int k = 0; k < 24; k++) begin
      send(completion(attributes(1'b1, rng.chance(50)), 1'b1, 1'b0, 16'(rng.next()), 3'b000,
                      12'(96 - 4 * k), 16'h0777, 8'h42, 7'h0, rng.next()));
      chain.push_back(last_index);
      send(unique_completion(1'b1, 1'b0, 16'h0555));
    end
    settle();
    check_chain(chain, "chain beside independent completions");

    chain.delete();
    for (int k = 0; k < 24; k++) begin
      send(completion(attributes(1'b1, 1'b0), 1'b1, 1'b0, 16'h0888, 3'b000, 12'(96 - 4 * k),
                      16'h0778, 8'h43, 7'h0, rng.next()));
      chain.push_back(last_index);
    end
    settle();
    check_chain(chain, "chain alone");

    // a chain of strongly ordered completions behind an acknowledged write
    chain.delete();
    send(mem_write(attributes(1'b1, 1'b0), 16'h0300, 8'h01, address(), 10'd1));
    for (int k = 0; k < 12; k++) begin
      send(completion(attributes(1'b0, 1'b0), 1'b1, 1'b0, 16'h0300, 3'b000, 12'd4, 16'h0779,
                      8'h44, 7'h0, rng.next()));
      chain.push_back(last_index);
    end
    settle();

    // RO completions of one transaction wait behind a strongly ordered
    // completion that itself waits for an acknowledge, at every fill level
    offer_limit = 4;
    for (int fill = 0; fill + 8 <= board.limit; fill += 3)
      blocked_chain(fill);
    ido_completion_groups();
    free_traffic(100);
  endtask

  // An IDO completion is grouped by its completer (bus 3, group 3), so it
  // waits for the writes of group 3 and not for those of its requester's
  // group 0.
  task automatic ido_completion_groups();
    int writes [$];
    int reply;

    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0012, 8'h21, address(), 10'd1));
    writes.push_back(last_index);
    send(mem_write(attributes(1'b1, 1'b0), 16'h0308, 8'h22, address(), 10'd1));
    writes.push_back(last_index);
    foreach (writes[k])
      wait_released(writes[k], 100, "write before an IDO completion");
    send(completion(attributes(1'b0, 1'b1), 1'b1, 1'b0, 16'h0308, 3'b000, 12'd4, 16'h0012, 8'h23,
                    7'h0, rng.next()));
    reply = last_index;
    cycles(80);
    expect_waiting(reply, "IDO completion from bus 3 with groups 0 and 3 busy");

    bridge.force_acks(1'b1, {8'd1, 4'd0}, 1'b0, 12'h0, 1'b1);
    cycles(60);
    expect_waiting(reply, "IDO completion from bus 3 with the write of group 3 unacknowledged");
    bridge.force_acks(1'b1, {8'd1, 4'd3}, 1'b0, 12'h0, 1'b1);
    wait_released(reply, 60, "IDO completion after the write of group 3 is acknowledged");

    // with only the requester's group busy it leaves at once
    send(mem_write(attributes(1'b1, 1'b0), 16'h0012, 8'h24, address(), 10'd1));
    wait_released(last_index, 100, "write of group 0");
    send(completion(attributes(1'b0, 1'b1), 1'b1, 1'b0, 16'h0308, 3'b000, 12'd4, 16'h0012, 8'h25,
                    7'h0, rng.next()));
    wait_released(last_index, 60, "IDO completion from bus 3 with only group 0 busy");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  task automatic blocked_chain(int fill);
    int          head;
    int          members [$];
    logic [7:0]  tag;
    settle();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0200, 8'h01, address(), 10'd1));
    wait_released(last_index, 100, "write before a blocked chain");
    for (int k = 0; k < fill; k++)
      send(mem_read(attributes(1'b1, 1'b0), id_in_group(9), 8'(k), address(), 10'd1));
    tag = 8'(fill);
    send(completion(attributes(1'b0, 1'b0), 1'b1, 1'b0, 16'h0A00, 3'b000, 12'd16, 16'h0B00, tag,
                    7'h0, rng.next()));
    head = last_index;
    for (int k = 0; k < 4; k++) begin
      send(completion(attributes(1'b1, rng.chance(50)), 1'b1, 1'b0, 16'h0A00, 3'b000,
                      12'(12 - 4 * k), 16'h0B00, tag, 7'h0, rng.next()));
      members.push_back(last_index);
      send(unique_completion(1'b1, 1'b0, 16'h0C00));
    end
    cycles(40);
    expect_waiting(head, "strongly ordered completion with a write unacknowledged");
    foreach (members[k])
      expect_waiting(members[k], "completion behind a waiting one of its transaction");
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // ==========================================================================
  // mode_switch: traffic in mode B after a quiet switch, and back
  // ==========================================================================
  task automatic run_mode_switch();
    port_policy = PORTS_RANDOM;
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 85;
    ordering_traffic(400);

    switch_clock(1'b1);
    offer_limit = 2;
    port_policy = PORTS_ROUND;
    free_traffic(1200);
    settle();
    offer_limit = 4;
    port_policy = PORTS_RANDOM;
    bridge.ready_mode    = ord_bridge::READY_APART;
    bridge.ready_percent = 75;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 50;
    ordering_traffic(400);
    cfg_read(REG_ID);
    cfg_read(REG_GROUP_MAP);

    switch_clock(1'b0);
    free_traffic(300);
    settle();

    // rst_n while a switch to pclk_g5 is under way: the switch completes
    bridge.ready_mode = ord_bridge::READY_OFF;
    cycles(3);
    clk_sel = 1'b1;
    #(3.0 * period_ns * 1ns);
    reset_begin(1'b0);
    rst_n = 1'b0;
    #(8.0 * period_ns * 1ns);
    rst_n = 1'b1;
    reset_end(1'b1, 1'b1);
    first_access();
    check_after_reset("rst_n during a switch to pclk_g5");
    free_traffic(200);
    switch_clock(1'b0);
    free_traffic(200);
  endtask

  // ==========================================================================
  // resets: each reset alone and together in mid-traffic, por_n in a switch
  // ==========================================================================
  task automatic traffic_then_reset(bit use_por, bit use_rst, real offset, string where);
    dirty_registers();
    port_policy = PORTS_RANDOM;
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 90;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 30;
    for (int k = 0; k < 500; k++)
      send(ordering_header());
    cycles(100);

    // writes left unacknowledged and headers still in the block at the reset
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    cycles(50);
    if (counts_zero() || board.all_released())
      board.fail($sformatf("testbench: %s found no write outstanding or no header in flight",
                           where));
    pulse_reset(use_por, use_rst, 20.0 * period_ns, 8.0 * period_ns, offset * period_ns);
    first_access();
    check_after_reset(where);
  endtask

  task automatic run_resets();
    traffic_then_reset(1'b0, 1'b1, 0.37, "rst_n alone");
    traffic_then_reset(1'b1, 1'b0, 0.61, "por_n alone");
    traffic_then_reset(1'b1, 1'b1, 0.13, "por_n and rst_n");

    // por_n at each point of a switch from pclk_g6 to pclk_g5, which takes
    // up to 15 ns; steps of 1.1 ns fall in every cycle of both sources
    for (int k = 0; k <= 14; k++) begin
      bit keep;
      keep = (k == 7);
      settle();
      dirty_registers();
      settle();
      bridge.ready_mode = ord_bridge::READY_OFF;
      cycles(3);
      clk_sel = 1'b1;
      #((0.13 + 1.1 * k) * period_ns * 1ns);
      reset_begin(1'b0);
      por_n = 1'b0;
      if (!keep)
        clk_sel = 1'b0;
      #(20.0 * period_ns * 1ns);
      por_n = 1'b1;
      // with clk_sel still high the core starts on pclk_g6 and then switches
      reset_end(keep, !keep);
      first_access();
      check_after_reset($sformatf("por_n %0.2f ns into a switch", (0.13 + 1.1 * k) * period_ns));
      if (keep)
        switch_clock(1'b0);
    end
  endtask

  // ==========================================================================
  // reset_random: resets from a random start state
  // ==========================================================================
  task automatic run_reset_random();
    ordering_traffic(300);
    settle();
    traffic_then_reset(1'b0, 1'b1, 0.45, "rst_n alone");
    traffic_then_reset(1'b1, 1'b1, 0.21, "por_n and rst_n");
    traffic_then_reset(1'b1, 1'b0, 0.83, "por_n alone");
  endtask

  // ==========================================================================
  // range_underflow: headers behind the head, acknowledges below zero
  // ==========================================================================
  task automatic run_range_underflow();
    int head;
    int flag;

    free_traffic(200);
    settle();

    // 4,095 and 3,072 behind the head are dropped
    head = board.next_index;
    send_behind((head + 4095) % 4096, 1);
    send_behind((head + 3072) % 4096, 2);
    cycles(30);
    free_traffic(100);
    settle();
    cfg_read(REG_DROPPED);
    cfg_read(REG_STATUS);
    settle();

    // 3,071 ahead waits for the head and is never dropped
    head = board.next_index;
    span_limit = 3300;
    for (int p = 0; p < 3; p++)
      ports[p].enabled = 1'b0;
    for (int k = 0; k < 3071; k++)
      send(free_header(), 1'b0, k % 3);
    send(free_header(), 1'b0, 3);
    cycles(60);
    for (int p = 0; p < 3; p++)
      ports[p].enabled = 1'b1;
    settle(4000);
    span_limit = 3000;
    cfg_read(REG_DROPPED);

    // two acknowledges of one group in one cycle: ack0 first
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    for (int k = 0; k < 4; k++)
      send(mem_write(attributes(1'b1, 1'b0), id_in_group(3), 8'(k), address(), 10'd1));
    wait_released(last_index, 100, "writes previous the underflow");
    cycles(10);
    bridge.pending[3] -= 3;
    bridge.force_acks(1'b1, {8'd3, 4'd3}, 1'b1, {8'd3, 4'd3}, 1'b0);
    cycles(10);
    send(mem_read(attributes(1'b0, 1'b0), id_in_group(5), 8'h33, address(), 10'd1));
    flag = last_index;
    cycles(80);
    expect_waiting(flag, "read with one write still unacknowledged after a dropped acknowledge");
    bridge.pending[3] -= 1;
    bridge.force_acks(1'b1, {8'd5, 4'd3}, 1'b1, {8'd1, 4'd3}, 1'b0);
    wait_released(flag, 100, "read after the last acknowledge");
    bridge.force_acks(1'b1, {8'd1, 4'd9}, 1'b1, {8'd0, 4'd9}, 1'b0);
    bridge.force_acks(1'b1, {8'd0, 4'd3}, 1'b0, 12'h0, 1'b0);
    cycles(10);
    cfg_read(REG_UNDERFLOWS);
    cfg_read(REG_STATUS);
    cfg_write(REG_STATUS, 32'h3);
    cfg_read(REG_STATUS);
    cfg_read(REG_UNDERFLOWS);
    cfg_read(REG_DROPPED);
    bridge.ack_mode = ord_bridge::ACK_PROMPT;

    // STATUS written with byte 0 disabled clears nothing
    set_status_bits();
    cfg_write(REG_STATUS, 32'h0, 4'h1);
    cfg_check(REG_STATUS, 32'd3);
    cfg_write(REG_STATUS, 32'h0, 4'hE);
    cfg_check(REG_STATUS, 32'd3);
    cfg_write(REG_STATUS, 32'h3, 4'h0);
    cfg_check(REG_STATUS, 32'd3);
    cfg_write(REG_STATUS, 32'h3, 4'h1);
    cfg_check(REG_STATUS, 32'd0);
    set_status_bits();
    cfg_write(REG_STATUS, 32'hFFFF_FF02, 4'h1);
    cfg_check(REG_STATUS, 32'd1);
    settle();
    status_byte_disabled();
  endtask

  // one header dropped as behind and one acknowledge dropped
  task automatic set_status_bits();
    settle();
    send_behind((board.next_index + 4095) % 4096, 2);
    bridge.force_acks(1'b1, {8'd2, 4'd11}, 1'b0, 12'h0, 1'b0);
    cycles(30);
    cfg_check(REG_STATUS, 32'd3);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic start_run();
    int   index;
    logic [31:0] depth;

    wait_run("power-up");
    cfg_read(REG_WINDOW_LIM, 0);
    board.expect_read(last_index, READ_RANGE, 32'd32, 32'd44);
    index = last_index;
    offer_limit = 2;
    for (int k = 0; k < 24; k++)
      send(free_header());
    wait_released(index, 300, "WINDOW_LIM read after power-up");
    depth = board.result_of(index);
    if (depth >= 32 && depth <= 44)
      board.set_depth(int'(depth));
    settle();
    offer_limit = 4;

    // one call of dispatch, so that the runs are compiled once
    more_runs.push_front(run);
    foreach (more_runs[k]) begin
      if (k > 0) begin
        settle();
        offer_limit      = 4;
        port_policy      = PORTS_ROUND;
        in_order         = 1'b0;
        reserved_percent = 0;
        span_limit       = 3000;
        board.run_name   = more_runs[k];
      end
      dispatch(more_runs[k]);
    end
    finish_run();
  endtask

  task automatic dispatch(string name);
    case (name)
      "workload":         run_workload();
      "ordering_stalls":  run_ordering_stalls();
      "flags_messages":   run_flags_messages();
      "ack_withheld":     run_ack_withheld();
      "config_remap":     run_config_remap();
      "reorder_wrap":     run_reorder_wrap();
      "window_full":      run_window_full();
      "completion_chain": run_completion_chain();
      "mode_switch":      run_mode_switch();
      "resets":           run_resets();
      "reset_random":     run_reset_random();
      "range_underflow":  run_range_underflow();
      "order_ctrl":       run_order_ctrl();
      "order_random":     run_order_random();
      "latency_ports":    run_latency_ports();
      "latency_two_ports": run_latency_two_ports();
      "latency_claimed_pairs": run_latency_claimed_pairs();
      "latency_far_writes": run_latency_far_writes();
      "ingress_gap":        run_ingress_gap();
      "ingress_gap_switch": run_ingress_gap_switch();
      "ingress_two_valids": run_ingress_two_valids();
      "ingress_backlog":    run_ingress_backlog();
      "bank_forced_write":  run_bank_forced_write();
      default:            board.fail($sformatf("no run named %s", name));
    endcase
  endtask
