// ============================================================================
// ord_latency_runs.svh : unblocked latency at two headers a cycle
// ============================================================================

  localparam int SPREAD_PATTERN   = 0;
  localparam int SPREAD_ANY_PORT  = 1;
  localparam int SPREAD_TWO_PORTS = 2;

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic string mode_name();
    return on_g5 ? "mode B" : "mode A";
  endfunction

  // Port 0 carries five of every nine sequence numbers in the pattern, and
  // with two ports one of them often runs eight or more numbers ahead.
  function automatic int spread_port(int spread, int k);
    int pattern [9];
    pattern = '{0, 1, 0, 0, 1, 0, 0, 2, 3};
    case (spread)
      SPREAD_PATTERN:   return pattern[k % 9];
      SPREAD_TWO_PORTS: return rng.chance(50) ? 1 : 3;
      default:          return rng.below(4);
    endcase
  endfunction

  // Posted messages with RO set are neither flags nor counted, and they wait
  // for no older header.
  function automatic header_t free_message();
    return message(attributes(1'b1, rng.chance(50)), rng.chance(50), 3'(rng.below(5)),
                   16'(rng.next()), 8'(rng.next()), 8'(rng.next()), rng.next());
  endfunction

  // A CfgWr0 with RO set, so that its completion is no flag. Registers 11 and
  // above and writes without the inline bit change nothing, and STATUS is
  // written with 0 unless a pair clears it.
  task automatic claimed_write(int register, bit inline_data, int port, logic [31:0] data = 32'h0);
    cfg_write(register, (register == REG_STATUS) ? data : rng.next(), 4'hF, inline_data, port);
  endtask

  task automatic claimed_any(int port);
    case (rng.below(6))
      0:       claimed_write(REG_HIGH_WATER, 1'b1, port);
      1:       claimed_write(REG_STATUS, 1'b1, port);
      2:       claimed_write(rng.between(11, 1023), 1'b1, port);
      3:       claimed_write(rng.chance(50) ? REG_WINDOW_LIM : REG_GROUP_MAP, 1'b0, port);
      4:       claimed_write(REG_ID, 1'b1, port);
      default: claimed_write(REG_STATUS, 1'b0, port);
    endcase
  endtask

  // The checker holds every unblocked header to 12 edges, and most is a
  // tighter bound where nothing else is in the way. With share at 100 every
  // header of the input must meet the conditions of an unblocked header,
  // otherwise at least that percentage of it.
  task automatic expect_unblocked(int first, int last, int most, int share, string what);
    int    worst;
    int    measured;
    int    misses;
    int    latency;
    string reason;
    worst    = 0;
    measured = 0;
    misses   = 0;
    for (int index = first; index <= last; index++) begin
      reason = board.unblocked_reason(index);
      if (reason != "") begin
        misses++;
        if (share == 100 && misses <= 3)
          board.fail($sformatf("testbench: %s: %s is not unblocked: %s", what,
                               board.describe(index), reason));
        continue;
      end
      measured++;
      latency = board.load_edge_of(index) - board.capture_edge_of(index);
      if (latency > worst)
        worst = latency;
      if (latency > most && latency <= 12)
        board.fail($sformatf("%s: %s took %0d edges from ingress to the release register, expected at most %0d",
                             what, board.describe(index), latency, most));
    end
    if (100 * measured < share * (last + 1 - first))
      board.fail($sformatf("testbench: %s: %0d of %0d headers unblocked, expected at least %0d%%",
                           what, measured, last + 1 - first, share));
    $display("NOTE %s: %0d of %0d headers unblocked, worst %0d edges to the release register",
             what, measured, last + 1 - first, worst);
  endtask

  // At most two rpN_valid high a cycle and both release readys high. With
  // taken_in_order set, headers are offered in sequence order and each only
  // into a port that will take it at the next edge, so every header is taken
  // in sequence order.
  task automatic offers_begin(bit taken_in_order, string what);
    settle();
    if (board.order_ctrl != 2'b00)
      board.fail($sformatf("testbench: %s needs ORDER_CTRL clear", what));
    in_order    = taken_in_order;
    offer_limit = 2;
  endtask

  task automatic offers_end();
    settle();
    in_order    = 1'b0;
    offer_limit = 4;
  endtask

  // Each port holds a header until it is taken, and a free port offers its
  // oldest header as soon as it is the oldest of the free ports. The ports
  // that run ahead hand over headers before older ones, so only the headers
  // of the port that falls behind meet the conditions. Those are the ones
  // that an arbiter blind to age, or a bank closed by a younger header,
  // keeps waiting.
  task automatic spread_stream(int spread, int count, int share, string what);
    int first;
    offers_begin(1'b0, what);
    first = board.next_index;
    for (int k = 0; k < count; k++) begin
      keep_fed(16);
      send(free_message(), 1'b0, spread_port(spread, k));
    end
    offers_end();
    expect_unblocked(first, board.next_index - 1, 12, share, {what, " in ", mode_name()});
  endtask

  // Messages with one claimed write in about every seven headers, on any
  // port, every header taken in sequence order.
  task automatic claimed_stream(int count, string what);
    int first;
    offers_begin(1'b1, what);
    first = board.next_index;
    for (int k = 0; k < count; k++) begin
      keep_fed(16);
      if (rng.chance(15))
        claimed_any(rng.below(4));
      else
        send(free_message(), 1'b0, rng.below(4));
    end
    offers_end();
    expect_unblocked(first, board.next_index - 1, 12, 100, {what, " in ", mode_name()});
  endtask

  task automatic in_both_modes(int step);
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        switch_clock(1'b1);
      case (step)
        0: begin
          spread_stream(SPREAD_PATTERN, 900, 5, "ports 0, 1, 0, 0, 1, 0, 0, 2, 3 in turn");
          spread_stream(SPREAD_ANY_PORT, 900, 1, "any port");
        end
        1: repeat (4)
             spread_stream(SPREAD_TWO_PORTS, 900, 5, "port 1 or 3");
        3: far_writes_case();
        default: begin
          claimed_pairs();
          same_register_pairs();
          claimed_stream(900, "claimed writes among messages");
        end
      endcase
    end
    switch_clock(1'b0);
  endtask

  // ==========================================================================
  // latency_ports: one port carries most consecutive numbers
  // ==========================================================================
  task automatic run_latency_ports();
    in_both_modes(0);
  endtask

  // ==========================================================================
  // latency_two_ports: a younger header closes a bank ahead of an older one
  // ==========================================================================
  task automatic run_latency_two_ports();
    in_both_modes(1);
  endtask

  // ==========================================================================
  // latency_claimed_pairs: two claimed writes in one drain cycle
  // ==========================================================================
  // Two claimed writes taken at one edge on ports 0 and 1 with nothing else
  // in the block, and in every other round a memory read one edge later.
  // Nothing competes for the arbiter or a bank, so each takes 10 edges. Both
  // STATUS bits are set beforehand and each write to STATUS clears one or
  // both of them, so a read after the pair shows that both writes acted.
  task automatic claimed_pair(int first_register, bit first_inline, int second_register,
                              bit second_inline, bit read_after);
    int          heads [$];
    logic [31:0] first_clear;
    logic [31:0] second_clear;
    logic [31:0] status_after;
    string first_data;
    string second_data;
    string read;
    string what;

    first_data  = first_inline ? "" : " (no data)";
    second_data = second_inline ? "" : " (no data)";
    read        = read_after ? " and a read" : "";
    what = $sformatf("claimed writes to registers %0d%s and %0d%s%s in %s", first_register,
                     first_data, second_register, second_data, read, mode_name());
    first_clear  = (second_register == REG_STATUS) ? 32'h1 : 32'h3;
    second_clear = (first_register == REG_STATUS) ? 32'h2 : 32'h3;
    status_after = 32'h3;
    if (first_register == REG_STATUS && first_inline)
      status_after &= ~first_clear;
    if (second_register == REG_STATUS && second_inline)
      status_after &= ~second_clear;
    if (first_register == REG_STATUS || second_register == REG_STATUS)
      set_status_bits();
    offers_begin(1'b1, what);
    claimed_write(first_register, first_inline, 0, first_clear);
    heads.push_back(last_index);
    claimed_write(second_register, second_inline, 1, second_clear);
    heads.push_back(last_index);
    if (read_after) begin
      send(mem_read(attributes(rng.chance(50), 1'b0), id_in_group(9), 8'h5D, address(), 10'd1),
           1'b0, 2);
      heads.push_back(last_index);
    end
    offers_end();

    if (board.capture_edge_of(heads[1]) != board.capture_edge_of(heads[0]) ||
        (read_after && board.capture_edge_of(heads[2]) != board.capture_edge_of(heads[0]) + 1))
      board.fail($sformatf("testbench: %s taken at edges %0d, %0d and %0d", what,
                           board.capture_edge_of(heads[0]), board.capture_edge_of(heads[1]),
                           board.capture_edge_of(heads[heads.size() - 1])));
    expect_unblocked(heads[0], heads[heads.size() - 1], 10, 100, what);
    if (first_register == REG_STATUS || second_register == REG_STATUS)
      cfg_check(REG_STATUS, status_after);
  endtask

  task automatic claimed_pairs();
    for (int read_after = 0; read_after < 2; read_after++) begin
      claimed_pair(REG_HIGH_WATER, 1'b1, REG_STATUS, 1'b1, read_after);
      claimed_pair(REG_STATUS, 1'b1, REG_HIGH_WATER, 1'b1, read_after);
      claimed_pair(REG_HIGH_WATER, 1'b0, REG_STATUS, 1'b0, read_after);
      claimed_pair(REG_STATUS, 1'b0, REG_HIGH_WATER, 1'b1, read_after);
      claimed_pair(11, 1'b1, 1023, 1'b1, read_after);
      claimed_pair(REG_STATUS, 1'b1, 17, 1'b1, read_after);
      claimed_pair(REG_STATUS, 1'b1, REG_STATUS, 1'b1, read_after);
      claimed_pair(REG_ID, 1'b0, REG_HIGH_WATER, 1'b1, read_after);
    end
  endtask

  // Both writes of a pair to one register, the second over what the first
  // left. Only the edge they were taken at is checked here, because a limit
  // write may hold the window and so these make no latency case.
  task automatic register_pair(int register, logic [31:0] first_data, logic [3:0] first_enables,
                               logic [31:0] second_data, logic [3:0] second_enables,
                               logic [31:0] expected, string name, string what);
    int first;
    int read;

    offers_begin(1'b1, what);
    cfg_write(register, first_data, first_enables, 1'b1, 0);
    first = last_index;
    cfg_write(register, second_data, second_enables, 1'b1, 1);
    offers_end();
    if (board.capture_edge_of(last_index) != board.capture_edge_of(first))
      board.fail($sformatf("testbench: %s taken at edges %0d and %0d", what,
                           board.capture_edge_of(first), board.capture_edge_of(last_index)));

    cfg_read(register);
    read = last_index;
    board.expect_read(read, READ_EXACT, expected, 32'hFFFF_FFFF);
    wait_released(read, 300, what);
    if (board.result_of(read) != expected)
      board.fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, name,
                           board.result_of(read), expected));
  endtask

  // Lane 1 merges into the limit that lane 0 left, and leaves byte 0 alone.
  // Lane 1 after a locking write on lane 0 is a locked write, and only a
  // reset clears LOCK again.
  task automatic same_register_pairs();
    logic [31:0] value;

    value = 32'(rng.between(6, board.depth - 6));
    register_pair(REG_WINDOW_LIM, value, 4'h1, {24'h0, 8'(rng.next())}, 4'hE, value, "WINDOW_LIM",
                  $sformatf("WINDOW_LIM %0d on lane 0, bytes 3:1 on lane 1, in %s", value, mode_name()));
    cfg_write(REG_WINDOW_LIM, 32'd63);
    settle();
    cfg_check(REG_WINDOW_LIM, board.depth);

    register_pair(REG_ORDER_CTRL, 32'h8000_0000, 4'h9, {30'(rng.next()), 2'(rng.between(1, 3))},
                  4'h1, 32'h8000_0000, "ORDER_CTRL",
                  $sformatf("locking ORDER_CTRL write on lane 0, bits 1:0 on lane 1, in %s", mode_name()));
    unlock_by_reset($sformatf("rst_n after a locking pair in %s", mode_name()));
  endtask

  task automatic run_latency_claimed_pairs();
    in_both_modes(2);
  endtask

  // ==========================================================================
  // latency_far_writes: a drain stall behind headers written far ahead
  // ==========================================================================
  // Port 3 holds back the first 100 numbers while port 1 writes the next
  // eight, 100 or more ahead of the commit pointer, so the drain reads them
  // later as words it has not seen written. Port 3 then sends the 100 missing
  // numbers and 60 more, one a cycle, and from number 108 on it writes eight
  // behind the drain, into the banks that the drain reads next.
  // Number 99 leaves 10 edges after its ingress, and 100 beside it. The drain
  // reads two a cycle from the commit pointer, so 101 to 113 follow two a
  // cycle and 114 leaves at its due edge, 10 edges after its ingress. From
  // 114 on every header is unblocked, taken alone by one port and alone in
  // its bank, so 10 edges is the bound for them and not the interface's 12.
  // Numbers 108 to 113 fail the rate item and have no bound.
  task automatic far_writes_case();
    int    first;
    int    start;
    int    waited;
    int    expected;
    string what;

    what = $sformatf("eight headers written far ahead, then one port in %s", mode_name());
    offers_begin(1'b0, what);
    while (board.next_index % 8 != 0)
      send(free_message(), 1'b0, 0);
    settle();

    ports[3].enabled = 1'b0;
    first = board.next_index;
    for (int k = 0; k < 168; k++)
      send(free_message(), 1'b0, (k >= 100 && k < 108) ? 1 : 3);
    waited = 0;
    while (!board.is_taken(first + 107) && waited < 40) begin
      @(cycle_done);
      waited++;
    end
    cycles(12);
    ports[3].enabled = 1'b1;
    offers_end();

    // stimulus as intended
    start = board.capture_edge_of(first);
    for (int k = 0; k < 168; k++) begin
      expected = (k < 100) ? start + k : start + k - 8;
      if ((k >= 100 && k < 108) ? board.capture_edge_of(first + k) > start - 12
                                : board.capture_edge_of(first + k) != expected) begin
        board.fail($sformatf("testbench: %s: %s taken at edge %0d, port 3 started at %0d", what,
                             board.describe(first + k), board.capture_edge_of(first + k), start));
        return;
      end
    end

    // release order
    for (int k = 0; k < 8; k++) begin
      expected = board.load_edge_of(first + 99) + (k + 1) / 2;
      if (board.load_edge_of(first + 100 + k) > expected)
        board.fail($sformatf("%s: %s reached the release register at edge %0d, expected by %0d, two a cycle after %s",
                             what, board.describe(first + 100 + k),
                             board.load_edge_of(first + 100 + k), expected,
                             board.describe(first + 99)));
    end
    expect_unblocked(first, first + 99, 10, 100, {what, ", numbers 0 to 99"});
    expect_unblocked(first + 114, first + 167, 10, 100, {what, ", numbers 114 to 167"});
    $display("NOTE %s: 99 took %0d edges, 100 and 107 left %0d and %0d edges after it, 114 took %0d edges",
             what, board.load_edge_of(first + 99) - board.capture_edge_of(first + 99),
             board.load_edge_of(first + 100) - board.load_edge_of(first + 99),
             board.load_edge_of(first + 107) - board.load_edge_of(first + 99),
             board.load_edge_of(first + 114) - board.capture_edge_of(first + 114));
  endtask

  task automatic run_latency_far_writes();
    in_both_modes(3);
  endtask
