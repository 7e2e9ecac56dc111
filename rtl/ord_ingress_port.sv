// ============================================================================
// ord_ingress_port.sv : root port register, skid and range check
// ============================================================================

module ord_ingress_port
  import ord_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // root port
  input  logic                   rp_valid,
  input  logic [WORD_BITS-1:0]   rp_data,
  output logic                   rp_ready,

  // block state
  input  logic [ID_BITS-1:0]     self_id,
  input  logic                   sweep,
  input  logic [SEQ_BITS-1:0]    head_seq,

  // arbiter
  output logic                   offer_valid,
  output logic [WORD_BITS-1:0]   offer_word,
  input  logic                   take,

  // events
  output logic                   dropped,
  output logic                   ahead
);

  localparam int SLOTS = 3;

  logic [WORD_BITS-1:0] slot_word [SLOTS-1];
  logic [WORD_BITS-1:0] last_word;
  logic [SLOTS-1:0]     slot_valid;
  logic                 ready_q;

  // ----------------------------------------------------------------------------
  // Arrival and config hit
  // ----------------------------------------------------------------------------
  attr_t                arrival_attr;
  logic                 arrival;
  logic                 arrival_local;
  logic [WORD_BITS-1:0] arrival_word;

  assign arrival       = rp_valid & ready_q;
  assign arrival_attr  = decode(rp_data);
  assign arrival_local = (arrival_attr.cfg_read | arrival_attr.cfg_write) & (rp_data[95:80] == self_id);

  always_comb begin
    arrival_word            = rp_data;
    arrival_word[LOCAL_BIT] = arrival_local;
  end

  // ----------------------------------------------------------------------------
  // Range of the head against the reorder buffer head
  // ----------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] distance;
  logic                in_range;
  logic                is_ahead;
  logic                is_behind;
  logic                drop;
  logic                pop;

  assign distance  = slot_word[0][SEQ_MSB:SEQ_LSB] - head_seq;
  assign in_range  = ~distance[SEQ_BITS-1];
  assign is_ahead  = distance[SEQ_BITS-1] & ~distance[SEQ_BITS-2];
  assign is_behind = distance[SEQ_BITS-1] & distance[SEQ_BITS-2];

  assign drop = slot_valid[0] & is_behind;
  assign pop  = take | drop;

  assign offer_valid = slot_valid[0] & in_range;
  assign offer_word  = slot_word[0];

  // ----------------------------------------------------------------------------
  // Skid queue, head always in slot 0
  // ----------------------------------------------------------------------------
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] load;

  assign kept = pop ? {1'b0, slot_valid[SLOTS-1:1]} : slot_valid;

  assign load[0] = arrival & ~kept[0];
  assign load[1] = arrival & kept[0] & ~kept[1];
  assign load[2] = arrival & kept[1] & ~kept[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= kept | load;
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      slot_word[0] <= arrival_word;
    end else if (pop) begin
      slot_word[0] <= slot_word[1];
    end
    if (load[1]) begin
      slot_word[1] <= arrival_word;
    end else if (pop) begin
      slot_word[1] <= last_word;
    end
  end

  // The last slot fills only behind a full second slot, so its clock runs
  // only when a word arrives with slot 1 or 2 taken. The pop that decides
  // load[2] comes late from the arbiter and stays out of the gate's enable.
  // The slot is a register of its own, since an array written on two clocks
  // reads as a memory.
  logic last_enable;
  logic last_clk;

  assign last_enable = arrival & (slot_valid[1] | slot_valid[2]);

  ord_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (load[2]) begin
      last_word <= arrival_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Ready and events
  // ----------------------------------------------------------------------------
  // Ready looks at the occupancy before this cycle's pop, so the arbiter's
  // decision never reaches the ready flop. Three slots cover the word already
  // on its way when ready falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      dropped <= 1'b0;
      ahead   <= 1'b0;
    end else begin
      ready_q <= ~sweep & ~slot_valid[2] & ~(slot_valid[1] & arrival);
      dropped <= drop;
      ahead   <= slot_valid[0] & is_ahead;
    end
  end

  assign rp_ready = ready_q;

endmodule
