// ============================================================================
// ord_ingress_arbiter.sv : pick of the two oldest port heads
// ============================================================================

module ord_ingress_arbiter
  import ord_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // port heads
  input  logic [PORTS-1:0]                 offer_valid,
  input  logic [PORTS-1:0][WORD_BITS-1:0]  offer_word,
  output logic [PORTS-1:0]                 take,

  // reorder buffer
  input  logic [BANKS-1:0]                 bank_busy,
  input  logic [BANKS-1:0]                 read_soon,

  // write lanes to the reorder buffer
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][BANKS-1:0]      lane_bank,
  output logic [LANES-1:0][WORD_BITS-1:0]  lane_word
);

  // ----------------------------------------------------------------------------
  // Banks that cannot take a write
  // ----------------------------------------------------------------------------
  // A bank is closed while its request flop is full and a lane register holds
  // a word for it. A word in a lane register moves to the request flop at the
  // next edge, and a full request flop with a word behind it in a lane register
  // is written in that cycle, since the drain launches no read of the bank
  // then. A bank that a read of a stored word may take in the next cycle is
  // also closed while it holds one word, so the drain rarely waits for such a
  // write. The request flop is always empty or being written when a picked
  // word reaches it two edges later.
  logic [BANKS-1:0]                 bank_closed;
  logic [PORTS-1:0][SEQ_BITS-1:0]   offer_seq;
  logic [PORTS-1:0][2:0]            port_bank;

  logic [BANKS-1:0]                 bank_held;

  assign bank_held   = lane_bank[0] | lane_bank[1];
  assign bank_closed = (bank_busy & bank_held) | ((bank_busy | bank_held) & read_soon);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      offer_seq[p] = offer_word[p][SEQ_MSB:SEQ_LSB];
      port_bank[p] = offer_seq[p][2:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Age of the heads
  // ----------------------------------------------------------------------------
  // Offered heads lie less than 2,048 ahead of the drain head, so the sign of
  // the 12-bit difference of two of them orders them. Equal sequence numbers
  // go to the lower port. older[p][q] is set when head p goes before head q.
  logic [PORTS-1:0][PORTS-1:0] older;
  logic [SEQ_BITS-1:0]         seq_step;

  always_comb begin
    older = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        seq_step    = offer_seq[q] - offer_seq[p];
        older[p][q] = offer_valid[p] & offer_valid[q] & ~seq_step[SEQ_BITS-1];
        older[q][p] = offer_valid[p] & offer_valid[q] & seq_step[SEQ_BITS-1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Bank order
  // ----------------------------------------------------------------------------
  // A head yields to an older offered head of its bank, so at most one head of
  // a bank is eligible in a cycle. It never waits for a header that is not at
  // the front of a port. Two heads of one bank share bits 2:0, so older[][]
  // orders them, and equal sequence numbers go to the lower port. The bank is
  // open or closed for both, so bank_closed stays out of this term.
  logic [PORTS-1:0] yields;
  logic [PORTS-1:0] eligible;

  always_comb begin
    yields = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && older[q][p] && port_bank[q] == port_bank[p]) begin
          yields[p] = 1'b1;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = offer_valid[p] & ~yields[p] & ~bank_closed[port_bank[p]];
    end
  end

  // ----------------------------------------------------------------------------
  // Pick the two oldest eligible heads
  // ----------------------------------------------------------------------------
  // The oldest goes on lane 0 and the next on lane 1. At most one head of a
  // bank is eligible, so the two lanes never meet in one bank.
  logic [PORTS-1:0] first;
  logic [PORTS-1:0] second;
  logic [1:0]       ahead_count;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ahead_count = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && eligible[q] && older[q][p]) begin
          ahead_count = (ahead_count == 2'd0) ? 2'd1 : 2'd2;
        end
      end
      first[p]  = eligible[p] & (ahead_count == 2'd0);
      second[p] = eligible[p] & (ahead_count == 2'd1);
    end
  end

  assign take = first | second;

  // ----------------------------------------------------------------------------
  // Lane registers
  // ----------------------------------------------------------------------------
  // The bank of each lane goes out decoded, so that a bank's request flop
  // needs no compare after the long wire.
  logic [LANES-1:0][BANKS-1:0]     pick_bank;
  logic [LANES-1:0][WORD_BITS-1:0] pick_word;

  always_comb begin
    pick_bank = '0;
    pick_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      pick_bank[0] = pick_bank[0] | ({BANKS{first[p]}} & (BANKS'(1) << port_bank[p]));
      pick_bank[1] = pick_bank[1] | ({BANKS{second[p]}} & (BANKS'(1) << port_bank[p]));
      pick_word[0] = pick_word[0] | ({WORD_BITS{first[p]}} & offer_word[p]);
      pick_word[1] = pick_word[1] | ({WORD_BITS{second[p]}} & offer_word[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_bank  <= '0;
    end else begin
      lane_valid <= {|second, |first};
      lane_bank  <= pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= pick_word;
  end

endmodule
