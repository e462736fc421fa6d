// Products XX*, YY* and XY* of one requantized channel pair.
module pfb_corr_products (
  input  logic [3:0] x_re,
  input  logic [3:0] x_im,
  input  logic [3:0] y_re,
  input  logic [3:0] y_im,
  output logic [7:0] xx,
  output logic [7:0] yy,
  output logic [7:0] xy_re,
  output logic [7:0] xy_im
);

  logic signed [7:0] xr;
  logic signed [7:0] xi;
  logic signed [7:0] yr;
  logic signed [7:0] yi;

  assign xr = 8'($signed(x_re));
  assign xi = 8'($signed(x_im));
  assign yr = 8'($signed(y_re));
  assign yi = 8'($signed(y_im));

  // Levels are within -7 to 7, so every result fits in 8 bits.
  assign xx    = xr * xr + xi * xi;
  assign yy    = yr * yr + yi * yi;
  assign xy_re = xr * yr + xi * yi;
  assign xy_im = xi * yr - xr * yi;

endmodule
