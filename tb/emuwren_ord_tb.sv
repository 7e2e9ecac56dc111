// ============================================================================
// emuwren_ord_tb.sv : self-checking top-level testbench
// ============================================================================

module emuwren_ord_tb;

  import ord_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns;
  real  g5_period_ns;
  logic pclk_g6;
  logic pclk_g5;
  logic scan_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk_sel;
  logic        por_n;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] cfg_self_id;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  logic [3:0]  rp_valid;
  word_t       rp_data [4];
  wire  [3:0]  rp_ready;

  wire         rel0_valid;
  wire  [159:0] rel0_data;
  logic        rel0_ready;
  wire         rel1_valid;
  wire  [159:0] rel1_data;
  logic        rel1_ready;

  logic [1:0]  ack_valid;
  logic [11:0] ack_data [2];
  wire  [1:0]  ack_ready;

  emuwren_ord dut (
    .pclk_g6     (pclk_g6),
    .pclk_g5     (pclk_g5),
    .scan_clk    (scan_clk),
    .clk_sel     (clk_sel),
    .por_n       (por_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .cfg_self_id (cfg_self_id),
    .rp0_valid   (rp_valid[0]),
    .rp0_data    (rp_data[0]),
    .rp0_ready   (rp_ready[0]),
    .rp1_valid   (rp_valid[1]),
    .rp1_data    (rp_data[1]),
    .rp1_ready   (rp_ready[1]),
    .rp2_valid   (rp_valid[2]),
    .rp2_data    (rp_data[2]),
    .rp2_ready   (rp_ready[2]),
    .rp3_valid   (rp_valid[3]),
    .rp3_data    (rp_data[3]),
    .rp3_ready   (rp_ready[3]),
    .rel0_valid  (rel0_valid),
    .rel0_data   (rel0_data),
    .rel0_ready  (rel0_ready),
    .rel1_valid  (rel1_valid),
    .rel1_data   (rel1_data),
    .rel1_ready  (rel1_ready),
    .ack0_valid  (ack_valid[0]),
    .ack0_data   (ack_data[0]),
    .ack0_ready  (ack_ready[0]),
    .ack1_valid  (ack_valid[1]),
    .ack1_data   (ack_data[1]),
    .ack1_ready  (ack_ready[1]),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  localparam int PHASE_RESET = 0;
  localparam int PHASE_SWEEP = 1;
  localparam int PHASE_RUN   = 2;

  localparam int PORTS_ROUND  = 0;
  localparam int PORTS_RANDOM = 1;

  string        run;
  string        run_list;
  string        more_runs [$];
  int           seed;
  int           watchdog_us;
  ord_random    rng;
  ord_random    drive_rng;
  ord_checker   board;
  ord_bridge    bridge;
  ord_root_port ports [4];

  // which source the core runs on, as the bench expects it
  bit           on_g5;
  int           edge_count;
  realtime      last_edge_time;
  event         cycle_done;
  bit           ending;

  // reset sequence
  int           phase;
  int           reset_fall_edge;
  int           reset_rise_edge;
  bit           check_in_reset;
  bit           check_rise_window;
  int           resets_done;

  // outputs must change only at edges of the expected source
  realtime      output_change_time;
  bit           output_changed;

  // samples taken at the previous cycle
  logic [3:0]   seen_rp_ready;
  logic         seen_rel0_valid;
  logic         seen_rel1_valid;
  word_t        seen_rel0_data;
  word_t        seen_rel1_data;
  logic [1:0]   seen_ack_ready;

  // stimulus policy
  int           offer_limit;
  int           skip_period;
  int           skip_phase;
  int           port_policy;
  bit           in_order;
  int           reserved_percent;
  int           span_limit;
  int           transfers;
  int           last_index;
  logic [23:0]  txn_counter;
  logic [7:0]   host_tag;

  // release-rate measurement
  bit           measuring;
  int           measure_cycles;
  int           measure_ready_cycles;
  int           measure_headers;
  real          release_rate;
  bit           rate_measured;

  // ==========================================================================
  // Clock generation and bench cycle
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    g5_period_ns = period_ns * 1.25;
    pclk_g6  = 1'b0;
    pclk_g5  = 1'b0;
    scan_clk = 1'b0;
    fork
      forever #(period_ns / 2.0 * 1ns) pclk_g6 = ~pclk_g6;
      // pclk_g5 is offset so that its edges never meet those of pclk_g6
      begin
        #(period_ns * 0.3 * 1ns);
        forever #(g5_period_ns / 2.0 * 1ns) pclk_g5 = ~pclk_g5;
      end
      forever #(period_ns * 5.0 * 1ns) scan_clk = ~scan_clk;
    join_none
  end

  always @(posedge pclk_g6)
    if (!on_g5) begin
      edge_count++;
      last_edge_time = $realtime;
    end

  always @(posedge pclk_g5)
    if (on_g5) begin
      edge_count++;
      last_edge_time = $realtime;
    end

  always @(negedge pclk_g6)
    if (!on_g5 && !ending)
      bench_cycle();

  always @(negedge pclk_g5)
    if (on_g5 && !ending)
      bench_cycle();

  // Written as a loop on an event control, not as a combinational block, so
  // that every simulator wakes it at the time of each change.
  always begin
    @(rp_ready or ack_ready or rel0_valid or rel1_valid);
    output_change_time = $realtime;
    output_changed     = 1'b1;
  end

  // ==========================================================================
  // One cycle: handshakes of the last edge, checks, then new drive values
  // ==========================================================================
  task automatic bench_cycle();
    bit transfer;
    bit taken [2];
    bit readys_high;

    board.now_edge = edge_count;
    board.now_ns   = $realtime / 1ns;
    readys_high = rel0_ready && rel1_ready;

    if (phase == PHASE_RUN) begin
      // ingress
      for (int p = 0; p < 4; p++)
        if (ports[p].valid && seen_rp_ready[p] === 1'b1) begin
          board.captured(ports[p].tag, p, edge_count);
          ports[p].taken();
        end
      board.end_captures();

      // release pair
      transfer = seen_rel0_valid === 1'b1 && rel0_ready && rel1_ready;
      if (transfer) begin
        transfers++;
        release_lane(seen_rel0_data, 0);
        if (seen_rel1_valid === 1'b1)
          release_lane(seen_rel1_data, 1);
        if (measuring)
          measure_headers += 1 + int'(seen_rel1_valid === 1'b1);
      end else if (seen_rel0_valid === 1'b1) begin
        if (rel0_valid !== 1'b1 || rel1_valid !== seen_rel1_valid || rel0_data !== seen_rel0_data ||
            (seen_rel1_valid === 1'b1 && rel1_data !== seen_rel1_data))
          board.fail($sformatf("release pair changed without a transfer (readys %0b%0b): lane 0 seq 0x%03h -> valid %0b seq 0x%03h, lane 1 valid %0b -> %0b",
                               rel0_ready, rel1_ready, seq_of(seen_rel0_data), rel0_valid,
                               seq_of(rel0_data), seen_rel1_valid, rel1_valid));
      end

      // acknowledges, ack0 first
      for (int a = 0; a < 2; a++) begin
        taken[a] = bridge.ack_valid[a] && seen_ack_ready[a] === 1'b1;
        if (taken[a])
          void'(board.ack(bridge.ack_word[a]));
      end
      bridge.taken(taken[0], taken[1]);

      board.end_edge(readys_high);
      if (measuring) begin
        measure_cycles++;
        if (readys_high)
          measure_ready_cycles++;
      end
    end

    check_outputs();

    if (phase == PHASE_RUN) begin
      if (rel0_valid === 1'b1)
        board.loaded(rel0_data, edge_count);
      if (rel1_valid === 1'b1)
        board.loaded(rel1_data, edge_count);
    end

    seen_rp_ready   = rp_ready;
    seen_rel0_valid = rel0_valid;
    seen_rel1_valid = rel1_valid;
    seen_rel0_data  = rel0_data;
    seen_rel1_data  = rel1_data;
    seen_ack_ready  = ack_ready;

    drive();
    -> cycle_done;

    if (board.errors >= 20 && !ending)
      end_run("too many errors");
  endtask

  task automatic release_lane(word_t word, int lane);
    board.released(word, lane, edge_count, transfers);
    if (word[31:29] inside {FMT_3DW_DATA, FMT_4DW_DATA} && word[28:24] == TYPE_MEM)
      bridge.received(word[145:142]);
  endtask

  // --------------------------------------------------------------------------
  // Port levels in each phase of the reset sequence
  // --------------------------------------------------------------------------
  task automatic check_outputs();
    bit any_ready;
    bit all_ready;
    any_ready = (rp_ready !== 4'b0000) || (ack_ready !== 2'b00);
    all_ready = (rp_ready === 4'b1111) && (ack_ready === 2'b11);

    if (rel1_valid === 1'b1 && rel0_valid !== 1'b1 && phase != PHASE_RESET)
      board.fail("rel1_valid high while rel0_valid is low");

    case (phase)
      PHASE_RESET: begin
        if (check_in_reset && edge_count - reset_fall_edge >= 4 &&
            (any_ready || rel0_valid !== 1'b0 || rel1_valid !== 1'b0))
          board.fail($sformatf("%0d edges into reset: readys %b/%b, release valids %b%b, all must be low",
                               edge_count - reset_fall_edge, rp_ready, ack_ready, rel0_valid,
                               rel1_valid));
      end
      PHASE_SWEEP: begin
        if (rel0_valid !== 1'b0 || rel1_valid !== 1'b0)
          board.fail($sformatf("release valids %b%b during reset or sweep", rel0_valid, rel1_valid));
        if (any_ready) begin
          if (!all_ready)
            board.fail($sformatf("readys did not rise together after reset: rp %b ack %b",
                                 rp_ready, ack_ready));
          if (check_rise_window &&
              (edge_count - reset_rise_edge < 256 || edge_count - reset_rise_edge > 264))
            board.fail($sformatf("readys rose %0d edges after the reset input, expected 256 to 264",
                                 edge_count - reset_rise_edge));
          if (output_change_time != last_edge_time)
            board.fail($sformatf("readys rose at %0.3f ns, not at an edge of %s (last at %0.3f ns)",
                                 output_change_time / 1ns, on_g5 ? "pclk_g5" : "pclk_g6",
                                 last_edge_time / 1ns));
          phase          = PHASE_RUN;
          output_changed = 1'b0;
        end
      end
      default: begin
        if ($isunknown({rp_ready, ack_ready, rel0_valid, rel1_valid}))
          board.fail($sformatf("unknown handshake output: rp %b ack %b rel %b%b", rp_ready,
                               ack_ready, rel0_valid, rel1_valid));
        if (ack_ready !== 2'b11)
          board.fail($sformatf("ack readys %b in operation, must stay high", ack_ready));
        if (rel0_valid === 1'b1 && $isunknown(rel0_data))
          board.fail("rel0_data unknown while valid");
        if (rel1_valid === 1'b1 && $isunknown(rel1_data))
          board.fail("rel1_data unknown while valid");
        if (output_changed && output_change_time != last_edge_time)
          board.fail($sformatf("a handshake output changed at %0.3f ns, not at an edge of %s (last at %0.3f ns)",
                               output_change_time / 1ns, on_g5 ? "pclk_g5" : "pclk_g6",
                               last_edge_time / 1ns));
        output_changed = 1'b0;
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Drive values for the next edge
  // --------------------------------------------------------------------------
  task automatic drive();
    int  count;
    bit  skip;
    if (phase == PHASE_RESET) begin
      rp_valid   = 4'b0000;
      ack_valid  = 2'b00;
      rel0_ready = 1'b0;
      rel1_ready = 1'b0;
      return;
    end

    count = 0;
    for (int p = 0; p < 4; p++)
      count += int'(ports[p].valid);
    skip = skip_period > 0 && (edge_count % skip_period) == skip_phase;

    // In sequence order, each header only into a port whose ready is high
    // for the coming edge, so that no younger header is taken before it.
    while (in_order && !skip && count < offer_limit) begin
      int best;
      best = -1;
      for (int p = 0; p < 4; p++)
        if (ports[p].words.size() > 0 && (best < 0 || ports[p].tags[0] < ports[best].tags[0]))
          best = p;
      if (best < 0 || !ports[best].can_offer() || rp_ready[best] !== 1'b1)
        break;
      ports[best].offer();
      count++;
    end

    // offer the oldest waiting headers first, as the root ports would
    for (int k = 0; k < 4 && !in_order && !skip && count < offer_limit; k++) begin
      int best;
      best = -1;
      for (int p = 0; p < 4; p++)
        if (ports[p].can_offer() && (best < 0 || ports[p].tags[0] < ports[best].tags[0]))
          best = p;
      if (best < 0)
        break;
      if (!drive_rng.chance(ports[best].gap_percent)) begin
        ports[best].offer();
        count++;
      end else begin
        ports[best].resting = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++)
      ports[p].resting = 1'b0;

    bridge.step(drive_rng, edge_count);

    for (int p = 0; p < 4; p++) begin
      rp_valid[p] = ports[p].valid;
      rp_data[p]  = ports[p].word;
    end
    rel0_ready = bridge.ready0;
    rel1_ready = bridge.ready1;
    for (int a = 0; a < 2; a++) begin
      ack_valid[a] = bridge.ack_valid[a];
      ack_data[a]  = bridge.ack_word[a];
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (ports[p].pending() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit counts_zero();
    for (int g = 0; g < GROUPS; g++)
      if (board.outstanding(g) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_run(string where);
    int waited;
    waited = 0;
    while (phase != PHASE_RUN) begin
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        board.fail($sformatf("readys never rose after %s", where));
        end_run("block did not leave reset");
      end
    end
  endtask

  // Bridge on, every port free; everything sent leaves and is acknowledged.
  task automatic settle(int limit = 30000);
    int waited;
    bridge.ready_mode = ord_bridge::READY_ON;
    bridge.ack_mode   = ord_bridge::ACK_PROMPT;
    bridge.ack_chunk  = 255;
    for (int p = 0; p < 4; p++) begin
      ports[p].enabled     = 1'b1;
      ports[p].gap_percent = 0;
    end
    skip_period = 0;
    waited = 0;
    while (!(board.all_released() && ports_idle() && bridge.outstanding() == 0 && counts_zero())) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("traffic did not drain within %0d cycles", limit));
        board.finish();
        end_run("drain timed out");
      end
    end
    cycles(4);
  endtask

  // Wait until one header has been released, or fail after a limit.
  task automatic wait_released(int index, int limit, string what);
    int waited;
    waited = 0;
    while (!board.is_released(index)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        board.fail($sformatf("%s: %s not released within %0d cycles", what,
                             board.describe(index), limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Sending headers
  // ==========================================================================
  task automatic send(header_t header, bit inline_data = 1'b0, int port = -1);
    int index;
    int waited;
    waited = 0;
    while (board.span() >= span_limit) begin
      @(cycle_done);
      waited++;
      if (waited > 8000) begin
        board.finish();
        end_run($sformatf("%s still in the block after 8,000 cycles", board.describe(board.oldest_live)));
      end
    end
    index = board.push(header, inline_data, 14'(rng.next()), 4'(rng.next()),
                         rng.chance(reserved_percent));
    if (port < 0)
      port = (port_policy == PORTS_RANDOM) ? rng.below(4) : index % 4;
    ports[port].push(board.word_of(index), index);
    last_index = index;
  endtask

  // Header behind the head: it must be dropped and counted.
  task automatic send_behind(int seq, int port);
    header_t header;
    word_t   word;
    header = completion('{tc: 3'd0, ido: 1'b0, ro: 1'b1, ns: 1'b0}, 1'b1, 1'b0, 16'hBEEF, 3'b000,
                        12'd4, 16'hDEAD, 8'h77, 7'h0, 32'hBAD0_0000 | seq);
    word = {14'h1234, 4'h0, 1'b0, 1'b0, 12'(seq), header};
    ports[port].push(word, -1);
  endtask

  function automatic logic [15:0] id_in_group(int group);
    logic [15:0] id;
    id        = 16'(rng.next());
    id[11:8]  = 4'(group);
    return id;
  endfunction

  function automatic attr_t attributes(bit ro, bit ido);
    attr_t attr;
    attr.tc  = 3'(rng.below(8));
    attr.ido = ido;
    attr.ro  = ro;
    attr.ns  = rng.chance(30);
    return attr;
  endfunction

  function automatic logic [63:0] address();
    return {rng.next(), rng.next()};
  endfunction

  function automatic header_t unique_completion(bit ro, bit ido, logic [15:0] completer);
    txn_counter++;
    return completion(attributes(ro, ido), rng.chance(70), 1'b0, completer, 3'b000,
                      12'(rng.between(4, 256)), txn_counter[23:8], txn_counter[7:0],
                      7'(rng.next()), rng.next());
  endfunction

  // --------------------------------------------------------------------------
  // Configuration requests to the block
  // --------------------------------------------------------------------------
  task automatic cfg_read(int register, int port = -1, bit ro = 1'b1, bit ido = 1'b0);
    host_tag++;
    send(config_request(1'b0, 1'b0, attributes(ro, ido), 16'h0000, host_tag, 4'hF, cfg_self_id,
                        10'(register), 32'h0), 1'b0, port);
  endtask

  task automatic cfg_write(int register, logic [31:0] data, logic [3:0] enables = 4'hF,
                           bit inline_data = 1'b1, int port = -1, bit ro = 1'b1,
                           bit ido = 1'b0);
    host_tag++;
    send(config_request(1'b1, 1'b0, attributes(ro, ido), 16'h0000, host_tag, enables,
                        cfg_self_id, 10'(register), data), inline_data, port);
  endtask

  task automatic cfg_check(int register, logic [31:0] value);
    cfg_read(register);
    board.expect_read(last_index, READ_EXACT, value, 32'hFFFF_FFFF);
  endtask

  task automatic cfg_range(int register, logic [31:0] low, logic [31:0] high);
    cfg_read(register);
    board.expect_read(last_index, READ_RANGE, low, high);
  endtask

  // ==========================================================================
  // Traffic mixes
  // ==========================================================================
  // Nothing in this mix waits: writes carry RO and go to groups 0 to 7, reads
  // carry IDO and come from requesters of groups 8 to 15, which never write.
  function automatic header_t free_header();
    int pick;
    pick = rng.below(100);
    if (pick < 40)
      return mem_write(attributes(1'b1, rng.chance(50)), id_in_group(rng.below(8)),
                       8'(rng.next()), address(), 10'(rng.between(1, 64)));
    if (pick < 60)
      return mem_read(attributes(rng.chance(50), 1'b1), id_in_group(rng.between(8, 15)),
                      8'(rng.next()), address(), 10'(rng.between(1, 64)));
    if (pick < 90)
      return unique_completion(1'b1, rng.chance(50), 16'(rng.next()));
    return message(attributes(1'b1, rng.chance(50)), rng.chance(50), 3'(rng.below(5)),
                   16'(rng.next()), 8'(rng.next()), 8'(rng.next()), rng.next());
  endfunction

  // Few requesters, so that IDs and transaction IDs collide often. 0x0100 and
  // 0x1100 share group 1.
  function automatic logic [15:0] pool_id();
    case (rng.below(4))
      0:       return 16'h0100;
      1:       return 16'h1100;
      2:       return 16'h0200;
      default: return 16'h0300;
    endcase
  endfunction

  function automatic header_t ordering_header();
    int          pick;
    logic [15:0] id;
    logic [15:0] other;
    pick  = rng.below(100);
    id    = pool_id();
    other = pool_id();
    if (pick < 30)
      return mem_write(attributes(rng.chance(85), rng.chance(50)), id, 8'(rng.next()), address(),
                       10'(rng.between(1, 32)));
    if (pick < 40)
      return message(attributes(rng.chance(50), rng.chance(50)), rng.chance(50), 3'(rng.below(5)),
                     id, 8'(rng.next()), 8'(rng.next()), rng.next());
    if (pick < 50)
      return mem_read(attributes(rng.chance(50), rng.chance(50)), id, 8'(rng.next()), address(),
                      10'(rng.between(1, 32)));
    if (pick < 54)
      return atomic_op(attributes(rng.chance(50), rng.chance(50)),
                       rng.chance(50) ? TYPE_FETCH : (rng.chance(50) ? TYPE_SWAP : TYPE_CAS), id,
                       8'(rng.next()), address());
    if (pick < 57) begin
      if (rng.chance(50))
        return io_read(attributes(1'b0, rng.chance(50)), id, 8'(rng.next()), rng.next());
      return config_request(rng.chance(50), rng.chance(50), attributes(1'b0, rng.chance(50)), id,
                            8'(rng.next()), 4'hF, cfg_self_id ^ 16'h0800, 10'(rng.below(64)),
                            rng.next());
    end
    if (pick < 97)
      return completion(attributes(rng.chance(50), rng.chance(50)), rng.chance(60), rng.chance(10),
                        id, 3'b000, 12'(rng.between(4, 64)), other, 8'(rng.below(3)),
                        7'(rng.next()), rng.next());
    return config_request(1'b0, 1'b0, attributes(rng.chance(50), rng.chance(50)), 16'h0000,
                          8'(rng.next()), 4'hF, cfg_self_id,
                          rng.chance(50) ? 10'(rng.below(3)) : 10'(rng.between(10, 40)), 32'h0);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The root ports and the bridge share both resets, so their state goes too.
  task automatic reset_begin(bit check_levels);
    phase          = PHASE_RESET;
    reset_fall_edge = edge_count;
    check_in_reset = check_levels;
    measuring      = 1'b0;
    board.reset_model();
    for (int p = 0; p < 4; p++)
      ports[p].clear();
    bridge.clear();
    rp_valid   = 4'b0000;
    ack_valid  = 2'b00;
    rel0_ready = 1'b0;
    rel1_ready = 1'b0;
    transfers  = 0;
  endtask

  task automatic reset_end(bit core_on_g5, bit window_check);
    on_g5             = core_on_g5;
    phase             = PHASE_SWEEP;
    reset_rise_edge   = edge_count;
    check_rise_window = window_check;
    resets_done++;
  endtask

  // Assert the chosen resets at an offset into a cycle, each for its own length.
  task automatic pulse_reset(bit use_por, bit use_rst, real por_ns, real rst_ns, real offset_ns);
    real first_ns;
    real last_ns;
    @(cycle_done);
    #(offset_ns * 1ns);
    reset_begin(!(use_por && on_g5));
    if (use_por)
      por_n = 1'b0;
    if (use_rst)
      rst_n = 1'b0;
    first_ns = (use_por && use_rst) ? ((por_ns < rst_ns) ? por_ns : rst_ns)
                                    : (use_por ? por_ns : rst_ns);
    last_ns  = (use_por && use_rst) ? ((por_ns > rst_ns) ? por_ns : rst_ns) : first_ns;
    #(first_ns * 1ns);
    if (use_por && use_rst) begin
      if (por_ns <= rst_ns)
        por_n = 1'b1;
      else
        rst_n = 1'b1;
      #((last_ns - first_ns) * 1ns);
    end
    por_n = 1'b1;
    rst_n = 1'b1;
    reset_end(use_por ? clk_sel : on_g5, 1'b1);
  endtask

  // Headers and acknowledges offered while the block sweeps, so that the
  // first edge with ready high carries a transfer on every port.
  task automatic first_access();
    cfg_read(REG_ID, 0);
    send(unique_completion(1'b1, 1'b0, 16'h4444), 1'b0, 1);
    send(mem_read(attributes(1'b0, 1'b1), id_in_group(12), 8'h01, address(), 10'd4), 1'b0, 2);
    send(message(attributes(1'b1, 1'b0), 1'b0, 3'd0, 16'h0900, 8'h02, 8'h7F, 32'h0), 1'b0, 3);
    bridge.force_acks(1'b1, {8'd1, 4'd5}, 1'b1, {8'd0, 4'd6}, 1'b0);
  endtask

  // Flags of all groups right after a reset. A count left from before the
  // reset would hold them for good, because the bridge dropped its acknowledges.
  task automatic stale_count_probe(string where);
    bridge.ready_mode = ord_bridge::READY_ON;
    bridge.ack_mode   = ord_bridge::ACK_HOLD;
    send(atomic_op(attributes(1'b0, 1'b0), TYPE_SWAP, pool_id(), 8'h5A, address()));
    wait_released(last_index, 80, $sformatf("AtomicOp after %s", where));
    send(mem_read(attributes(1'b0, 1'b0), pool_id(), 8'h5B, address(), 10'd1));
    wait_released(last_index, 80, $sformatf("read after %s", where));
    bridge.ack_mode   = ord_bridge::ACK_PROMPT;
  endtask

  task automatic check_after_reset(string where);
    wait_run(where);
    stale_count_probe(where);
    cycles(8);
    cfg_check(REG_UNDERFLOWS, 32'd1);
    cfg_check(REG_STATUS, 32'd2);
    cfg_check(REG_GROUP_MAP, 32'd8);
    cfg_check(REG_ORDER_CTRL, 32'd0);
    cfg_check(REG_WINDOW_LIM, board.depth);
    cfg_check(REG_DROPPED, 32'd0);
    cfg_check(REG_FLAG_WAITS, 32'd0);
    cfg_check(REG_AHEAD_HOLDS, 32'd0);
    for (int k = 0; k < 24; k++)
      send(free_header());
    settle();
  endtask

  // Change GROUP_MAP, WINDOW_LIM and STATUS so that a reset has something to undo.
  task automatic dirty_registers();
    cfg_write(REG_GROUP_MAP, 32'd3, 4'h1);
    cfg_write(REG_WINDOW_LIM, 32'd33, 4'h1);
    bridge.force_acks(1'b1, {8'd9, 4'd9}, 1'b0, 12'h0, 1'b0);
  endtask

  // ==========================================================================
  // Clock switch with the interfaces quiet
  // ==========================================================================
  task automatic switch_clock(bit to_g5);
    settle();
    bridge.ready_mode = ord_bridge::READY_OFF;
    cycles(3);
    clk_sel = to_g5;
    #(20.0 * period_ns * 1ns);
    on_g5 = to_g5;
    cycles(4);
    bridge.ready_mode = ord_bridge::READY_ON;
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================
  task automatic print_figures();
    $display("FIGURE unblocked_latency_cycles %0d", board.worst_latency);
    if (rate_measured)
      $display("FIGURE release_per_cycle %0.4f", release_rate);
  endtask

  task automatic end_run(string reason);
    if (ending)
      return;
    ending = 1'b1;
    board.fail(reason);
    print_figures();
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    settle();
    board.finish();
    if (board.unblocked == 0)
      board.fail("no unblocked header was measured");
    $display("NOTE due edges: %0d headers reached the release register before the in-order drain loaded them",
             board.early_loads);
    $display("SUMMARY run %s seed %0d: %0d resets, %0d headers released (%0d flags), %0d unblocked measured, %0d errors, %0.1f ns",
             run_list, seed, resets_done, board.total_released, board.total_flags, board.unblocked,
             board.errors, $realtime / 1ns);
    ending = 1'b1;
    print_figures();
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  `include "emuwren_ord_tb_runs.svh"
  `include "ord_review_runs.svh"
  `include "ord_order_runs.svh"
  `include "ord_latency_runs.svh"
  `include "ord_ingress_runs.svh"
  `include "ord_bank_runs.svh"

  // ==========================================================================
  // Start
  // ==========================================================================
  // A list of runs separated by commas is run in turn in one simulation. The
  // first name alone seeds the stimulus and picks the block's ID.
  function automatic void split_runs();
    int start;
    start = 0;
    more_runs.delete();
    for (int k = 0; k <= run_list.len(); k++)
      if (k == run_list.len() || run_list[k] == ",") begin
        more_runs.push_back(run_list.substr(start, k - 1));
        start = k + 1;
      end
    run = more_runs.pop_front();
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", run_list))
      run_list = "workload";
    split_runs();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    ending             = 1'b0;
    on_g5              = 1'b0;
    edge_count         = 0;
    last_edge_time     = 0;
    output_change_time = 0;
    output_changed     = 1'b0;
    phase              = PHASE_RESET;
    reset_fall_edge    = 0;
    reset_rise_edge    = 0;
    check_in_reset     = 1'b0;
    check_rise_window  = 1'b1;
    resets_done        = 0;
    offer_limit        = 4;
    skip_period        = 0;
    skip_phase         = 0;
    port_policy        = PORTS_ROUND;
    in_order           = 1'b0;
    reserved_percent   = 0;
    span_limit         = 3000;
    transfers          = 0;
    last_index         = 0;
    txn_counter        = 24'h0;
    host_tag           = 8'h0;
    measuring          = 1'b0;
    measure_cycles     = 0;
    measure_ready_cycles = 0;
    measure_headers    = 0;
    release_rate       = 0.0;
    rate_measured      = 1'b0;
    seen_rp_ready      = 4'b0000;
    seen_rel0_valid    = 1'b0;
    seen_rel1_valid    = 1'b0;
    seen_rel0_data     = '0;
    seen_rel1_data     = '0;
    seen_ack_ready     = 2'b00;

    // content and drive draw from separate streams, so that the order in
    // which a simulator wakes the two threads cannot change the stimulus
    rng       = new(64'(seed) * 64'd1000003 + 64'(run.len()) * 64'd7919 + 64'(run.getc(0)));
    drive_rng = new(64'(seed) * 64'd7777 + 64'(run.len()));
    bridge  = new();
    for (int p = 0; p < 4; p++)
      ports[p] = new(p);
    cfg_self_id = (run == "config_remap") ? 16'h5C28 : 16'h3E08;
    board = new(run, cfg_self_id);

    // power-up: both resets at their minimum length, or por_n alone
    clk_sel    = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rp_valid   = 4'b0000;
    ack_valid  = 2'b00;
    rel0_ready = 1'b0;
    rel1_ready = 1'b0;
    for (int p = 0; p < 4; p++)
      rp_data[p] = '0;
    ack_data[0] = '0;
    ack_data[1] = '0;
    por_n = 1'b0;
    rst_n = (run == "reset_random") ? 1'b1 : 1'b0;
    #(8.0 * period_ns * 1ns);
    rst_n = 1'b1;
    #(12.0 * period_ns * 1ns);
    por_n = 1'b1;
    reset_end(1'b0, 1'b1);

    start_run();
  end

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 60;
    #(real'(watchdog_us) * 1000.0 * 1ns);
    end_run($sformatf("watchdog: run still going after %0d us", watchdog_us));
  end

endmodule
