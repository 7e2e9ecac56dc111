// ============================================================================
// ord_ingress_arbiter.sv : pick of the two oldest port heads
// ============================================================================

module ord_ingress_arbiter
  import ord_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // port heads and their distance from the drain head
  input  logic [PORTS-1:0]                 offer_valid,
  input  logic [PORTS-1:0][WORD_BITS-1:0]  offer_word,
  input  logic [PORTS-1:0][SEQ_BITS-1:0]   offer_distance,
  output logic [PORTS-1:0]                 take,

  // reorder buffer
  input  logic [5:0]                       head_low,
  input  logic [BANKS-1:0]                 bank_busy,

  // write lanes to the reorder buffer
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][BANKS-1:0]      lane_bank,
  output logic [LANES-1:0][WORD_BITS-1:0]  lane_word
);

  // ----------------------------------------------------------------------------
  // Banks that cannot take a write
  // ----------------------------------------------------------------------------
  // A bank is closed while its request flop is full or while a lane register
  // holds a word for it, so the request flop is always empty when a picked word
  // reaches it two edges later.
  logic [BANKS-1:0]                 bank_closed;
  logic [PORTS-1:0][SEQ_BITS-1:0]   offer_seq;
  logic [PORTS-1:0][2:0]            port_bank;

  assign bank_closed = bank_busy | lane_bank[0] | lane_bank[1];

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
  // Sequence numbers taken from the drain head on
  // ----------------------------------------------------------------------------
  // One bit for each of the 64 sequence numbers from the drain head on,
  // indexed by seq[5:0], set when the header is taken and cleared once the
  // head has passed it. The head moves two a cycle at most, so the two below
  // it are cleared in every cycle. A header 62 or more ahead sets nothing.
  logic [63:0] taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (i[5:0] == head_low - 6'd1 || i[5:0] == head_low - 6'd2) begin
          taken[i] <= 1'b0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (take[p] && offer_distance[p] < 12'd62) begin
          taken[offer_seq[p][5:0]] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Bank order
  // ----------------------------------------------------------------------------
  // A write closes its bank for three cycles, so a head of a bank never goes
  // ahead of an older header of that bank. It yields to an older offered head
  // of its bank, and it waits while the header eight before it, the previous
  // one of its bank, is at or after the drain head and not yet taken. That
  // header is then still in a port or yet to come, and each port sends in
  // increasing order, so it is never behind the waiting head in its own port.
  // Two heads of one bank share bits 2:0, so older[][] orders them, and equal
  // sequence numbers go to the lower port. The bank is open or closed for
  // both, so bank_closed stays out of this term.
  logic [PORTS-1:0] yields;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] previous_open;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      previous_open[p] = offer_distance[p] >= 12'd8 && offer_distance[p] < 12'd70
                         && !taken[offer_seq[p][5:0] - 6'd8];
    end
    yields = previous_open;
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
