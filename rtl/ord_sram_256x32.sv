// ============================================================================
// ord_sram_256x32.sv : wrapper of the 256x32 single-port macro
// ============================================================================

module ord_sram_256x32 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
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

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
