// ============================================================================
// ord_ingress_runs.svh : in-range headers taken while older ones are missing
// ============================================================================

  // A header 0 to 2,047 ahead of the head is stored whatever is missing before
  // it, so a port that offers one must transfer it soon. The watched runs keep
  // at most INGRESS_HELD headers in the bench, valids included, and the port
  // slots hold 12 more. Only these can be older than an offered header and
  // not yet in the buffer, 16 edges at two a cycle. Its port's own three
  // slots, the ready register and a bank conflict of two edges on each slot
  // add 10, so a wait over 32 edges is a stall.
  localparam int INGRESS_HELD   = 20;
  localparam int INGRESS_WAIT   = 32;

  // Below 512 headers in the block the buffer has over 1,500 free rows, and
  // with the span held under 2,048 every offered header is in range.
  localparam int INGRESS_FEW    = 512;

  bit    ingress_watching;
  int    ingress_stalls;
  int    ingress_worst;
  int    ingress_watched;
  string ingress_what;

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic int taken_between(int first, int last);
    int total;
    total = 0;
    for (int index = first; index <= last; index++)
      total += int'(board.is_taken(index));
    return total;
  endfunction

  function automatic string first_untaken(int first, int last);
    for (int index = first; index <= last; index++)
      if (!board.is_taken(index))
        return board.describe(index);
    return "none";
  endfunction

  // headers taken at ingress and not yet transferred at the release ports
  function automatic int in_block();
    int total;
    total = 0;
    board.advance();
    for (int index = board.oldest_live; index < board.next_index; index++)
      total += int'(board.entries[index % SLOTS].state == TAKEN);
    return total;
  endfunction

  function automatic void check_valid_count();
    if ($countones(rp_valid) > offer_limit)
      board.fail($sformatf("testbench: %0d rpN_valid high (%b), at most %0d allowed",
                           $countones(rp_valid), rp_valid, offer_limit));
  endfunction

  // Every header from first to last taken at ingress within limit cycles.
  task automatic expect_taken(int first, int last, int limit, string what, output bit done);
    int waited;
    waited = 0;
    done   = 1'b0;
    while (taken_between(first, last) <= last - first) begin
      if (waited >= limit) begin
        board.fail($sformatf("%s: %0d of %0d headers taken at ingress within %0d cycles (rpN_valid %b, rpN_ready %b), first missing %s",
                             what, taken_between(first, last), last + 1 - first, limit,
                             rp_valid, rp_ready, first_untaken(first, last)));
        return;
      end
      @(cycle_done);
      check_valid_count();
      waited++;
    end
    done = 1'b1;
    $display("NOTE %s: %0d headers taken at ingress in %0d cycles", what, last + 1 - first,
             waited);
  endtask

  // Nothing from first to last may leave before the head reaches it.
  task automatic expect_held(int first, int last, string what);
    for (int index = first; index <= last; index++)
      if (board.is_released(index))
        board.fail($sformatf("%s: %s was released before an older header was sent", what,
                             board.describe(index)));
  endtask

  // --------------------------------------------------------------------------
  // Watch on every port: an in-range header offered while the block holds
  // fewer than INGRESS_FEW headers is transferred within INGRESS_WAIT edges
  // --------------------------------------------------------------------------
  task automatic watch_ingress();
    int waited [4];
    int tags [4];
    foreach (waited[p]) begin
      waited[p] = 0;
      tags[p]   = -1;
    end
    while (ingress_watching) begin
      int  held;
      bit  few;
      @(cycle_done);
      check_valid_count();
      held = in_block();
      few  = held < INGRESS_FEW;
      if (few)
        ingress_watched++;
      for (int p = 0; p < 4; p++) begin
        if (!ports[p].valid || ports[p].tag != tags[p] || !few ||
            ports[p].tag - board.oldest_live >= 2048) begin
          waited[p] = 0;
          tags[p]   = ports[p].valid ? ports[p].tag : -1;
          continue;
        end
        waited[p]++;
        if (waited[p] > ingress_worst)
          ingress_worst = waited[p];
        if (waited[p] == INGRESS_WAIT + 1) begin
          ingress_stalls++;
          if (ingress_stalls <= 3)
            board.fail($sformatf("%s: rp%0d held %s for over %0d edges with %0d headers in the block (rpN_valid %b, rpN_ready %b)",
                                 ingress_what, p, board.describe(ports[p].tag), INGRESS_WAIT,
                                 held, rp_valid, rp_ready));
        end
      end
    end
  endtask

  task automatic watch_begin(string what);
    ingress_what     = what;
    ingress_stalls   = 0;
    ingress_worst    = 0;
    ingress_watched  = 0;
    ingress_watching = 1'b1;
    fork
      watch_ingress();
    join_none
  endtask

  task automatic watch_end();
    ingress_watching = 1'b0;
    @(cycle_done);
    if (ingress_stalls > 3)
      board.fail($sformatf("%s: %0d stalls in all", ingress_what, ingress_stalls));
    if (ingress_watched == 0)
      board.fail($sformatf("testbench: %s: never fewer than %0d headers in the block",
                           ingress_what, INGRESS_FEW));
    $display("NOTE %s: longest wait of an offered in-range header %0d edges, %0d cycles watched",
             ingress_what, ingress_worst, ingress_watched);
  endtask

  // ==========================================================================
  // ingress_gap: the head not yet sent, 60 headers behind it on three ports
  // ==========================================================================
  // The arbiter passes two headers a cycle, so the 60 need 30 edges. Four
  // more cover the edge that raises the valids and the port register ahead
  // of the arbiter.
  task automatic run_ingress_gap();
    int first;
    bit done;
    string what;

    what = "headers 1 to 60 on ports 1 to 3 with header 0 not yet sent";
    settle();
    offer_limit = 4;
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    first = board.next_index;
    send(free_message(), 1'b0, 0);
    for (int n = 1; n <= 60; n++)
      send(free_message(), 1'b0, 1 + n % 3);
    for (int p = 1; p < 4; p++)
      ports[p].enabled = 1'b1;
    expect_taken(first + 1, first + 60, 34, what, done);
    expect_held(first + 1, first + 60, what);

    ports[0].enabled = 1'b1;
    wait_released(first + 60, 200, what);
    settle();
  endtask

  // ==========================================================================
  // ingress_gap_switch: mode switch with the head not yet sent
  // ==========================================================================
  // One port takes one header a cycle, so 12 headers are in by 12 edges, and
  // four more cover the valid and the port register as above.
  task automatic quiet_switch(bit to_g5, string what);
    bridge.ready_mode = ord_bridge::READY_OFF;
    cycles(3);
    if (rp_valid !== 4'b0000 || ack_valid !== 2'b00 || rel0_ready !== 1'b0 ||
        rel1_ready !== 1'b0)
      board.fail($sformatf("%s: group not quiet for the switch (rpN_valid %b, ackN_valid %b, release readys %b%b)",
                           what, rp_valid, ack_valid, rel0_ready, rel1_ready));
    clk_sel = to_g5;
    #(20.0 * period_ns * 1ns);
    on_g5 = to_g5;
    cycles(4);
    bridge.ready_mode = ord_bridge::READY_ON;
  endtask

  task automatic run_ingress_gap_switch();
    int first;
    bit done;
    string what;

    what = "headers 1 to 12 on port 1 with header 0 not yet sent";
    settle();
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    first = board.next_index;
    send(free_message(), 1'b0, 0);
    for (int n = 1; n <= 12; n++)
      send(free_message(), 1'b0, 1);
    ports[1].enabled = 1'b1;
    expect_taken(first + 1, first + 12, 16, what, done);

    // The switch needs every valid low, so a header left on rp1 rules it out.
    if (done) begin
      quiet_switch(1'b1, what);
      expect_held(first + 1, first + 12, what);
    end else begin
      board.fail($sformatf("%s: rp1_valid still high, the group cannot be quiesced for the switch",
                           what));
    end

    ports[0].enabled = 1'b1;
    wait_released(first + 12, 200, {what, ", header 0 sent after the switch"});
    settle();
    if (done)
      switch_clock(1'b0);
  endtask

  // ==========================================================================
  // ingress_two_valids: root ports that raise at most two valids at a time
  // ==========================================================================
  // Ports 2 and 3 offer all of 8 to 15 before ports 0 and 1 open, so 0 to 7
  // can go only once 14 and 15 are in. Sixteen headers on at most two valids
  // take eight edges, and eight more cover the ready registers.
  task automatic two_valids_case();
    int first;
    int waited;
    bit done;
    string what;

    what = "8 to 15 on ports 2 and 3 ahead of 0 to 7 on ports 0 and 1, two valids";
    settle();
    offer_limit = 2;
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    first = board.next_index;
    for (int k = 0; k < 16; k++)
      send(free_message(), 1'b0, (k < 8) ? k % 2 : 2 + k % 2);
    ports[2].enabled = 1'b1;
    ports[3].enabled = 1'b1;
    waited = 0;
    while ((ports[2].words.size() > 0 || ports[3].words.size() > 0) && waited < 40) begin
      @(cycle_done);
      waited++;
    end
    ports[0].enabled = 1'b1;
    ports[1].enabled = 1'b1;
    expect_taken(first, first + 15, 16, what, done);

    offer_limit = 4;
    settle();
  endtask

  // Random ports and at most three valids. A port whose valid is up keeps it
  // up until the transfer, so three ports can wait on a header in the fourth.
  // The ports rest at random, so a younger header often goes up first.
  task automatic three_valids_stream(int count);
    settle();
    offer_limit = 3;
    set_port_gaps(50);
    watch_begin("messages on random ports, three valids");
    for (int k = 0; k < count; k++) begin
      keep_fed(INGRESS_HELD - 1);
      if (ingress_stalls > 0)
        offer_limit = 4;
      send(free_message(), 1'b0, rng.below(4));
    end
    while (!ports_idle()) begin
      @(cycle_done);
      if (ingress_stalls > 0)
        offer_limit = 4;
    end
    watch_end();
    offer_limit = 4;
    settle();
  endtask

  // Each block puts 0 to 7 on a port that rests in 75% of cycles and 8 to 19
  // on the other three in turn. Where the three go first, their heads are 8
  // to 10 ahead and their valids hold the three allowed, so 0 waits in the
  // fourth port. Once a stall is seen, a fourth valid lets the block drain.
  task automatic three_valids_blocks(int blocks);
    int slow;
    settle();
    offer_limit = 3;
    watch_begin("blocks of 20 with 0 to 7 on a resting port, three valids");
    for (int block = 0; block <= blocks; block++) begin
      while (!ports_idle()) begin
        @(cycle_done);
        if (ingress_stalls > 0)
          offer_limit = 4;
      end
      if (block == blocks)
        break;
      slow = rng.below(4);
      for (int p = 0; p < 4; p++)
        ports[p].gap_percent = (p == slow) ? 75 : 0;
      for (int k = 0; k < INGRESS_HELD; k++)
        send(free_message(), 1'b0, (k < 8) ? slow : (slow + 1 + k % 3) % 4);
    end
    watch_end();
    offer_limit = 4;
    settle();
  endtask

  task automatic run_ingress_two_valids();
    two_valids_case();
    three_valids_stream(400);
    three_valids_blocks(16);
  endtask

  // ==========================================================================
  // ingress_backlog: every class, readys high 70% of cycles
  // ==========================================================================
  // Flags wait on slow acknowledges and the window backs up into the buffer,
  // so the head stalls while the ports run more than 62 ahead of it.
  task automatic run_ingress_backlog();
    port_policy          = PORTS_RANDOM;
    span_limit           = 400;
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 70;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 30;
    watch_begin("ordering mix with readys high 70% of cycles");
    for (int k = 0; k < 4000; k++) begin
      keep_fed(INGRESS_HELD - 1);
      send(ordering_header());
    end
    while (!ports_idle())
      @(cycle_done);
    watch_end();
    span_limit  = 3000;
    port_policy = PORTS_ROUND;
    settle();
  endtask
