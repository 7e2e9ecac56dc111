// ============================================================================
// ord_order_runs.svh : ORDER_CTRL register and strict ordering runs
// ============================================================================

  // Every call of a task is compiled as a copy of its body, so the cases
  // below are walked from tables with few call sites. This keeps the build
  // of the bench short.

  // probe attributes, each strict under its own ORDER_CTRL bits
  localparam int PROBE_RO   = 0;
  localparam int PROBE_IDO  = 1;
  localparam int PROBE_BOTH = 2;

  // completers of the probes, in a group of their own under the reset map
  localparam int PROBE_GROUP = 9;

  // rules that the bits change
  localparam int RULE_RO_WRITE  = 0;
  localparam int RULE_IDO_READ  = 1;
  localparam int RULE_IDO_SCOPE = 2;
  localparam int RULE_BOTH      = 3;

  typedef struct {
    bit          write;
    int          register;
    logic [31:0] data;
    logic [3:0]  enables;
    bit          inline_data;
    bit          ro;
    bit          ido;
    int          port;
  } access_t;

  access_t accesses [$];

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void add_read(int register, int port = -1);
    accesses.push_back('{write: 1'b0, register: register, data: 32'h0, enables: 4'hF,
                         inline_data: 1'b0, ro: 1'b1, ido: 1'b0, port: port});
  endfunction

  function automatic void add_write(int register, logic [31:0] data, logic [3:0] enables = 4'hF,
                                    bit inline_data = 1'b1, int port = -1, bit ro = 1'b1,
                                    bit ido = 1'b0);
    accesses.push_back('{write: 1'b1, register: register, data: data, enables: enables,
                         inline_data: inline_data, ro: ro, ido: ido, port: port});
  endfunction

  // Bits 30:2 carry noise. LOCK is set only when asked for, because only a
  // reset clears it.
  function automatic void add_order_ctrl(logic [1:0] value, bit ro = 1'b1, bit ido = 1'b0,
                                         int port = -1, logic [3:0] enables = 4'hF,
                                         bit inline_data = 1'b1, bit lock = 1'b0);
    add_write(REG_ORDER_CTRL, {lock, 29'(rng.next()), value}, enables, inline_data, port, ro, ido);
  endfunction

  task automatic send_accesses();
    foreach (accesses[k])
      if (accesses[k].write)
        cfg_write(accesses[k].register, accesses[k].data, accesses[k].enables,
                  accesses[k].inline_data, accesses[k].port, accesses[k].ro, accesses[k].ido);
      else
        cfg_read(accesses[k].register, accesses[k].port, accesses[k].ro, accesses[k].ido);
    accesses.delete();
  endtask

  // ORDER_CTRL set from an idle block
  task automatic set_order_ctrl(logic [1:0] value, bit lock = 1'b0);
    settle();
    add_order_ctrl(value, 1'b1, 1'b0, -1, 4'hF, 1'b1, lock);
    send_accesses();
    settle();
  endtask

  // read with its value given by the case
  task automatic read_expect(int register, int port, logic [31:0] value);
    cfg_read(register, port);
    board.expect_read(last_index, READ_EXACT, value, 32'hFFFF_FFFF);
  endtask

  function automatic bit probe_ro(int probe);
    return probe != PROBE_IDO;
  endfunction

  function automatic bit probe_ido(int probe);
    return probe != PROBE_RO;
  endfunction

  // A probe passes an unacknowledged write of another group unless the
  // value it is ordered under makes it a flag on all groups.
  function automatic bit probe_strict(int probe, logic [1:0] value);
    case (probe)
      PROBE_RO:  return value[STRICT_RO];
      PROBE_IDO: return value[STRICT_IDO];
      default:   return value == 2'b11;
    endcase
  endfunction

  function automatic logic [1:0] probe_bits(int probe);
    case (probe)
      PROBE_RO:  return 2'b01;
      PROBE_IDO: return 2'b10;
      default:   return 2'b11;
    endcase
  endfunction

  function automatic header_t probe_header(int probe);
    return unique_completion(probe_ro(probe), probe_ido(probe), id_in_group(PROBE_GROUP));
  endfunction

  function automatic string value_text(logic [1:0] value);
    case (value)
      2'b00:   return "ORDER_CTRL 0";
      2'b01:   return "STRICT_RO";
      2'b10:   return "STRICT_IDO";
      default: return "STRICT_RO and STRICT_IDO";
    endcase
  endfunction

  // A write released and left unacknowledged.
  task automatic hold_write(logic [15:0] requester, string what);
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), requester, 8'h5E, address(), 10'd1));
    wait_released(last_index, 100, {what, ", write left unacknowledged"});
  endtask

  // Free headers leave while the acknowledges are held, strict ones stay.
  // Every free header is also held to the 12-edge latency by the checker.
  task automatic expect_split(int headers [$], bit strict [$], string what);
    foreach (headers[k])
      if (!strict[k])
        wait_released(headers[k], 80, {what, ", free header"});
    cycles(40);
    foreach (headers[k])
      if (strict[k])
        expect_waiting(headers[k], {what, ", strict header"});
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  // Numbers one bit away from 10 neither write ORDER_CTRL nor read it.
  task automatic order_ctrl_register();
    int aliases [$];
    int unused [$];

    aliases = '{11, 14, 26, 42, 74, 138, 266, 522};
    unused  = '{11, 12, 15, 16, 31, 1023};

    // reset value, bits above 1, byte enables and the inline bit
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h7FFF_FFFF);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h0, 4'hE);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h0, 4'hF, 1'b0);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h0000_0302, 4'h1);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'hFFFF_FF01, 4'h1);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h0000_0003, 4'h0);
    add_read(REG_ORDER_CTRL);
    add_write(REG_ORDER_CTRL, 32'h0000_0000, 4'h1, 1'b0);
    add_read(REG_ORDER_CTRL);

    foreach (aliases[k]) begin
      add_write(aliases[k], 32'h0000_0002);
      add_read(REG_ORDER_CTRL);
      add_read(aliases[k]);
    end
    add_write(REG_ORDER_CTRL, 32'h0000_0003);
    foreach (aliases[k])
      add_read(aliases[k]);
    foreach (unused[k])
      add_read(unused[k]);
    add_read(REG_GROUP_MAP);
    add_read(REG_WINDOW_LIM);
    add_read(REG_ORDER_CTRL);
    send_accesses();
    back_to_back_reads();
    set_order_ctrl(2'b00);
  endtask

  // A write followed at once by reads, all taken at one edge, so that the
  // buffer drains them in pairs. One to three headers ahead move the write
  // from one drain lane to the other. A read ahead of the write in the same
  // pair must still return the old value, and so must a read behind a write
  // that has byte 0 disabled or no inline bit.
  task automatic back_to_back_reads();
    logic [1:0] value;
    int         port;
    int         leads [$];
    bit         changes;

    leads = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
    value = 2'b00;
    foreach (leads[step]) begin
      settle();
      for (int p = 0; p < 4; p++)
        ports[p].enabled = 1'b0;
      port = 0;
      for (int k = 0; k < leads[step]; k++) begin
        send(unique_completion(1'b1, 1'b0, 16'h0D40), 1'b0, port);
        port = (port + 1) % 4;
      end
      if (step % 2 == 1) begin
        add_read(REG_ORDER_CTRL, port);
        port = (port + 1) % 4;
      end
      value   = value + 2'd1;
      changes = step % 4 < 2;
      add_order_ctrl(value, 1'b1, 1'b0, port,
                     (!changes && leads[step] % 2 == 1) ? 4'hE : 4'hF,
                     changes || leads[step] % 2 == 1);
      add_read(REG_ORDER_CTRL, (port + 1) % 4);
      add_read(REG_ORDER_CTRL, (port + 2) % 4);
      send_accesses();
      for (int p = 0; p < 4; p++)
        ports[p].enabled = 1'b1;
    end
    settle();
  endtask

  // ==========================================================================
  // Strict ordering, one case per rule that a bit changes
  // ==========================================================================
  // RULE_RO_WRITE: W1 is a strongly ordered IDO write of requester P that
  // waits for the acknowledge of P's older write. W2 is an RO write of
  // another group. With STRICT_RO clear W2 passes W1. With it set W2 may
  // not, and with STRICT_IDO W1 waits on every group, so W2 is held as a
  // counted write in its scope.
  //
  // RULE_IDO_READ: an IDO read of requester Q behind a strongly ordered write
  // of P that waits on every group. With STRICT_IDO clear the read passes.
  //
  // RULE_IDO_SCOPE: a strongly ordered IDO write of group 7 and an IDO read
  // of group 8 with a write of group 2 unacknowledged. Each flag's scope is
  // its own group until STRICT_IDO makes it all 16 groups.
  //
  // RULE_BOTH: RO, IDO and RO-and-IDO completions behind a write that waits
  // on every group. Only both bits together order the last one as the
  // map-commit completion is ordered.
  function automatic int rule_size(int rule);
    return (rule == RULE_BOTH) ? 4 : 2;
  endfunction

  function automatic header_t rule_header(int rule, int k);
    case (rule)
      RULE_RO_WRITE:
        return (k == 0) ? mem_write(attributes(1'b0, 1'b1), 16'h0344, 8'h61, address(), 10'd1)
                        : mem_write(attributes(1'b1, 1'b0), 16'h0755, 8'h62, address(), 10'd1);
      RULE_IDO_READ:
        return (k == 0) ? mem_write(attributes(1'b0, 1'b0), 16'h0344, 8'h71, address(), 10'd1)
                        : mem_read(attributes(1'b1, 1'b1), 16'h0755, 8'h72, address(), 10'd1);
      RULE_IDO_SCOPE:
        return (k == 0) ? mem_write(attributes(1'b0, 1'b1), 16'h0755, 8'h81, address(), 10'd1)
                        : mem_read(attributes(1'b0, 1'b1), 16'h0866, 8'h82, address(), 10'd1);
      default:
        return (k == 0) ? mem_write(attributes(1'b0, 1'b0), 16'h0344, 8'h91, address(), 10'd1)
                        : probe_header(k - 1);
    endcase
  endfunction

  function automatic bit rule_strict(int rule, int k, logic [1:0] value);
    case (rule)
      RULE_RO_WRITE:  return (k == 0) || value != 2'b00;
      RULE_IDO_READ:  return (k == 0) || value[STRICT_IDO];
      RULE_IDO_SCOPE: return value[STRICT_IDO];
      default:        return (k == 0) || probe_strict(k - 1, value);
    endcase
  endfunction

  function automatic string rule_text(int rule);
    case (rule)
      RULE_RO_WRITE:  return "RO write behind a waiting write";
      RULE_IDO_READ:  return "IDO read of another requester behind a waiting write";
      RULE_IDO_SCOPE: return "IDO flags of an idle group";
      default:        return "completions behind a waiting write";
    endcase
  endfunction

  task automatic strict_case(int rule, logic [1:0] value);
    int    heads [$];
    bit    strict [$];
    string what;

    what = {rule_text(rule), ", ", value_text(value)};
    set_order_ctrl(value);
    hold_write((rule == RULE_RO_WRITE) ? 16'h0344 : 16'h0210, what);
    for (int k = 0; k < rule_size(rule); k++) begin
      send(rule_header(rule, k));
      heads.push_back(last_index);
      strict.push_back(rule_strict(rule, k, value));
      if (k == 0)
        cycles(20);
    end
    expect_split(heads, strict, what);
  endtask

  // ==========================================================================
  // The point in sequence order
  // ==========================================================================
  // Probes before the write, the write's own completion and probes after it
  // are taken together. Those ahead of the write and its completion are
  // ordered under the old value and the others under the new one. The lead
  // headers shift the write between the drain lanes. A write with byte 0
  // disabled or without the inline bit leaves the old value in force, and so
  // does any write while LOCK is set. With locked set the caller has locked
  // old_value in already.
  task automatic sequence_point(logic [1:0] old_value, logic [1:0] new_value, int probe,
                                int lead, int offer, logic [3:0] enables, bit inline_data,
                                bit lock = 1'b0, bit locked = 1'b0);
    int         heads [$];
    bit         strict [$];
    logic [1:0] after;
    string      what;

    what = $sformatf("%s%s written over %s%s, byte enables %b, inline %0b, %0d ahead, %0d offered a cycle",
                     value_text(new_value), lock ? " and LOCK" : "", value_text(old_value),
                     locked ? " locked" : "", enables, inline_data, lead, offer);
    after = (enables[0] && inline_data && !locked) ? new_value : old_value;
    if (locked)
      settle();
    else
      set_order_ctrl(old_value);
    hold_write(16'h0210, what);
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    offer_limit = offer;

    for (int k = 0; k <= lead + 3; k++) begin
      if (k == lead + 1) begin
        add_order_ctrl(new_value, probe_ro(probe), probe_ido(probe), k % 4, enables, inline_data,
                       lock);
        send_accesses();
      end else begin
        send(probe_header(probe), 1'b0, k % 4);
      end
      heads.push_back(last_index);
      strict.push_back(probe_strict(probe, (k <= lead + 1) ? old_value : after));
    end

    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b1;
    expect_split(heads, strict, what);
    offer_limit = 4;
  endtask

  task automatic sequence_points();
    logic [1:0] olds [$];
    logic [1:0] news [$];
    int         probes [$];
    int         leads [$];
    int         offers [$];
    logic [3:0] enables [$];
    bit         inlines [$];
    logic [1:0] strict;

    // each bit alone and both, set and cleared
    for (int probe = PROBE_RO; probe <= PROBE_BOTH; probe++) begin
      strict = probe_bits(probe);
      for (int lead = 0; lead < 4; lead++)
        for (int step = 0; step < 4; step++) begin
          olds.push_back(step[0] ? strict : 2'b00);
          news.push_back(step[0] ? 2'b00 : strict);
          probes.push_back(probe);
          leads.push_back(lead);
          offers.push_back(step[1] ? 2 : 4);
          enables.push_back(4'hF);
          inlines.push_back(1'b1);
        end
    end

    // one bit swapped for the other
    for (int probe = PROBE_RO; probe <= PROBE_IDO; probe++)
      for (int step = 0; step < 4; step++) begin
        olds.push_back(step[0] ? 2'b10 : 2'b01);
        news.push_back(step[0] ? 2'b01 : 2'b10);
        probes.push_back(probe);
        leads.push_back(step[1]);
        offers.push_back(4);
        enables.push_back(4'hF);
        inlines.push_back(1'b1);
      end

    // writes that change nothing
    for (int probe = PROBE_RO; probe <= PROBE_BOTH; probe++) begin
      strict = probe_bits(probe);
      for (int lead = 0; lead < 2; lead++)
        for (int step = 0; step < 4; step++) begin
          olds.push_back(step[0] ? strict : 2'b00);
          news.push_back(step[0] ? 2'b00 : strict);
          probes.push_back(probe);
          leads.push_back(lead);
          offers.push_back(2);
          enables.push_back(step[1] ? 4'hF : 4'hE);
          inlines.push_back(!step[1]);
        end
    end

    foreach (olds[k])
      sequence_point(olds[k], news[k], probes[k], leads[k], offers[k], enables[k], inlines[k]);
    set_order_ctrl(2'b00);
  endtask

  // ==========================================================================
  // Headers already in the window keep their ordering
  // ==========================================================================
  // F1 waits when the write executes, with writes of groups 2 and 5 left
  // unacknowledged. F2 comes after the write. Group 2 is then acknowledged:
  // a flag on group 2 alone leaves, one on all groups stays. With STRICT_RO
  // set and then cleared, an RO write F1 stays a flag on all groups while an
  // RO completion F2 passes it. The two writes go first with the bits clear,
  // because under STRICT_RO the second would wait for the first.
  task automatic waiting_flag_keeps_scope(logic [1:0] old_value, logic [1:0] new_value);
    int    flags [2];
    bit    scope_all [2];
    bit    class_case;
    string what;

    what = $sformatf("flags around %s written over %s", value_text(new_value),
                     value_text(old_value));
    class_case = old_value == 2'b01 && new_value == 2'b00;
    set_order_ctrl(2'b00);
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    send(mem_write(attributes(1'b1, 1'b0), 16'h0511, 8'hA2, address(), 10'd1));
    hold_write(16'h0211, what);
    add_order_ctrl(old_value);
    send_accesses();
    send(mem_write(attributes(class_case, !class_case), 16'h0222, 8'hA3, address(), 10'd1));
    flags[0] = last_index;
    scope_all[0] = class_case || old_value[STRICT_IDO];
    cycles(30);
    add_order_ctrl(new_value, 1'b1, 1'b1);
    send_accesses();
    send(class_case ? probe_header(PROBE_RO)
                    : mem_read(attributes(1'b0, 1'b1), 16'h0233, 8'hA4, address(), 10'd1));
    flags[1] = last_index;
    scope_all[1] = new_value[STRICT_IDO];
    if (class_case) begin
      wait_released(flags[1], 80, {what, ", RO completion after the write"});
    end else begin
      cycles(60);
      foreach (flags[k])
        expect_waiting(flags[k], {what, ", before the acknowledge"});
    end

    bridge.force_acks(1'b1, {8'd1, 4'd2}, 1'b0, 12'h0, 1'b1);
    foreach (flags[k])
      if (!scope_all[k] && !(class_case && k == 1))
        wait_released(flags[k], 60, {what, ", flag on group 2 alone"});
    cycles(60);
    foreach (flags[k])
      if (scope_all[k])
        expect_waiting(flags[k], {what, ", flag on all groups"});
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // ==========================================================================
  // Writes under traffic
  // ==========================================================================
  // Mixed classes with RO and IDO in flight on every side of the write, and
  // acknowledges slow enough that flags wait across it.
  task automatic write_under_traffic(logic [1:0] old_value, logic [1:0] new_value,
                                    bit locked = 1'b0);
    if (locked)
      settle();
    else
      set_order_ctrl(old_value);
    port_policy = PORTS_RANDOM;
    set_port_gaps(10);
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 80;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 4;
    bridge.ack_chunk     = 8;
    for (int k = 0; k < 81; k++)
      if (k == 40) begin
        add_order_ctrl(new_value, rng.chance(50), rng.chance(50), -1, 4'hF, 1'b1,
                       locked && rng.chance(50));
        add_read(REG_ORDER_CTRL);
        send_accesses();
      end else begin
        send(ordering_header());
      end
    cycles(80);
    settle();
    port_policy = PORTS_ROUND;
  endtask

  // ORDER_CTRL and GROUP_MAP writes next to each other in sequence order.
  // The map-commit completion waits for the unacknowledged write under any
  // value. The read behind them executes after the commit is picked, and
  // returns the value the case gives. With lock set the first write locks
  // ORDER_CTRL, so the second changes nothing.
  task automatic map_commit_beside(logic [1:0] value, bit lock, logic [31:0] expected);
    int    commit;
    string what;

    what = {"GROUP_MAP write beside ", value_text(value), lock ? " and LOCK" : ""};
    settle();
    hold_write(16'h0210, what);
    add_order_ctrl(value, 1'b1, 1'b1, -1, 4'hF, 1'b1, lock);
    add_write(REG_GROUP_MAP, 32'd8, 4'h1, 1'b1, -1, 1'b1, 1'b1);
    add_order_ctrl(2'b00, 1'b1, 1'b1, -1, 4'hF, 1'b1, lock);
    send_accesses();
    commit = last_index - 1;
    read_expect(REG_ORDER_CTRL, -1, expected);
    send(probe_header(PROBE_BOTH));
    cycles(80);
    expect_waiting(commit, what);
    bridge.ack_mode = ord_bridge::ACK_PROMPT;
    settle();
  endtask

  // ==========================================================================
  // rst_n with the bits set
  // ==========================================================================
  task automatic order_ctrl_reset();
    int heads [$];
    bit strict [$];

    set_order_ctrl(2'b11, 1'b1);
    port_policy = PORTS_RANDOM;
    bridge.ready_mode    = ord_bridge::READY_TOGETHER;
    bridge.ready_percent = 90;
    bridge.ack_mode      = ord_bridge::ACK_RANDOM;
    bridge.ack_percent   = 30;
    for (int k = 0; k < 200; k++)
      send(ordering_header());
    cycles(60);
    bridge.ack_mode = ord_bridge::ACK_HOLD;
    cycles(40);
    pulse_reset(1'b0, 1'b1, 20.0 * period_ns, 8.0 * period_ns, 0.29 * period_ns);
    first_access();
    check_after_reset("rst_n with LOCK, STRICT_RO and STRICT_IDO set");
    port_policy = PORTS_ROUND;

    // both bits clear again: a probe of each kind passes a held write
    hold_write(16'h0210, "after rst_n with the bits set");
    for (int probe = PROBE_RO; probe <= PROBE_BOTH; probe++) begin
      send(probe_header(probe));
      heads.push_back(last_index);
      strict.push_back(1'b0);
    end
    expect_split(heads, strict, "probes after rst_n with the bits set");

    // ORDER_CTRL takes writes again
    add_order_ctrl(2'b01);
    send_accesses();
    read_expect(REG_ORDER_CTRL, -1, 32'h0000_0001);
    expect_order(2'b01, "STRICT_RO written after rst_n cleared LOCK");
    set_order_ctrl(2'b00);
  endtask

  // ==========================================================================
  // LOCK
  // ==========================================================================
  // The value in force, seen from a probe of each kind behind a held write
  task automatic expect_order(logic [1:0] value, string what);
    int heads [$];
    bit strict [$];

    hold_write(16'h0210, what);
    for (int probe = PROBE_RO; probe <= PROBE_BOTH; probe++) begin
      send(probe_header(probe));
      heads.push_back(last_index);
      strict.push_back(probe_strict(probe, value));
    end
    expect_split(heads, strict, what);
  endtask

  task automatic unlock_by_reset(string what);
    settle();
    pulse_reset(1'b0, 1'b1, 20.0 * period_ns, 8.0 * period_ns, 0.53 * period_ns);
    first_access();
    check_after_reset(what);
  endtask

  // Writes that must not lock: byte enable 3 clear with bit 31 set, and
  // byte enable 3 set with bit 31 clear. The last two show that ORDER_CTRL
  // still takes writes.
  task automatic lock_not_set();
    logic [1:0]  value;
    logic [31:0] data;

    set_order_ctrl(2'b00);
    value = 2'b00;
    for (int be = 0; be < 16; be++) begin
      data = {!be[3], 29'(rng.next()), 2'(rng.next())};
      if (be[0])
        value = data[1:0];
      cfg_write(REG_ORDER_CTRL, data, 4'(be), 1'b1, -1, rng.chance(50), rng.chance(50));
      read_expect(REG_ORDER_CTRL, -1, {30'h0, value});
    end
    cfg_write(REG_ORDER_CTRL, 32'h8000_0003, 4'h7);
    read_expect(REG_ORDER_CTRL, -1, 32'h0000_0003);
    cfg_write(REG_ORDER_CTRL, 32'h7FFF_FFFE);
    read_expect(REG_ORDER_CTRL, -1, 32'h0000_0002);
    settle();

    // the same two, as sequence points
    sequence_point(2'b00, 2'b11, PROBE_RO, 1, 4, 4'h7, 1'b1, 1'b1);
    sequence_point(2'b11, 2'b00, PROBE_BOTH, 1, 4, 4'hF, 1'b1, 1'b0);
    sequence_point(2'b00, 2'b10, PROBE_IDO, 2, 4, 4'h1, 1'b1, 1'b1);
    read_expect(REG_ORDER_CTRL, -1, 32'h0000_0002);
    set_order_ctrl(2'b00);
  endtask

  // The locking write taken at one edge with reads of ORDER_CTRL around it.
  // The lead headers move the write between the drain lanes, so that a read
  // meets it on the other lane both ahead of it and behind it.
  task automatic locking_reads(logic [1:0] old_value, logic [31:0] data, logic [3:0] enables,
                               int lead);
    logic [31:0] after;
    int          port;

    after = {1'b1, 29'h0, enables[0] ? data[1:0] : old_value};
    set_order_ctrl(old_value);
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b0;
    port = 0;
    for (int k = 0; k < lead; k++) begin
      send(unique_completion(1'b1, 1'b0, 16'h0D40), 1'b0, port);
      port = (port + 1) % 4;
    end
    read_expect(REG_ORDER_CTRL, port, {30'h0, old_value});
    cfg_write(REG_ORDER_CTRL, data, enables, 1'b1, (port + 1) % 4);
    read_expect(REG_ORDER_CTRL, (port + 2) % 4, after);
    read_expect(REG_ORDER_CTRL, (port + 3) % 4, after);
    read_expect(REG_ID, port, ID_VALUE);
    for (int p = 0; p < 4; p++)
      ports[p].enabled = 1'b1;
    settle();
  endtask

  // Writes while locked, each a sequence point on either drain lane, with
  // and without bit 31 in the data
  task automatic locked_points(logic [1:0] value, int probe);
    int         leads [4];
    bit         locks [4];
    logic [3:0] enables [4];

    leads   = '{1, 3, 2, 0};
    locks   = '{1'b1, 1'b0, 1'b1, 1'b0};
    enables = '{4'hF, 4'hF, 4'h9, 4'h1};
    foreach (leads[k])
      sequence_point(value, ~value, probe, leads[k], 4, enables[k], 1'b1, locks[k], 1'b1);
  endtask

  // Every first-byte-enable value while locked, with data bits 1:0 and 31
  // each 0 and 1. Two reads behind each write move the next write to the
  // other drain lane, so that a write meets a read on the lane beside it in
  // both orders. Every fourth second read is of ID.
  task automatic locked_sweep(logic [1:0] value);
    logic [31:0] locked_value;
    logic [31:0] data;

    locked_value = {1'b1, 29'h0, value};
    settle();
    for (int step = 0; step < 64; step++) begin
      data = {step[5], 29'(rng.next()), {2{step[4]}}};
      cfg_write(REG_ORDER_CTRL, data, 4'(step), 1'b1, -1, rng.chance(50), rng.chance(50));
      read_expect(REG_ORDER_CTRL, -1, locked_value);
      if (step % 4 == 3)
        read_expect(REG_ID, -1, ID_VALUE);
      else
        read_expect(REG_ORDER_CTRL, -1, locked_value);
    end
    settle();
  endtask

  // One LOCK from set to rst_n. The locking write is a sequence point with a
  // probe beside it, or is taken with reads around it.
  task automatic lock_session(logic [1:0] old_value, logic [31:0] data, logic [3:0] enables,
                              int lead, int probe, bit by_reads);
    logic [1:0] value;
    string      what;

    value = enables[0] ? data[1:0] : old_value;
    what  = $sformatf("LOCK set by 0x%08h, byte enables %b, over %s", data, enables,
                      value_text(old_value));
    if (by_reads)
      locking_reads(old_value, data, enables, lead);
    else
      sequence_point(old_value, data[1:0], probe, lead, 4, enables, 1'b1, 1'b1);
    read_expect(REG_ORDER_CTRL, -1, {1'b1, 29'h0, value});

    locked_points(value, (value == 2'b01 || value == 2'b10) ? PROBE_RO : PROBE_BOTH);
    locked_sweep(value);
    map_commit_beside(~value, rng.chance(50), {1'b1, 29'h0, value});
    write_under_traffic(value, ~value, 1'b1);
    expect_order(value, {what, ", at the end"});
    unlock_by_reset({what, ", then rst_n"});
  endtask

  task automatic lock_sessions();
    logic [1:0]  olds [$];
    logic [31:0] datas [$];
    logic [3:0]  enables [$];
    int          leads [$];
    int          probes [$];

    // LOCK alone, and LOCK with bits 1:0, on both lanes
    olds    = '{2'b00, 2'b00, 2'b11, 2'b10, 2'b01, 2'b10, 2'b11, 2'b00};
    datas   = '{32'h8000_0000, 32'h8000_0003, 32'hFFFF_FFFC, 32'h8000_0001,
                32'h8000_0002, 32'hFFFF_FFFD, 32'h8000_0000, 32'h8000_0003};
    enables = '{4'h8, 4'hF, 4'h9, 4'h8, 4'hB, 4'hF, 4'h8, 4'h9};
    leads   = '{2, 1, 3, 0, 0, 1, 2, 3};
    probes  = '{PROBE_BOTH, PROBE_RO, PROBE_BOTH, PROBE_IDO, 0, 0, 0, 0};
    foreach (olds[k])
      lock_session(olds[k], datas[k], enables[k], leads[k], probes[k], k >= 4);
  endtask

  // ==========================================================================
  // order_ctrl: directed cases
  // ==========================================================================
  task automatic run_order_ctrl();
    logic [1:0] olds [$];
    logic [1:0] news [$];

    add_write(REG_GROUP_MAP, 32'd8, 4'h1);
    send_accesses();
    order_ctrl_register();

    for (int step = 0; step < 16; step++)
      strict_case(step / 4, 2'(step));
    sequence_points();

    olds = '{2'b00, 2'b10, 2'b01, 2'b11, 2'b01};
    news = '{2'b10, 2'b00, 2'b11, 2'b01, 2'b00};
    foreach (olds[k])
      waiting_flag_keeps_scope(olds[k], news[k]);
    foreach (olds[k])
      write_under_traffic(olds[k], ~olds[k]);
    for (int value = 0; value < 4; value++)
      map_commit_beside(2'(value), 1'b0, 32'h0);

    lock_not_set();
    lock_sessions();
    order_ctrl_reset();
  endtask

  // ==========================================================================
  // order_random: the bits set and cleared in random traffic
  // ==========================================================================
  // Most writes have reads of ORDER_CTRL right behind them and some have one
  // ahead, so that the drain takes a read beside the write on either lane.
  // A GROUP_MAP write in front stops the drain until its commit is picked,
  // and the drain then starts a pair with the next header, so the first read
  // or write behind it goes on lane 0. A write that sets LOCK always has a
  // read behind it and mostly changes bits 1:0 as well, and its index is
  // returned. Before may_lock, bit 31 goes with byte enable 3 clear and never
  // locks.
  task automatic random_order_access(bit may_lock, output int lock_index);
    int          pick;
    logic [31:0] data;
    logic [3:0]  enables;
    bit          inline_data;
    bit          locking;
    int          behind;

    pick        = rng.below(100);
    data        = rng.next();
    data[ORDER_LOCK] = rng.chance(may_lock ? 40 : 50);
    enables     = rng.chance(80) ? 4'hF : 4'(rng.next());
    inline_data = !rng.chance(10);
    if (!may_lock && data[ORDER_LOCK])
      enables[3] = 1'b0;
    locking = inline_data && enables[3] && data[ORDER_LOCK] && !board.order_lock;
    behind  = 0;
    if (locking && rng.chance(70)) begin
      enables[0] = 1'b1;
      if (data[1:0] == board.order_ctrl)
        data[1:0] = ~data[1:0];
    end

    if (pick < 70) begin
      if (rng.chance(locking ? 90 : 30))
        add_write(REG_GROUP_MAP, rng.chance(50) ? 32'd8 : 32'd9, 4'h1);
      if (pick < 20)
        add_read(REG_ORDER_CTRL);
      add_write(REG_ORDER_CTRL, data, enables, inline_data);
      behind = rng.between((locking || pick < 40) ? 1 : 0, 2);
      repeat (behind)
        add_read(REG_ORDER_CTRL);
    end else if (pick < 85) begin
      add_read(REG_ORDER_CTRL);
    end else begin
      add_write(REG_GROUP_MAP, rng.chance(50) ? 32'd8 : 32'd9, 4'h1);
    end
    foreach (accesses[k]) begin
      accesses[k].ro  = rng.chance(50);
      accesses[k].ido = rng.chance(50);
    end
    send_accesses();
    lock_index = (pick < 70 && locking) ? last_index - behind : -1;
  endtask

  // Each phase is split into sessions. LOCK may be set from a third of the
  // way into a session, and accesses come twice as often once it is set.
  // rst_n clears LOCK in the traffic at the session's end, after the last
  // access has left, so that every locked access has met the block.
  task automatic run_order_random();
    int gaps [$];
    int ready_modes [$];
    int ready_percents [$];
    int ack_percents [$];
    int ack_chunks [$];
    int counts [$];
    int sessions [$];
    int access_percents [$];
    int locks;
    int total;

    gaps            = '{20, 5, 0};
    ready_modes     = '{ord_bridge::READY_APART, ord_bridge::READY_TOGETHER,
                        ord_bridge::READY_APART};
    ready_percents  = '{70, 90, 85};
    ack_percents    = '{40, 4, 15};
    ack_chunks      = '{6, 20, 40};
    counts          = '{300, 300, 250};
    sessions        = '{5, 5, 4};
    access_percents = '{4, 3, 8};

    port_policy      = PORTS_RANDOM;
    reserved_percent = 25;
    locks            = 0;
    total            = 0;
    foreach (gaps[phase]) begin
      for (int session = 0; session < sessions[phase]; session++) begin
        int locking_write;
        int last_access;
        int index;

        set_port_gaps(gaps[phase]);
        bridge.ready_mode    = ready_modes[phase];
        bridge.ready_percent = ready_percents[phase];
        bridge.ack_mode      = ord_bridge::ACK_RANDOM;
        bridge.ack_percent   = ack_percents[phase];
        bridge.ack_chunk     = ack_chunks[phase];
        locking_write = -1;
        last_access   = -1;
        for (int k = 0; k < counts[phase]; k++) begin
          keep_fed(32);
          if (rng.chance(access_percents[phase] * (board.order_lock ? 2 : 1))) begin
            random_order_access(k >= counts[phase] / 3, index);
            if (index >= 0)
              locking_write = index;
            last_access = last_index;
          end else begin
            send(ordering_header());
          end
        end

        // only rst_n clears LOCK, so it is pulsed in the traffic
        total++;
        if (board.order_lock) begin
          locks++;
          wait_released(last_access, 10000,
                        $sformatf("last access after the locking write seq 0x%03h",
                                  locking_write % SEQ_SPAN));
          bridge.ack_mode = ord_bridge::ACK_HOLD;
          cycles(20);
          pulse_reset(1'b0, 1'b1, 20.0 * period_ns, 8.0 * period_ns, 0.67 * period_ns);
          first_access();
          check_after_reset($sformatf("rst_n with LOCK set in random phase %0d, session %0d",
                                      phase, session));
          port_policy = PORTS_RANDOM;
        end
      end
      settle();
    end

    $display("NOTE order_random: LOCK set in %0d of %0d sessions", locks, total);
    add_write(REG_GROUP_MAP, 32'd8, 4'h1);
    add_order_ctrl(2'b00);
    add_read(REG_ORDER_CTRL);
    send_accesses();
  endtask
