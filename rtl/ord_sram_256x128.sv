// ============================================================================
// ord_sram_256x128.sv : wrapper of the 256x128 single-port macro
// ============================================================================

module ord_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro draws its clock power on every edge, enabled or not, so its
  // clock stops in the cycles where no access can come.
  logic macro_clk;

  ord_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
