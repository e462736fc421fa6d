// Common shift of Sxy and Syy into 17 bits, by the largest bit length of the three.
module pfb_solver_normalize (
  input  logic [31:0] sxy_re,
  input  logic [31:0] sxy_im,
  input  logic [31:0] syy,
  output logic [16:0] sxy_re_norm,
  output logic [16:0] sxy_im_norm,
  output logic [16:0] syy_norm
);

  // BIT LENGTH
  // The largest bit length of the three is the bit length of the OR of their
  // magnitudes, with a negative value v counted as -v-1.
  logic [30:0] magnitudes;
  logic [4:0]  length;

  assign magnitudes = (sxy_re[30:0] ^ {31{sxy_re[31]}})
                    | (sxy_im[30:0] ^ {31{sxy_im[31]}})
                    | (syy[30:0] ^ {31{syy[31]}});

  always_comb begin
    length = '0;
    for (int b = 0; b < 31; b++) begin
      if (magnitudes[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  // COMMON SHIFT
  // Shifting v * 2^16 right by the length is v >>> (length - 16) for either sign
  // of the difference, and the result always fits in 17 bits.
  logic [47:0] sxy_re_wide;
  logic [47:0] sxy_im_wide;
  logic [47:0] syy_wide;

  assign sxy_re_wide = 48'($signed({sxy_re, 16'h0000}) >>> length);
  assign sxy_im_wide = 48'($signed({sxy_im, 16'h0000}) >>> length);
  assign syy_wide    = 48'($signed({syy, 16'h0000}) >>> length);

  assign sxy_re_norm = sxy_re_wide[16:0];
  assign sxy_im_norm = sxy_im_wide[16:0];
  assign syy_norm    = syy_wide[16:0];

endmodule
