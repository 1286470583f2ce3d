module acf_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a cell of either polarity beside it, so that a change in metal alone can move
  // the bit's net to the other one.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* dont_touch *) sg13g2_tiehi u_high (.L_HI(high));
    (* dont_touch *) sg13g2_tielo u_low (.L_LO(low));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
