// Analog pad cell

// The pad is a bare pin to the digital netlist, so no logic joins pad and padres.
module sg13g2_IOPadAnalog (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss,
  inout wire pad,
  inout wire padres
);
endmodule
