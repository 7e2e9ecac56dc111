// ============================================================================
// gate_assertions.sv : clock-gate assertions bound into the RTL
// ============================================================================

// ----------------------------------------------------------------------------
// SRAM macro gate
// ----------------------------------------------------------------------------
module gate_macro_checks (
  input logic clk,
  input logic clock_enable,
  input logic test_enable,
  input logic macro_clk,
  input logic chip_enable,
  input logic write_enable
);

  int unsigned enabled_edges = 0;
  int unsigned closed_edges  = 0;
  int unsigned enable_errors = 0;
  int unsigned write_edges   = 0;
  int unsigned write_errors  = 0;

  // chip enable behind a closed gate
  macro_enable: assert property (@(posedge clk) chip_enable |-> clock_enable || test_enable)
    else begin
      enable_errors++;
      $error("GATE FAIL macro_enable %m: chip enable high with the gate closed (clock_enable %b, test_enable %b)",
             $sampled(clock_enable), $sampled(test_enable));
    end

  macro_enable_held: cover property (@(posedge clk) chip_enable)
    enabled_edges++;

  macro_closed: cover property (@(posedge clk) !clock_enable && !test_enable)
    closed_edges++;

  // write without a pulse on the macro's clock pin
  // The pin is compared with the ungated clock half a cycle later, because the
  // gated edge and the ungated edge fall in one time step in either order.
  int unsigned gated_edges = 0;
  int unsigned gated_seen  = 0;
  logic        write_due   = 1'b0;

  always @(posedge macro_clk)
    gated_edges++;

  always @(posedge clk)
    write_due <= $sampled(chip_enable & write_enable) === 1'b1;

  always @(negedge clk) begin
    if (write_due) begin
      write_edges++;
      if (gated_edges == gated_seen) begin
        write_errors++;
        $error("GATE FAIL macro_write %m: write at %0t without an edge on the macro clock pin", $time);
      end
    end
    gated_seen = gated_edges;
  end

  final begin
    $display("GATE macro_enable %m antecedent %0d failures %0d closed %0d", enabled_edges, enable_errors,
             closed_edges);
    $display("GATE macro_write %m antecedent %0d failures %0d", write_edges, write_errors);
  end

endmodule

// ----------------------------------------------------------------------------
// Third skid slot gate
// ----------------------------------------------------------------------------
module gate_skid_checks (
  input logic       clk,
  input logic       last_enable,
  input logic       scan_en,
  input logic [2:0] load
);

  int unsigned loaded_edges = 0;
  int unsigned closed_edges = 0;
  int unsigned load_errors  = 0;

  skid_load: assert property (@(posedge clk) load[2] |-> last_enable || scan_en)
    else begin
      load_errors++;
      $error("GATE FAIL skid_load %m: load[2] high with the gate closed (last_enable %b, scan_en %b)",
             $sampled(last_enable), $sampled(scan_en));
    end

  skid_load_held: cover property (@(posedge clk) load[2])
    loaded_edges++;

  skid_closed: cover property (@(posedge clk) !last_enable && !scan_en)
    closed_edges++;

  final
    $display("GATE skid_load %m antecedent %0d failures %0d closed %0d", loaded_edges, load_errors,
             closed_edges);

endmodule

