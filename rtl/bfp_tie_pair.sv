module bfp_tie_pair #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Both ties stay beside each other with only one of them read, so that a metal change alone can move
  // the reader to the other one. dont_touch keeps synthesis from folding the constant into the reader.
  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R tie_high (
    .H (high)
  );

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
