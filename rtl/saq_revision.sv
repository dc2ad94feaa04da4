// Metal-programmable revision bits
module saq_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] value
);

  logic [3:0] high;
  logic [3:0] low;

  // Each bit has a tie cell of either polarity beside it, and its load is
  // wired to the one that VALUE names. A later revision moves a bit by
  // rewiring that load to the partner, in metal alone.
  for (genvar i = 0; i < 4; i++) begin : g_bit
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H(high[i])
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L(low[i])
    );

    assign value[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
