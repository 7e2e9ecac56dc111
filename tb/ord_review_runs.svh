// ============================================================================
// ord_review_runs.svh : cancelled-pick arrivals and STATUS byte enables
// ============================================================================

  // ==========================================================================
  // Staged ingress
  // ==========================================================================
  // Port p opens delays[p] cycles after the call. Ports 0 and 1 open
  // together, so their headers enter the window as one pair.
  task automatic open_ports_staged(int delays [4]);
    int longest;
    longest = 0;
    foreach (delays[p])
      if (delays[p] > longest)
        longest = delays[p];
    for (int step = 0; step <= longest; step++) begin
      foreach (delays[p])
        if (delays[p] == step)
          ports[p].enabled = 1'b1;
      @(cycle_done);
    end
  endtask

  // idle block, every port shut
  task automatic shut_ports();
    settle();
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
  endtask

  // younger header in a later transfer
  task automatic expect_later(int older, int younger, string what);
    if (!board.is_released(older) || !board.is_released(younger))
      return;
    if (board.transfer_edge_of(younger) <= board.transfer_edge_of(older))
      board.fail($sformatf("%s: %s left at edge %0d, not after older %s at edge %0d", what,
                           board.describe(younger), board.transfer_edge_of(younger),
                           board.describe(older), board.transfer_edge_of(older)));
  endtask

  // An arrival taken two edges after the pair enters the window at the edge
  // of the cancelled pick, so the sweep must have made that gap at least once.
  function automatic void expect_cancel_cycle(int gaps [$], string what);
    string seen;
    seen = "";
    foreach (gaps[k]) begin
      if (gaps[k] == 2)
        return;
      seen = {seen, $sformatf(" %0d", gaps[k])};
    end
    board.fail($sformatf("testbench: %s never taken two edges after the pair (gaps%s)", what, seen));
  endfunction

  // ==========================================================================
  // Doorbell behind an IDO write
  // ==========================================================================
  // W1 and the IDO write P of one requester enter as a pair, so P waits on
  // W1. W1 is picked at the next edge, and P is picked one edge later and
  // cancelled, because W1 is not in the count yet. The doorbell N must keep
  // its bit on P when it arrives at that edge.
  task automatic doorbell_at_cancel(int delay, ref int gaps [$]);
    logic [15:0] requester;
    int          first;
    int          ido;
    int          doorbell;
    string       what;

    what      = $sformatf("doorbell %0d cycles behind an IDO write", delay);
    requester = 16'h0360;
    shut_ports();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'hD1, address(), 10'd1), 1'b0, 0);
    first = last_index;
    send(mem_write(attributes(1'b0, 1'b1), requester, 8'hD2, address(), 10'd1), 1'b0, 1);
    ido = last_index;
    send(mem_write(attributes(1'b0, 1'b0), requester, 8'hD3, address(), 10'd1), 1'b0, 2);
    doorbell = last_index;
    open_ports_staged('{0, 0, delay, 0});

    wait_released(first, 100, what);
    cycles(40);
    gaps.push_back(board.capture_edge_of(doorbell) - board.capture_edge_of(ido));
    expect_waiting(ido, {what, ", IDO write P"});
    expect_waiting(doorbell, {what, ", doorbell N"});

    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(doorbell, 200, what);
    expect_later(ido, doorbell, what);
    settle();
  endtask

  // ==========================================================================
  // IDO read behind an RO write of its requester
  // ==========================================================================
  // D and the read F enter as a pair, so F waits on D. D is picked at the
  // next edge, and F starts to wait one edge later, which cancels the pick of
  // the RO write W that entered behind them. The IDO read R of W's requester
  // must keep its bit on W when it arrives at that edge.
  task automatic ido_read_at_cancel(int delay, ref int gaps [$]);
    logic [15:0] requester;
    int          write;
    int          flag;
    int          held;
    int          read;
    string       what;

    what      = $sformatf("IDO read %0d cycles behind an RO write of its requester", delay);
    requester = 16'h0150;
    shut_ports();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0220, 8'hE1, address(), 10'd1), 1'b0, 0);
    write = last_index;
    send(mem_read(attributes(1'b0, 1'b0), 16'h0420, 8'hE2, address(), 10'd1), 1'b0, 1);
    flag = last_index;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'hE3, address(), 10'd1), 1'b0, 2);
    held = last_index;
    send(mem_read(attributes(1'b0, 1'b1), requester, 8'hE4, address(), 10'd1), 1'b0, 3);
    read = last_index;
    open_ports_staged('{0, 0, 1, delay});

    wait_released(write, 100, what);
    cycles(40);
    gaps.push_back(board.capture_edge_of(read) - board.capture_edge_of(flag));
    expect_waiting(flag, {what, ", read F"});
    expect_waiting(held, {what, ", RO write W"});
    expect_waiting(read, {what, ", IDO read R"});

    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(read, 200, what);
    expect_later(held, read, what);
    settle();
  endtask

  // ==========================================================================
  // GROUP_MAP write behind an IDO write
  // ==========================================================================
  // The doorbell case with a GROUP_MAP write in the doorbell's place. Its
  // completion must wait for P, and the IDO write Q of the requester, grouped
  // by the new map, must not leave before P is acknowledged.
  task automatic remap_at_cancel(int delay, ref int gaps [$]);
    logic [15:0] requester;
    int          first;
    int          ido;
    int          commit;
    int          moved;
    string       what;

    what      = $sformatf("GROUP_MAP write %0d cycles behind an IDO write", delay);
    requester = 16'h0360;
    shut_ports();
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'hF1, address(), 10'd1), 1'b0, 0);
    first = last_index;
    send(mem_write(attributes(1'b0, 1'b1), requester, 8'hF2, address(), 10'd1), 1'b0, 1);
    ido = last_index;
    cfg_write(REG_GROUP_MAP, 32'd4, 4'h1, 1'b1, 2);
    commit = last_index;
    send(mem_write(attributes(1'b0, 1'b1), requester, 8'hF3, address(), 10'd1), 1'b0, 3);
    moved = last_index;
    open_ports_staged('{0, 0, delay, delay});

    wait_released(first, 100, what);
    cycles(40);
    gaps.push_back(board.capture_edge_of(commit) - board.capture_edge_of(ido));
    expect_waiting(ido, {what, ", IDO write P"});
    expect_waiting(commit, {what, ", its completion"});
    expect_waiting(moved, {what, ", IDO write Q of the moved requester"});

    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    wait_released(commit, 200, what);
    wait_released(moved, 200, what);
    expect_later(ido, commit, what);
    cfg_write(REG_GROUP_MAP, 32'd8, 4'h1);
    settle();
  endtask

  // ==========================================================================
  // Sweeps over the arrival edge
  // ==========================================================================
  // The arrival steps from the pair's edge to five edges after it, so one
  // step lands on the cancelled pick even if ingress adds an edge.
  task automatic cancel_arrival_flags();
    int doorbell_gaps [$];
    int read_gaps [$];
    for (int delay = 0; delay < 6; delay++)
      doorbell_at_cancel(delay, doorbell_gaps);
    expect_cancel_cycle(doorbell_gaps, "doorbell");
    for (int delay = 1; delay < 6; delay++)
      ido_read_at_cancel(delay, read_gaps);
    expect_cancel_cycle(read_gaps, "IDO read");
  endtask

  task automatic cancel_arrival_remap();
    int gaps [$];
    for (int delay = 0; delay < 6; delay++)
      remap_at_cancel(delay, gaps);
    expect_cancel_cycle(gaps, "GROUP_MAP write");
  endtask

  // ==========================================================================
  // STATUS write with byte 0 disabled
  // ==========================================================================
  // A bit is cleared only when its data bit and the enable of byte 0 are
  // both set.
  task automatic status_byte_disabled();
    set_status_bits();
    cfg_write(REG_STATUS, 32'h3, 4'hE);
    cfg_check(REG_STATUS, 32'd3);
    cfg_write(REG_STATUS, 32'h3, 4'h1);
    cfg_check(REG_STATUS, 32'd0);
    settle();
  endtask
