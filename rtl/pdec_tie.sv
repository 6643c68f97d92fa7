// One constant bit from its own kit tie cell, so that a metal edit can flip it
module pdec_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both arms share the block name, so the cell's path does not follow VALUE.
  if (VALUE) begin : g_cell
    TIEHIx1_ASAP7_75t_L u_cell (
      .H(value)
    );
  end else begin : g_cell
    TIELOx1_ASAP7_75t_L u_cell (
      .L(value)
    );
  end

endmodule
