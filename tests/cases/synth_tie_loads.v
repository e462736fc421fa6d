module synth_tie_loads (
  input  wire data,
  output wire gated,
  output wire passed
);
  wire low;
  wire high;
  wire low_buffered;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_inv_16 invert (.A(low), .Y(high));
  sg13g2_buf_1 pass (.A(low), .X(low_buffered));
  sg13g2_and2_1 gate_high (.A(data), .B(high), .X(gated));
  sg13g2_or2_1 gate_low (.A(data), .B(low_buffered), .X(passed));
endmodule
