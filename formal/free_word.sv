(* blackbox *)
module free_word (
  output logic [255:0] value
);
endmodule
