// Two CORDIC micro-rotations written as the specification states them, one after the other.
module cordic_step_plain (
  input  logic        linear,
  input  logic        rotation,
  input  logic [2:0]  pair,
  input  logic [19:0] x_in,
  input  logic [19:0] y_in,
  input  logic [19:0] z_in,
  output logic [19:0] x_exact,    // x and y as unbounded integers, reduced to 20 bits at the end
  output logic [19:0] y_exact,
  output logic [19:0] x_wrap,     // every micro-rotation wrapped to 20 bits
  output logic [19:0] y_wrap,
  output logic [19:0] z_out,
  output logic        overflow    // x1 or y1 outside the 20-bit range
);

  localparam logic signed [23:0] ATAN [16] = '{
    24'sd131072, 24'sd77376, 24'sd40884, 24'sd20753, 24'sd10417, 24'sd5213, 24'sd2607, 24'sd1304,
    24'sd652, 24'sd326, 24'sd163, 24'sd81, 24'sd41, 24'sd20, 24'sd10, 24'sd5
  };

  function automatic logic signed [23:0] angle(input logic linear_mode, input logic [3:0] i);
    angle = linear_mode ? 24'sd65536 >>> i : ATAN[i];
  endfunction

  function automatic logic signed [23:0] wrap20(input logic signed [23:0] v);
    wrap20 = 24'(signed'(v[19:0]));
  endfunction

  // 1 for d = +1
  function automatic logic up(input logic rotation_mode,
                              input logic signed [23:0] y,
                              input logic signed [23:0] z);
    up = rotation_mode ? z >= 0 : y < 0;
  endfunction

  // a + d b
  function automatic logic signed [23:0] turn(input logic d_up,
                                              input logic signed [23:0] a,
                                              input logic signed [23:0] b);
    turn = d_up ? a + b : a - b;
  endfunction

  logic [3:0]        first;
  logic [3:0]        second;
  logic signed [23:0] x0;
  logic signed [23:0] y0;
  logic signed [23:0] z0;
  logic               d0;
  logic signed [23:0] x1;
  logic signed [23:0] y1;
  logic signed [23:0] z1;
  logic               d1;
  logic signed [23:0] x2;
  logic signed [23:0] y2;
  logic signed [23:0] z2;
  logic signed [23:0] x1w;
  logic signed [23:0] y1w;
  logic               d1w;
  logic signed [23:0] x2w;
  logic signed [23:0] y2w;

  assign first  = {pair, 1'b0};
  assign second = {pair, 1'b1};
  assign x0     = 24'(signed'(x_in));
  assign y0     = 24'(signed'(y_in));
  assign z0     = 24'(signed'(z_in));

  // EXACT X AND Y
  assign d0 = up(rotation, y0, z0);
  assign x1 = linear ? x0 : turn(!d0, x0, y0 >>> first);
  assign y1 = turn(d0, y0, x0 >>> first);
  assign z1 = wrap20(turn(!d0, z0, angle(linear, first)));
  assign d1 = up(rotation, y1, z1);
  assign x2 = linear ? x1 : turn(!d1, x1, y1 >>> second);
  assign y2 = turn(d1, y1, x1 >>> second);
  assign z2 = wrap20(turn(!d1, z1, angle(linear, second)));

  assign x_exact = x2[19:0];
  assign y_exact = y2[19:0];
  assign z_out   = z2[19:0];

  // WRAPPED AFTER EACH MICRO-ROTATION
  assign x1w = wrap20(x1);
  assign y1w = wrap20(y1);
  assign d1w = up(rotation, y1w, z1);
  assign x2w = linear ? x1w : turn(!d1w, x1w, y1w >>> second);
  assign y2w = turn(d1w, y1w, x1w >>> second);

  assign x_wrap   = x2w[19:0];
  assign y_wrap   = y2w[19:0];
  assign overflow = x1 != x1w || y1 != y1w;

endmodule
