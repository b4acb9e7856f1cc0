// Bond pad of the pad ring: metal only, no function in simulation

module bondpad_70x70 (
  inout wire pad
);
endmodule
