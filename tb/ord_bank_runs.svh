// ============================================================================
// ord_bank_runs.svh : bank request flop against the drain's re-read
// ============================================================================

  localparam int BANK_LEAD    = 8;
  localparam int BANK_OFFSETS = 16;

  // ==========================================================================
  // bank_forced_write: two words for one bank as the drain re-reads it
  // ==========================================================================
  // A GROUP_MAP write at sequence number g stops the drain, and the drain
  // starts again by reading g+1 from the commit pointer. Headers g+9 and g+17
  // share the bank of g+1 and are taken on consecutive edges, so that while
  // the drain is stopped one can sit in the bank's request flop with the
  // other in a lane register. That flop must be written before the second
  // word reaches it, and a read of g+1 in that cycle would lose g+9.
  //
  // The edge at which the drain starts again cannot be seen at the ports, so
  // the pair is offered 0 to 15 cycles after the GROUP_MAP write, once behind
  // eight headers and once behind nine. The headers between them come after
  // the pair, so that no older header takes a lane from it. A lost word
  // stops the drain, so a round that does not settle fails.
  task automatic bank_round(int offset, int lead, output int map_index, output int pair_index);
    int later [$];
    int index;

    settle(2000);
    for (int k = 0; k < lead; k++)
      send(free_message(), 1'b0, k % 2);
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1, 1'b1, lead % 2);
    map_index = last_index;
    send(free_message(), 1'b0, (lead + 1) % 2);

    // the pair of bank (g+1) % 8 waits, the rest is only entered here
    for (int step = 2; step <= 17; step++) begin
      index = board.push(free_message(), 1'b0, 14'(rng.next()), 4'(rng.next()), 1'b0);
      later.push_back(index);
    end
    pair_index = map_index + 9;

    cycles(lead / 2 + offset);
    ports[2].push(board.word_of(map_index + 9), map_index + 9);
    ports[3].push(board.word_of(map_index + 17), map_index + 17);

    cycles(4);
    foreach (later[k])
      if (later[k] != map_index + 9 && later[k] != map_index + 17)
        ports[k % 2].push(board.word_of(later[k]), later[k]);
    last_index = board.next_index - 1;
  endtask

  task automatic run_bank_forced_write();
    int map_index;
    int pair_index;
    int nearest;
    int farthest;
    int distance;

    nearest  = 1000;
    farthest = -1000;
    offer_limit = 4;
    in_order    = 1'b0;
    for (int lead = BANK_LEAD; lead <= BANK_LEAD + 1; lead++)
      for (int offset = 0; offset < BANK_OFFSETS; offset++) begin
        bank_round(offset, lead, map_index, pair_index);
        settle(2000);
        distance = board.capture_edge_of(pair_index) - board.capture_edge_of(map_index);
        if (distance < nearest)
          nearest = distance;
        if (distance > farthest)
          farthest = distance;
        if (board.capture_edge_of(pair_index + 8) != board.capture_edge_of(pair_index))
          board.fail($sformatf("testbench: %s and %s taken at edges %0d and %0d",
                               board.describe(pair_index), board.describe(pair_index + 8),
                               board.capture_edge_of(pair_index),
                               board.capture_edge_of(pair_index + 8)));
      end
    $display("NOTE bank_forced_write: %0d rounds, bank pair taken %0d to %0d edges after the GROUP_MAP write",
             2 * BANK_OFFSETS, nearest, farthest);
  endtask
