// Miter of the solver's double micro-rotation against the plain one, for one mode and pair.
module cordic_step_equivalence #(
  parameter int MODE = 0,   // 0 circular vectoring, 1 linear vectoring, 2 circular rotation
  parameter int PAIR = 0
) (
  input logic [19:0] x,
  input logic [19:0] y,
  input logic [19:0] z,
  input logic [17:0] syy_scaled,
  input logic        linear_start
);

  logic        linear;
  logic        rotation;
  logic [7:0]  pair;
  logic        up;
  logic [19:0] x_plain;
  logic [19:0] y_plain;
  logic [19:0] z_plain;
  logic [19:0] x_next;
  logic [19:0] y_next;
  logic [19:0] z_next;
  logic        up_next_cycle;
  logic [19:0] x_exact;
  logic [19:0] y_exact;
  logic [19:0] x_wrap;
  logic [19:0] y_wrap;
  logic [19:0] z_out;
  logic        overflow;

  assign linear   = MODE == 1;
  assign rotation = MODE == 2;
  assign pair     = 8'(1 << PAIR);

  // Linear vectoring runs on x = SyyK, and its first cycle on y = x, z = 0.
  assign x_plain = linear ? 20'($signed(syy_scaled)) : x;
  assign y_plain = linear && linear_start ? x : y;
  assign z_plain = linear && linear_start ? 20'h00000 : z;

  // The solver keeps the first direction in a register of its own, set by the
  // same rule one cycle ahead.
  assign up = rotation ? ~z_plain[19] : y_plain[19];

  pfb_cordic_step u_step (
    .pair_circular     (linear ? 8'h00 : pair),
    .pair_linear       (linear ? pair : 8'h00),
    .rotation          (rotation),
    .linear_start      (linear && linear_start),
    .up                (up),
    .x                 (x),
    .y                 (y),
    .z                 (z),
    .syy_scaled        (syy_scaled),
    .take_x            (1'b1),
    .take_yz           (1'b1),
    .x_load            (20'h00000),
    .y_load            (20'h00000),
    .z_load            (20'h00000),
    .next_rotation     (1'b0),
    .next_linear_start (1'b0),
    .x_next            (x_next),
    .y_next            (y_next),
    .z_next            (z_next),
    .up_next_cycle     (up_next_cycle)
  );

  cordic_step_plain u_plain (
    .linear   (linear),
    .rotation (rotation),
    .pair     (3'(PAIR)),
    .x_in     (x_plain),
    .y_in     (y_plain),
    .z_in     (z_plain),
    .x_exact  (x_exact),
    .y_exact  (y_exact),
    .x_wrap   (x_wrap),
    .y_wrap   (y_wrap),
    .z_out    (z_out),
    .overflow (overflow)
  );

  // In linear vectoring the solver loads x from SyyK, so x is not compared there.
  always_comb begin
    assert (z_next == z_out);
    assert (y_next == y_exact);
    assert (linear || x_next == x_exact);
    assert (overflow || y_next == y_wrap);
    assert (overflow || linear || x_next == x_wrap);
  end

endmodule
