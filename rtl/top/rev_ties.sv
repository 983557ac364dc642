// Revision field from tie cells
//
// Each bit has a tie-high and a tie-low cell of its own; the bit is wired to
// one of their outputs and the other output is left open. A later revision
// changes a bit by moving its wire to the other output, in metal alone.
// Synthesis keeps both cells and their nets, so the read logic reads the tie
// outputs and never folds the value in. The layout finds the cells by their
// names, g_bit[i].u_tie_high and g_bit[i].u_tie_low.
module rev_ties #(
  parameter logic [15:0] REVISION = 16'h0001
) (
  output logic [15:0] revision
);

  for (genvar i = 0; i < 16; i++) begin : g_bit
    (* keep *) logic tie_high;
    (* keep *) logic tie_low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (tie_high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
      .L (tie_low)
    );

    if (REVISION[i]) begin : g_high
      assign revision[i] = tie_high;
    end else begin : g_low
      assign revision[i] = tie_low;
    end
  end

endmodule
