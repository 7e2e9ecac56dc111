// ============================================================================
// ord_revision_cell.sv : behavioural model of the revision bit
// ============================================================================

module ord_revision_cell #(
  parameter bit HIGH = 1'b0
) (
  output logic value
);

  assign value = HIGH;

endmodule
