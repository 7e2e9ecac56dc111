// ============================================================================
// ord_config.sv : configuration registers and completions
// ============================================================================

module ord_config
  import ord_pkg::*;
#(
  parameter int WINDOW_DEPTH = 38
) (
  input  logic                             clk,
  input  logic                             rst,

  // block identity
  input  logic [ID_BITS-1:0]               cfg_self_id,
  output logic [ID_BITS-1:0]               self_id,

  // drain
  input  logic [LANES-1:0]                 request_execute,
  input  logic [LANES-1:0][WORD_BITS-1:0]  request_word,
  input  logic [LANES-1:0]                 request_map_write,
  output logic [LANES-1:0][WORD_BITS-1:0]  completion_word,
  output logic [3:0]                       group_shift,
  output logic                             map_pending,
  output logic [LANES-1:0][1:0]            order_strict,

  // window and visibility
  output logic [5:0]                       limit,
  input  logic                             map_commit_pick,
  input  logic [5:0]                       occupancy,
  input  logic [1:0]                       released_count,
  input  logic                             flag_waiting,
  input  logic [LANES-1:0]                 ack_underflow,

  // ingress ports
  input  logic [PORTS-1:0]                 port_dropped,
  input  logic [PORTS-1:0]                 port_ahead
);

  localparam logic [5:0] DEPTH = 6'(WINDOW_DEPTH);

  // ----------------------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------------------
  logic [5:0]       occupancy_q;
  logic [1:0]       released_q;
  logic             flag_waiting_q;
  logic [LANES-1:0] underflow_q;

  always_ff @(posedge clk) begin
    self_id <= cfg_self_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q    <= '0;
      released_q     <= '0;
      flag_waiting_q <= 1'b0;
      underflow_q    <= '0;
    end else begin
      occupancy_q    <= occupancy;
      released_q     <= released_count;
      flag_waiting_q <= flag_waiting;
      underflow_q    <= ack_underflow;
    end
  end

  // ----------------------------------------------------------------------------
  // Request fields
  // ----------------------------------------------------------------------------
  // Both lanes execute in one cycle, lane 0 first. Where both write one
  // register, lane 1 writes over what lane 0 left.
  logic [LANES-1:0][9:0]  register_number;
  logic [LANES-1:0]       register_exists;
  logic [LANES-1:0]       is_write;
  logic [LANES-1:0]       has_data;
  logic [LANES-1:0]       lane_writes;
  logic [LANES-1:0][31:0] write_value;
  logic [LANES-1:0][31:0] byte_mask;
  logic [LANES-1:0][15:0] write_hit;
  logic [LANES-1:0]       map_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      register_number[l] = request_word[l][75:66];
      register_exists[l] = register_number[l][9:4] == 6'd0;
      is_write[l]        = request_word[l][FMT_LSB +: 3] == 3'b010;
      has_data[l]        = request_word[l][INLINE_BIT];
      lane_writes[l]     = request_execute[l] & is_write[l] & has_data[l] & register_exists[l];
      write_value[l]     = request_word[l][DW3_LSB +: 32];
      map_lane[l]        = request_execute[l] & request_map_write[l];
      for (int i = 0; i < 4; i++) begin
        byte_mask[l][8*i +: 8] = {8{request_word[l][32+i]}};
      end
      for (int r = 0; r < CFG_REGS; r++) begin
        write_hit[l][r] = lane_writes[l] & (register_number[l][3:0] == r[3:0]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------
  logic [3:0]  pending_shift;
  logic        seq_dropped;
  logic        ack_underflowed;
  logic [15:0] dropped_count;
  logic [5:0]  high_water;
  logic [31:0] released_total;
  logic [31:0] flag_wait_cycles;
  logic [15:0] underflow_count;
  logic [31:0] ahead_cycles;
  logic [1:0]  order_ctrl;
  logic        order_lock;

  function automatic logic [31:0] merged(input logic [31:0] value, input logic [31:0] data, input logic [31:0] mask);
    return (value & ~mask) | (data & mask);
  endfunction

  function automatic logic [5:0] clamped(input logic [31:0] value);
    if (value < 32'd2) begin
      return 6'd2;
    end else if (value > {26'd0, DEPTH}) begin
      return DEPTH;
    end else begin
      return value[5:0];
    end
  endfunction

  // window limit after lane 0 and after both lanes
  logic [5:0] limit_lane0;
  logic [5:0] limit_next;

  assign limit_lane0 = write_hit[0][REG_WINDOW_LIM] ? clamped(merged({26'd0, limit}, write_value[0], byte_mask[0])) : limit;
  assign limit_next  = write_hit[1][REG_WINDOW_LIM] ? clamped(merged({26'd0, limit_lane0}, write_value[1], byte_mask[1])) : limit_lane0;

  // ordering control after each lane, frozen once locked
  logic [1:0] order_lane0;
  logic [1:0] order_next;
  logic       lock_lane0;
  logic       lock_next;

  assign order_lane0 = (write_hit[0][REG_ORDER_CTRL] && !order_lock) ? 2'(merged({30'd0, order_ctrl}, write_value[0], byte_mask[0])) : order_ctrl;
  assign lock_lane0  = order_lock | (write_hit[0][REG_ORDER_CTRL] & byte_mask[0][ORDER_LOCK_BIT] & write_value[0][ORDER_LOCK_BIT]);
  assign order_next  = (write_hit[1][REG_ORDER_CTRL] && !lock_lane0) ? 2'(merged({30'd0, order_lane0}, write_value[1], byte_mask[1])) : order_lane0;
  assign lock_next   = lock_lane0 | (write_hit[1][REG_ORDER_CTRL] & byte_mask[1][ORDER_LOCK_BIT] & write_value[1][ORDER_LOCK_BIT]);

  // group map, from the lane of the map write
  logic       map_write;
  logic [3:0] map_merged;

  assign map_write  = |map_lane;
  assign map_merged = map_lane[0] ? 4'(merged({28'd0, group_shift}, write_value[0], byte_mask[0]))
                                  : 4'(merged({28'd0, group_shift}, write_value[1], byte_mask[1]));

  // status bits cleared by either lane
  logic [LANES-1:0][1:0] status_clear;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      status_clear[l] = {2{write_hit[l][REG_STATUS]}} & byte_mask[l][1:0] & write_value[l][1:0];
    end
  end

  // event sums
  logic [2:0]  drops_now;
  logic [16:0] dropped_sum;

  always_comb begin
    drops_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      drops_now = drops_now + {2'd0, port_dropped[p]};
    end
  end

  assign dropped_sum = {1'b0, dropped_count} + {14'd0, drops_now};

  logic [16:0] underflow_sum;

  assign underflow_sum = {1'b0, underflow_count} + {16'd0, underflow_q[0]} + {16'd0, underflow_q[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      limit            <= DEPTH;
      group_shift      <= GROUP_SHIFT_RESET;
      pending_shift    <= GROUP_SHIFT_RESET;
      map_pending      <= 1'b0;
      seq_dropped      <= 1'b0;
      ack_underflowed  <= 1'b0;
      dropped_count    <= '0;
      high_water       <= '0;
      released_total   <= '0;
      flag_wait_cycles <= '0;
      underflow_count  <= '0;
      ahead_cycles     <= '0;
      order_ctrl       <= '0;
      order_lock       <= 1'b0;
    end else begin
      limit      <= limit_next;
      order_ctrl <= order_next;
      order_lock <= lock_next;

      // group map, applied after its completion is picked
      if (map_write) begin
        pending_shift <= map_merged;
        map_pending   <= 1'b1;
      end else if (map_commit_pick) begin
        group_shift <= pending_shift;
        map_pending <= 1'b0;
      end

      // status, an event in the cycle of a clear stays set
      seq_dropped     <= (seq_dropped & ~status_clear[0][0] & ~status_clear[1][0]) | (|port_dropped);
      ack_underflowed <= (ack_underflowed & ~status_clear[0][1] & ~status_clear[1][1]) | (|underflow_q);

      // counters
      if (dropped_sum[16]) begin
        dropped_count <= 16'hFFFF;
      end else begin
        dropped_count <= dropped_sum[15:0];
      end

      if (write_hit[0][REG_HIGH_WATER] || write_hit[1][REG_HIGH_WATER]) begin
        high_water <= '0;
      end else if (occupancy_q > high_water) begin
        high_water <= occupancy_q;
      end

      released_total <= released_total + {30'd0, released_q};

      if (flag_waiting_q && !(&flag_wait_cycles)) begin
        flag_wait_cycles <= flag_wait_cycles + 32'd1;
      end

      if (underflow_sum[16]) begin
        underflow_count <= 16'hFFFF;
      end else begin
        underflow_count <= underflow_sum[15:0];
      end

      if ((|port_ahead) && !(&ahead_cycles)) begin
        ahead_cycles <= ahead_cycles + 32'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Completions
  // ----------------------------------------------------------------------------
  // A read on lane 1 sees a write on lane 0 of the same cycle.
  logic [5:0]             limit_seen;
  logic [1:0]             status_seen;
  logic [5:0]             high_water_seen;
  logic [LANES-1:0][31:0] read_value;

  assign limit_seen      = limit_lane0;
  assign status_seen     = {ack_underflowed, seq_dropped} & ~status_clear[0];
  assign high_water_seen = write_hit[0][REG_HIGH_WATER] ? 6'd0 : high_water;

  // Lane 0 is ordered under the value before a write of this cycle. Lane 1
  // takes the new value only when the write is on lane 0, since a write's
  // own completion is ordered under the old one. Lane 1 is never committed
  // without lane 0, so its value leaves out the execute term and stays off
  // the commit path.
  logic       lane0_order_write;
  logic [1:0] lane0_order_merged;
  logic       lane1_lock_seen;

  assign lane0_order_write  = request_word[0][LOCAL_BIT] & is_write[0] & has_data[0] & register_exists[0]
                            & (register_number[0][3:0] == REG_ORDER_CTRL);
  assign lane0_order_merged = request_word[0][32] ? request_word[0][DW3_LSB +: 2] : order_ctrl;
  assign lane1_lock_seen    = order_lock | (lane0_order_write & request_word[0][35]
                                            & request_word[0][DW3_LSB + ORDER_LOCK_BIT]);

  assign order_strict[0] = order_ctrl;
  assign order_strict[1] = (lane0_order_write && !order_lock) ? lane0_order_merged : order_ctrl;

  // metal revision, one revision cell a bit
  logic [3:0] metal_rev;

  for (genvar b = 0; b < 4; b++) begin : g_revision
    ord_revision_cell #(
      .HIGH (METAL_REV[b])
    ) u_cell (
      .value (metal_rev[b])
    );
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_value[l] = '0;
      if (register_exists[l]) begin
        case (register_number[l][3:0])
          REG_ID:          read_value[l] = {ID_BLOCK_CODE, 4'd0, metal_rev, ID_BASE_REVISION};
          REG_WINDOW_LIM:  read_value[l] = {26'd0, (l == 0) ? limit : limit_seen};
          REG_GROUP_MAP:   read_value[l] = {28'd0, group_shift};
          REG_STATUS:      read_value[l] = {30'd0, (l == 0) ? {ack_underflowed, seq_dropped} : status_seen};
          REG_DROPPED:     read_value[l] = {16'd0, dropped_count};
          REG_HIGH_WATER:  read_value[l] = {26'd0, (l == 0) ? high_water : high_water_seen};
          REG_RELEASED:    read_value[l] = released_total;
          REG_FLAG_WAITS:  read_value[l] = flag_wait_cycles;
          REG_UNDERFLOWS:  read_value[l] = {16'd0, underflow_count};
          REG_AHEAD_HOLDS: read_value[l] = ahead_cycles;
          REG_ORDER_CTRL:  read_value[l] = {(l == 0) ? order_lock : lane1_lock_seen, 29'd0,
                                            (l == 0) ? order_ctrl : order_strict[1]};
          default:         read_value[l] = '0;
        endcase
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      completion_word[l] = '0;

      // dword 0: Cpl or CplD, TC and attributes copied
      completion_word[l][31:29]   = is_write[l] ? 3'b000 : 3'b010;
      completion_word[l][28:24]   = 5'b01010;
      completion_word[l][22:20]   = request_word[l][22:20];
      completion_word[l][IDO_BIT] = request_word[l][IDO_BIT];
      completion_word[l][13:12]   = request_word[l][13:12];
      completion_word[l][9:0]     = is_write[l] ? 10'd0 : 10'd1;

      // dword 1: completer ID, status UR for a write without data, byte count 4
      completion_word[l][63:48]   = self_id;
      completion_word[l][47:45]   = (is_write[l] & ~has_data[l]) ? 3'b001 : 3'b000;
      completion_word[l][43:32]   = 12'd4;

      // dword 2: requester ID and tag
      completion_word[l][95:72]   = request_word[l][63:40];

      // dword 3: register value of a read
      completion_word[l][127:96]  = is_write[l] ? 32'd0 : read_value[l];

      completion_word[l][SEQ_MSB:SEQ_LSB] = request_word[l][SEQ_MSB:SEQ_LSB];
      completion_word[l][INLINE_BIT]      = ~is_write[l];
    end
  end

endmodule
