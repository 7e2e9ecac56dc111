// ============================================================================
// emuwren_ord.sv : ordering enforcer, top level
// ============================================================================

module emuwren_ord
  import ord_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  // clocks and modes
  input  logic                  pclk_g6,
  input  logic                  pclk_g5,
  input  logic                  scan_clk,
  input  logic                  clk_sel,
  input  logic                  por_n,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [ID_BITS-1:0]    cfg_self_id,

  // root ports
  input  logic                  rp0_valid,
  input  logic [WORD_BITS-1:0]  rp0_data,
  output logic                  rp0_ready,
  input  logic                  rp1_valid,
  input  logic [WORD_BITS-1:0]  rp1_data,
  output logic                  rp1_ready,
  input  logic                  rp2_valid,
  input  logic [WORD_BITS-1:0]  rp2_data,
  output logic                  rp2_ready,
  input  logic                  rp3_valid,
  input  logic [WORD_BITS-1:0]  rp3_data,
  output logic                  rp3_ready,

  // fabric bridge, release pair
  output logic                  rel0_valid,
  output logic [WORD_BITS-1:0]  rel0_data,
  input  logic                  rel0_ready,
  output logic                  rel1_valid,
  output logic [WORD_BITS-1:0]  rel1_data,
  input  logic                  rel1_ready,

  // fabric bridge, acknowledges
  input  logic                  ack0_valid,
  input  logic [ACK_BITS-1:0]   ack0_data,
  output logic                  ack0_ready,
  input  logic                  ack1_valid,
  input  logic [ACK_BITS-1:0]   ack1_data,
  output logic                  ack1_ready,

  // scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Clock and core reset
  // ----------------------------------------------------------------------------
  logic ck_core;
  logic core_reset_n;
  logic rst;

  ord_clock_switch u_clock_switch (
    .pclk_g6   (pclk_g6),
    .pclk_g5   (pclk_g5),
    .scan_clk  (scan_clk),
    .clk_sel   (clk_sel),
    .por_n     (por_n),
    .test_mode (test_mode),
    .ck_core   (ck_core)
  );

  // Either reset clears the core.
  assign core_reset_n = por_n & rst_n;

  ord_reset_sync u_core_reset (
    .clk     (ck_core),
    .reset_n (core_reset_n),
    .reset   (rst)
  );

  // ----------------------------------------------------------------------------
  // Ingress ports and arbiter
  // ----------------------------------------------------------------------------
  logic [PORTS-1:0]                    rp_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]     rp_data;
  logic [PORTS-1:0]                    rp_ready;
  logic [ID_BITS-1:0]                  self_id;
  logic                                sweep;
  logic [SEQ_BITS-1:0]                 head_seq;
  logic [PORTS-1:0]                    offer_valid;
  logic [PORTS-1:0][WORD_BITS-1:0]     offer_word;
  logic [PORTS-1:0]                    take;
  logic [PORTS-1:0]                    port_dropped;
  logic [PORTS-1:0]                    port_ahead;

  assign rp_valid  = {rp3_valid, rp2_valid, rp1_valid, rp0_valid};
  assign rp_data   = {rp3_data, rp2_data, rp1_data, rp0_data};
  assign rp0_ready = rp_ready[0];
  assign rp1_ready = rp_ready[1];
  assign rp2_ready = rp_ready[2];
  assign rp3_ready = rp_ready[3];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ord_ingress_port u_port (
      .clk            (ck_core),
      .rst            (rst),
      .scan_en        (scan_en),
      .rp_valid       (rp_valid[p]),
      .rp_data        (rp_data[p]),
      .rp_ready       (rp_ready[p]),
      .self_id        (self_id),
      .sweep          (sweep),
      .head_seq       (head_seq),
      .offer_valid    (offer_valid[p]),
      .offer_word     (offer_word[p]),
      .take           (take[p]),
      .dropped        (port_dropped[p]),
      .ahead          (port_ahead[p])
    );
  end

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][BANKS-1:0]     lane_bank;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [BANKS-1:0]                bank_busy;
  logic [BANKS-1:0]                read_soon;

  ord_ingress_arbiter u_arbiter (
    .clk            (ck_core),
    .rst            (rst),
    .offer_valid    (offer_valid),
    .offer_word     (offer_word),
    .take           (take),
    .bank_busy      (bank_busy),
    .read_soon      (read_soon),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_word      (lane_word)
  );

  // ----------------------------------------------------------------------------
  // Reorder buffer and configuration
  // ----------------------------------------------------------------------------
  logic [3:0]                      group_shift;
  logic                            map_pending;
  logic [LANES-1:0][1:0]           order_strict;
  logic [LANES-1:0]                cfg_execute;
  logic [LANES-1:0][WORD_BITS-1:0] cfg_request;
  logic [LANES-1:0]                cfg_map_write;
  logic [LANES-1:0][WORD_BITS-1:0] cfg_completion;
  logic [5:0]                      win_free;
  logic [LANES-1:0]                xfer_valid;
  logic [LANES-1:0][WORD_BITS-1:0] xfer_word;
  attr_t [LANES-1:0]               xfer_attr;
  logic [LANES-1:0][3:0]           xfer_group;
  logic [LANES-1:0]                xfer_map_commit;

  ord_rob u_rob (
    .clk             (ck_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_word       (lane_word),
    .bank_busy       (bank_busy),
    .read_soon       (read_soon),
    .head_seq        (head_seq),
    .sweep           (sweep),
    .group_shift     (group_shift),
    .map_pending     (map_pending),
    .order_strict    (order_strict),
    .cfg_execute     (cfg_execute),
    .cfg_request     (cfg_request),
    .cfg_map_write   (cfg_map_write),
    .cfg_completion  (cfg_completion),
    .win_free        (win_free),
    .xfer_valid      (xfer_valid),
    .xfer_word       (xfer_word),
    .xfer_attr       (xfer_attr),
    .xfer_group      (xfer_group),
    .xfer_map_commit (xfer_map_commit)
  );

  logic [5:0]       limit;
  logic [5:0]       occupancy;
  logic [1:0]       released_count;
  logic             map_commit_pick;
  logic             flag_waiting;
  logic [LANES-1:0] ack_underflow;

  ord_config #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_config (
    .clk               (ck_core),
    .rst               (rst),
    .cfg_self_id       (cfg_self_id),
    .self_id           (self_id),
    .request_execute   (cfg_execute),
    .request_word      (cfg_request),
    .request_map_write (cfg_map_write),
    .completion_word   (cfg_completion),
    .group_shift       (group_shift),
    .map_pending       (map_pending),
    .order_strict      (order_strict),
    .limit             (limit),
    .map_commit_pick   (map_commit_pick),
    .occupancy         (occupancy),
    .released_count    (released_count),
    .flag_waiting      (flag_waiting),
    .ack_underflow     (ack_underflow),
    .port_dropped      (port_dropped),
    .port_ahead        (port_ahead)
  );

  // ----------------------------------------------------------------------------
  // Ordering window and visibility tracker
  // ----------------------------------------------------------------------------
  logic [GROUPS-1:0]               zero_next;
  logic [GROUPS-1:0]               full_next;
  logic [LANES-1:0]                write_pick;
  logic [LANES-1:0][3:0]           write_group;
  logic                            egress_room;
  logic [LANES-1:0]                stage_valid;
  logic [LANES-1:0][WORD_BITS-1:0] stage_word;
  logic [LANES-1:0]                ack_valid;
  logic [LANES-1:0][ACK_BITS-1:0]  ack_data;

  ord_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (ck_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .xfer_valid      (xfer_valid),
    .xfer_word       (xfer_word),
    .xfer_attr       (xfer_attr),
    .xfer_group      (xfer_group),
    .xfer_map_commit (xfer_map_commit),
    .win_free        (win_free),
    .limit           (limit),
    .occupancy       (occupancy),
    .released_count  (released_count),
    .map_commit_pick (map_commit_pick),
    .flag_waiting    (flag_waiting),
    .zero_next       (zero_next),
    .full_next       (full_next),
    .write_pick      (write_pick),
    .write_group     (write_group),
    .egress_room     (egress_room),
    .stage_valid     (stage_valid),
    .stage_word      (stage_word)
  );

  ord_visibility u_visibility (
    .clk           (ck_core),
    .rst           (rst),
    .write_pick    (write_pick),
    .write_group   (write_group),
    .zero_next     (zero_next),
    .full_next     (full_next),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_underflow (ack_underflow)
  );

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------
  ord_egress u_egress (
    .clk         (ck_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_busy  (sweep),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .egress_room (egress_room),
    .rel0_valid  (rel0_valid),
    .rel0_data   (rel0_data),
    .rel0_ready  (rel0_ready),
    .rel1_valid  (rel1_valid),
    .rel1_data   (rel1_data),
    .rel1_ready  (rel1_ready),
    .ack0_valid  (ack0_valid),
    .ack0_data   (ack0_data),
    .ack0_ready  (ack0_ready),
    .ack1_valid  (ack1_valid),
    .ack1_data   (ack1_data),
    .ack1_ready  (ack1_ready),
    .ack_valid   (ack_valid),
    .ack_data    (ack_data)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------
  // The chains are stitched after synthesis, which connects scan_in and
  // scan_out.
  assign scan_out = '0;

endmodule
