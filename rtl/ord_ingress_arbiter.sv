// ============================================================================
// ord_ingress_arbiter.sv : pick of two port heads, oldest per bank
// ============================================================================

module ord_ingress_arbiter
  import ord_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // port heads
  input  logic [PORTS-1:0]                   offer_valid,
  input  logic [PORTS-1:0][WORD_BITS-1:0]    offer_word,
  output logic [PORTS-1:0]                   take,

  // bank request flops
  input  logic [BANKS-1:0]                   bank_busy,

  // write lanes to the reorder buffer
  output logic [LANES-1:0]                   lane_valid,
  output logic [LANES-1:0][BANKS-1:0]        lane_bank,
  output logic [LANES-1:0][WORD_BITS-1:0]    lane_word
);

  // ----------------------------------------------------------------------------
  // Banks that cannot take a write
  // ----------------------------------------------------------------------------
  // A bank is closed while its request flop is full or while a lane register
  // holds a word for it, so the request flop is always empty when a picked word
  // reaches it two edges later.
  logic [BANKS-1:0]      bank_closed;
  logic [PORTS-1:0][2:0] port_bank;
  logic [PORTS-1:0]      yields;
  logic [PORTS-1:0]      eligible;

  assign bank_closed = bank_busy | lane_bank[0] | lane_bank[1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_bank[p] = offer_word[p][SEQ_LSB +: 3];
    end
  end

  // ----------------------------------------------------------------------------
  // Oldest offered head of each bank
  // ----------------------------------------------------------------------------
  // A head yields to an offered head of its own bank that lies nearer the
  // drain head, because a younger write would close the bank for three cycles
  // in front of it. Offered heads are less than 2,048 ahead of the drain head
  // and share the low three bits, so the sign of the difference of their rows
  // (sequence bits 11:3) orders them. Equal sequence numbers go to the lower
  // port. The bank is open or closed for both, so bank_closed stays out of
  // this term.
  logic signed [8:0] row_step;
  logic              later_older;

  always_comb begin
    yields = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        row_step    = offer_word[q][SEQ_LSB+3 +: 9] - offer_word[p][SEQ_LSB+3 +: 9];
        later_older = row_step < 0;
        if (offer_valid[p] && offer_valid[q] && port_bank[p] == port_bank[q]) begin
          yields[p] = yields[p] | later_older;
          yields[q] = yields[q] | ~later_older;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = offer_valid[p] & ~yields[p] & ~bank_closed[port_bank[p]];
    end
  end

  // ----------------------------------------------------------------------------
  // Pick two in round-robin order
  // ----------------------------------------------------------------------------
  // At most one head of a bank is eligible, so the second pick needs no bank
  // compare.
  logic [1:0] turn;
  logic       first_found;
  logic [1:0] first_port;
  logic       second_found;
  logic [1:0] second_port;
  logic [1:0] port;

  always_comb begin
    first_found  = 1'b0;
    first_port   = turn;
    second_found = 1'b0;
    second_port  = turn;
    for (int k = 0; k < PORTS; k++) begin
      port = turn + k[1:0];
      if (eligible[port]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_port  = port;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_port  = port;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      take[p] = (first_found && first_port == p[1:0]) || (second_found && second_port == p[1:0]);
    end
  end

  // ----------------------------------------------------------------------------
  // Lane registers
  // ----------------------------------------------------------------------------
  // The bank of each lane goes out decoded, so that a bank's request flop
  // needs no compare after the long wire.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_bank  <= '0;
      turn       <= '0;
    end else begin
      lane_valid   <= {second_found, first_found};
      lane_bank[0] <= first_found ? BANKS'(1) << port_bank[first_port] : '0;
      lane_bank[1] <= second_found ? BANKS'(1) << port_bank[second_port] : '0;
      if (second_found) begin
        turn <= second_port + 2'd1;
      end else if (first_found) begin
        turn <= first_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_word[0] <= offer_word[first_port];
    lane_word[1] <= offer_word[second_port];
  end

endmodule
