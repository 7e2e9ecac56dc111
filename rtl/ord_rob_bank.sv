// ============================================================================
// ord_rob_bank.sv : one reorder buffer bank and its request flop
// ============================================================================

module ord_rob_bank
  import ord_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // write lanes from the arbiter
  input  logic [LANES-1:0]                 lane_hit,
  input  logic [LANES-1:0][WORD_BITS-1:0]  lane_word,
  output logic                             request_valid,
  output logic                             request_read,

  // drain
  input  logic [SEQ_BITS-1:0]              head_seq,
  output logic                             near_written,
  output logic [2:0]                       near_slot,
  input  logic [8:0]                       launch_tag,
  input  logic [8:0]                       launch_tag_next,
  input  logic [2:0]                       launch_bank,
  input  logic [LANES-1:0]                 read_lane,
  input  logic                             read_window,

  // initialisation sweep
  input  logic                             sweep,
  input  logic [7:0]                       sweep_row,

  // read bus
  input  logic [LANES-1:0][WORD_BITS-1:0]  bus_in,
  output logic [LANES-1:0][WORD_BITS-1:0]  bus_out
);

  localparam logic [2:0]       BANK_INDEX  = BANK[2:0];
  localparam logic [BANKS-1:0] LATER_BANKS = BANKS'({BANKS{1'b1}} << (BANK + 1));

  // ----------------------------------------------------------------------------
  // Bank request flop
  // ----------------------------------------------------------------------------
  logic                 load;
  logic [WORD_BITS-1:0] request_word;
  logic                 read_enable;
  logic                 write;

  assign load        = |lane_hit;
  assign read_enable = |read_lane;

  // A read takes the bank ahead of a waiting write of another sequence
  // number, which then goes in the next cycle. The drain launches no read
  // while a word for this bank waits in a lane register behind a full request
  // flop, so a full request flop is always written in the cycle before the
  // next word loads.
  assign write = request_valid & ~read_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= load | (request_valid & ~write);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request_word <= lane_hit[0] ? lane_word[0] : lane_word[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Write near the drain head
  // ----------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] head_distance;

  assign head_distance = request_word[SEQ_MSB:SEQ_LSB] - head_seq;
  assign near_written  = write & (head_distance[SEQ_BITS-1:6] == '0);
  assign near_slot     = request_word[SEQ_LSB+3 +: 3];

  // Request flop holding the word read here
  assign request_read = request_valid & (request_word[SEQ_MSB:SEQ_LSB+3] == read_tag);

  // ----------------------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------------------
  logic         enable;
  logic         clock_enable;
  logic         write_strobe;
  logic [8:0]   read_tag;
  logic [7:0]   read_row;
  logic [7:0]   idle_row;
  logic [7:0]   address;
  logic [31:0]  write_high;
  logic [31:0]  read_high;
  logic [127:0] read_low;

  assign enable       = sweep | request_valid | read_enable;
  assign clock_enable = sweep | request_valid | read_window;
  assign write_strobe = sweep | write;

  // The row of a read comes from registers alone, so the late read enable
  // only switches the last mux. A bank that lies before the bank of the launch
  // sequence number reads the next row.
  assign read_tag = LATER_BANKS[launch_bank] ? launch_tag_next : launch_tag;
  assign read_row = read_tag[7:0];
  assign idle_row = sweep ? sweep_row : request_word[SEQ_LSB+3 +: 8];
  assign address  = read_enable ? read_row : idle_row;

  // The sweep stores a sequence number one lap from the head, so no row can
  // match before it is written.
  assign write_high = sweep ? {20'd0, 1'b1, sweep_row, BANK_INDEX} : request_word[WORD_BITS-1:128];

  ord_sram_256x128 u_low (
    .clk          (clk),
    .clock_enable (clock_enable),
    .test_enable  (scan_en),
    .enable       (enable),
    .write        (write_strobe),
    .address      (address),
    .write_data   (request_word[127:0]),
    .read_data    (read_low)
  );

  ord_sram_256x32 u_high (
    .clk          (clk),
    .clock_enable (clock_enable),
    .test_enable  (scan_en),
    .enable       (enable),
    .address      (address),
    .write        (write_strobe),
    .write_data   (write_high),
    .read_data    (read_high)
  );

  // ----------------------------------------------------------------------------
  // Read bus segment
  // ----------------------------------------------------------------------------
  logic [LANES-1:0] selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= '0;
    end else begin
      selected <= read_lane;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bus_out[l] = bus_in[l] | ({read_high, read_low} & {WORD_BITS{selected[l]}});
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // Assertions hold once the first reset has cleared the state. The flag
  // exists only for them and has no load in the design.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  request_not_overwritten : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(load && request_valid && !write));

  one_lane_per_bank : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(lane_hit[0] && lane_hit[1]));

endmodule
