// Bond pad, a metal plate with no function.
module bondpad_70x70 (
  inout wire pad
);
endmodule
