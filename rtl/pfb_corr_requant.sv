// Requantization of one 16-bit component to a level within -7 to 7.
module pfb_corr_requant (
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  output logic [3:0]  level
);

  // (v + 2^(s-1)) >>> s equals ((2v >>> s) + 1) >>> 1, which also gives v for s = 0.
  logic signed [16:0] scaled;
  logic signed [17:0] rounded;

  assign scaled  = $signed({value, 1'b0}) >>> shift;
  assign rounded = (18'(scaled) + 18'sd1) >>> 1;

  always_comb begin
    if (rounded > 18'sd7) begin
      level = 4'd7;
    end else if (rounded < -18'sd7) begin
      level = 4'b1001;
    end else begin
      level = rounded[3:0];
    end
  end

endmodule