// ----------------------------------------------------------------------------
// Macro clock through reset and the initialisation sweep
// ----------------------------------------------------------------------------
// One episode runs from the first edge with the core reset or the sweep high
// to the first edge with both low. Every macro must see a gated edge at each
// sweep edge, and its sweep writes must cover every row.
module gate_sweep_checks (
  input logic       clk,
  input logic       rst,
  input logic       sweep,
  input logic       macro_clk,
  input logic       chip_enable,
  input logic       write_enable,
  input logic [7:0] address
);

  int unsigned gated_edges = 0;
  int unsigned gated_seen  = 0;

  // sampled at the ungated edge
  logic       in_reset     = 1'b0;
  logic       in_sweep     = 1'b0;
  logic       write_due    = 1'b0;
  logic [7:0] write_row    = '0;

  // current episode
  bit         active       = 1'b0;
  int unsigned reset_edges  = 0;
  int unsigned reset_pulses = 0;
  int unsigned sweep_edges  = 0;
  int unsigned sweep_writes = 0;
  bit [255:0] rows_written = '0;

  // over all episodes
  int unsigned episodes     = 0;
  int unsigned missed       = 0;
  int unsigned least_pulses = '1;
  int unsigned least_writes = '1;
  int unsigned least_rows   = '1;

  always @(posedge macro_clk)
    gated_edges++;

  always @(posedge clk) begin
    in_reset  <= $sampled(rst) === 1'b1;
    in_sweep  <= $sampled(sweep) === 1'b1;
    write_due <= $sampled(chip_enable & write_enable) === 1'b1;
    write_row <= $sampled(address);
  end

  always @(negedge clk) begin
    bit pulsed;
    pulsed     = gated_edges != gated_seen;
    gated_seen = gated_edges;

    if (in_reset || in_sweep) begin
      if (!active) begin
        active       = 1'b1;
        reset_edges  = 0;
        reset_pulses = 0;
        sweep_edges  = 0;
        sweep_writes = 0;
        rows_written = '0;
      end

      if (in_reset) begin
        reset_edges++;
        if (pulsed)
          reset_pulses++;
      end

      if (in_sweep) begin
        sweep_edges++;
        if (!pulsed) begin
          missed++;
          $error("GATE FAIL sweep_clock %m: no macro clock edge at %0t during the sweep", $time);
        end else if (write_due) begin
          sweep_writes++;
          rows_written[write_row] = 1'b1;
        end
      end
    end else if (active) begin
      active = 1'b0;
      episode_end();
    end
  end

  function automatic void episode_end();
    int unsigned rows;
    rows = $countones(rows_written);
    episodes++;
    if (reset_pulses < least_pulses)
      least_pulses = reset_pulses;
    if (sweep_writes < least_writes)
      least_writes = sweep_writes;
    if (rows < least_rows)
      least_rows = rows;
    if (reset_pulses == 0 || sweep_writes < 256 || rows != 256)
      $error("GATE FAIL sweep %m: episode %0d ending at %0t had %0d of %0d reset edges gated, %0d sweep writes over %0d rows in %0d edges",
             episodes, $time, reset_pulses, reset_edges, sweep_writes, rows, sweep_edges);
  endfunction

  final begin
    if (episodes == 0) begin
      least_pulses = 0;
      least_writes = 0;
      least_rows   = 0;
    end
    $display("GATE sweep %m episodes %0d reset_pulses %0d writes %0d rows %0d missed %0d open %0d",
             episodes, least_pulses, least_writes, least_rows, missed, active);
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------
bind ord_sram_256x128 gate_macro_checks gate_check (
  .clk          (clk),
  .clock_enable (clock_enable),
  .test_enable  (test_enable),
  .macro_clk    (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind ord_sram_256x32 gate_macro_checks gate_check (
  .clk          (clk),
  .clock_enable (clock_enable),
  .test_enable  (test_enable),
  .macro_clk    (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind ord_ingress_port gate_skid_checks gate_check (
  .clk         (clk),
  .last_enable (last_enable),
  .scan_en     (scan_en),
  .load        (load)
);

bind ord_rob_bank gate_sweep_checks sweep_low (
  .clk          (clk),
  .rst          (rst),
  .sweep        (sweep),
  .macro_clk    (u_low.u_macro.clk),
  .chip_enable  (u_low.u_macro.ce_in),
  .write_enable (u_low.u_macro.we_in),
  .address      (u_low.u_macro.addr_in)
);

bind ord_rob_bank gate_sweep_checks sweep_high (
  .clk          (clk),
  .rst          (rst),
  .sweep        (sweep),
  .macro_clk    (u_high.u_macro.clk),
  .chip_enable  (u_high.u_macro.ce_in),
  .write_enable (u_high.u_macro.we_in),
  .address      (u_high.u_macro.addr_in)
);
