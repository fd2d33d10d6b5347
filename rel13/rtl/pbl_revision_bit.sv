// Revision bit on a kept pair of tie cells (release 1.3, findings I4 and J1).
module pbl_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells stay through synthesis and layout, and only the bit's net
  // chooses between them, so that a new revision is a change of metal alone.
  (* keep, dont_touch *) logic high;
  (* keep, dont_touch *) logic low;

  (* keep, dont_touch *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep, dont_touch *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
