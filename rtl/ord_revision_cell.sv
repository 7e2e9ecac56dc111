// ============================================================================
// ord_revision_cell.sv : metal-programmable revision bit
// ============================================================================

module ord_revision_cell #(
  parameter bit HIGH = 1'b0
) (
  output logic value
);

  // A tie-high and a tie-low cell stand side by side, and only the net into
  // the buffer says which one gives the bit. A metal step moves that net to
  // the other tie on the lowest layers, so every cell stays where it is. The
  // cells are dont_touch, since synthesis would fold the constant and
  // remove the unused tie.
  logic high;
  logic low;

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  if (HIGH) begin : g_high
    (* dont_touch = "true" *)
    BUFx2_ASAP7_75t_R u_bit (
      .A (high),
      .Y (value)
    );
  end else begin : g_low
    (* dont_touch = "true" *)
    BUFx2_ASAP7_75t_R u_bit (
      .A (low),
      .Y (value)
    );
  end

endmodule
