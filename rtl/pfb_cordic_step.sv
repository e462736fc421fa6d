// Two CORDIC micro-rotations, 2c and 2c+1, and the next value of the CORDIC registers.
module pfb_cordic_step (
  input  logic [7:0]  pair_circular,  // one-hot c in circular vectoring and rotation
  input  logic [7:0]  pair_linear,    // one-hot c in linear vectoring
  input  logic        rotation,       // circular rotation
  input  logic        linear_start,   // first linear cycle, from (SyyK, x, 0)
  input  logic        up,             // first micro-rotation adds to y (d = +1)
  input  logic [19:0] x,
  input  logic [19:0] y,
  input  logic [19:0] z,
  input  logic [17:0] syy_scaled,     // SyyK, the x of linear vectoring

  input  logic        take_x,         // load the new x, else x_load
  input  logic        take_yz,        // load the new y and z, else y_load and z_load
  input  logic [19:0] x_load,
  input  logic [19:0] y_load,
  input  logic [19:0] z_load,
  input  logic        next_rotation,  // the direction rule of the next cycle
  input  logic        next_linear_start,

  output logic [19:0] x_next,
  output logic [19:0] y_next,
  output logic [19:0] z_next,
  output logic        up_next_cycle   // first direction of the next cycle
);

  // The whole recurrence is one module without submodules, so that synthesis
  // maps it in one piece and sees the real arrival at every stage. Adders are
  // written out as prefix networks so that the two adders of a carry-select
  // pair cannot be shared into one adder with a late carry-in.

  localparam logic [19:0] ATAN [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // FUNCTIONS
  // Arithmetic shift by first + step * c for one-hot c, zero for no c
  function automatic logic [19:0] shift_select(input logic [19:0] value, input logic [7:0] select,
                                               input int first, input int step);
    shift_select = '0;
    for (int c = 0; c < 8; c++) begin
      shift_select = shift_select | (20'($signed(value) >>> (first + step * c)) & {20{select[c]}});
    end
  endfunction

  // Carry word of a row of full adders, with its free low bit filled
  function automatic logic [19:0] carries(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c,
                                          input logic carry_in);
    logic [19:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    carries  = {majority[18:0], carry_in};
  endfunction

  // Sklansky prefix over 32 bits, of which the callers use the low bits only.
  // carry[i] is the carry into bit i for a carry-in of zero, carry_one for one.
  function automatic void prefix(input logic [31:0] a, input logic [31:0] b,
                                 output logic [32:0] carry, output logic [32:0] carry_one);
    logic [31:0] generate_group;
    logic [31:0] propagate_group;
    logic [31:0] generate_next;
    logic [31:0] propagate_next;
    generate_group  = a & b;
    propagate_group = a ^ b;
    for (int level = 0; level < 5; level++) begin
      generate_next  = generate_group;
      propagate_next = propagate_group;
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_next[i]  = generate_group[i]
                            | (propagate_group[i] & generate_group[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1]);
          propagate_next[i] = propagate_group[i]
                            & propagate_group[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
      generate_group  = generate_next;
      propagate_group = propagate_next;
    end
    carry     = {generate_group, 1'b0};
    carry_one = {generate_group | propagate_group, 1'b1};
  endfunction

  // FIXED SHIFTS
  // x is shifted from its register in circular modes and from SyyK in linear
  // vectoring. y is not shifted in linear vectoring, where x does not change.
  logic [19:0] syy_wide;
  logic [19:0] x_first;     // x >>> 2c
  logic [19:0] x_second;    // x >>> 2c+1
  logic [19:0] x_both;      // x >>> 4c+1
  logic [19:0] y_first;
  logic [19:0] y_second;
  logic [19:0] y_both;

  assign syy_wide = 20'($signed(syy_scaled));
  assign x_first  = shift_select(x, pair_circular, 0, 2) | shift_select(syy_wide, pair_linear, 0, 2);
  assign x_second = shift_select(x, pair_circular, 1, 2) | shift_select(syy_wide, pair_linear, 1, 2);
  assign x_both   = shift_select(x, pair_circular, 1, 4) | shift_select(syy_wide, pair_linear, 1, 4);
  assign y_first  = shift_select(y, pair_circular, 0, 2);
  assign y_second = shift_select(y, pair_circular, 1, 2);
  assign y_both   = shift_select(y, pair_circular, 1, 4);

  // Unshifted y and z, which start the linear vectoring from (SyyK, x, 0)
  logic [19:0] y_base;
  logic [19:0] z_base;

  assign y_base = linear_start ? x : y;
  assign z_base = linear_start ? 20'h00000 : z;

  // FIRST DIRECTION
  logic [19:0] up_mask;
  logic [19:0] x_term;          // -d (y >>> 2c) less its carry-in
  logic [19:0] y_term;          // +d (x >>> 2c) less its carry-in
  logic        x_term_one;      // carry-in of x_term
  logic        y_term_one;
  logic [19:0] x_term_shifted;  // x_term >>> 2c+1, part of the floor of x1
  logic [19:0] y_term_shifted;  // y_term >>> 2c+1, part of the floor of y1

  assign up_mask        = {20{up}};
  assign x_term         = y_first ^ up_mask;
  assign y_term         = x_first ^ ~up_mask;
  assign x_term_one     = up;
  assign y_term_one     = ~up;
  assign x_term_shifted = y_both ^ up_mask;
  assign y_term_shifted = x_both ^ ~up_mask;

  // FIRST MICRO-ROTATION, SIGN AND DROPPED CARRIES
  // y1 is one bit wider so that its sign is exact. From x1 and y1 only the carries
  // into bit 2c+1 are used: they are what the shift by 2c+1 drops.
  logic [7:0]  pair;
  logic [32:0] y_one_carry;
  logic [32:0] y_one_carry_one;
  logic [32:0] x_one_carry;
  logic [32:0] x_one_carry_one;
  logic [20:0] y_one_carries;
  logic [15:0] x_one_carries;
  logic        y_one_negative;
  logic        y_dropped;       // carry into bit 2c+1 of y1
  logic        x_dropped;       // carry into bit 2c+1 of x1

  assign pair = pair_circular | pair_linear;

  always_comb begin
    prefix(32'($signed({y_base[19], y_base})), 32'($signed({y_term[19], y_term})), y_one_carry, y_one_carry_one);
    prefix(32'(x[15:0]), 32'(x_term[15:0]), x_one_carry, x_one_carry_one);
  end

  assign y_one_carries  = y_term_one ? y_one_carry_one[20:0] : y_one_carry[20:0];
  assign x_one_carries  = x_term_one ? x_one_carry_one[15:0] : x_one_carry[15:0];
  assign y_one_negative = y_base[19] ^ y_term[19] ^ y_one_carries[20];

  always_comb begin
    y_dropped = 1'b0;
    x_dropped = 1'b0;
    for (int c = 0; c < 8; c++) begin
      y_dropped = y_dropped | (pair[c] & y_one_carries[2 * c + 1]);
      x_dropped = x_dropped | (pair[c] & x_one_carries[2 * c + 1]);
    end
  end

  // ANGLE CONSTANTS
  // Sums and differences of the two angles come from the table, not an adder.
  logic [19:0] angle_first;
  logic [19:0] angle_first_neg;
  logic [19:0] angle_sum;
  logic [19:0] angle_sum_neg;
  logic [19:0] angle_diff;
  logic [19:0] angle_diff_neg;

  function automatic logic [19:0] angle(input logic linear_mode, input int i);
    angle = linear_mode ? 20'(1 << (16 - i)) : ATAN[i];
  endfunction

  always_comb begin
    angle_first     = '0;
    angle_first_neg = '0;
    angle_sum       = '0;
    angle_sum_neg   = '0;
    angle_diff      = '0;
    angle_diff_neg  = '0;
    for (int c = 0; c < 8; c++) begin
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1 ? pair_linear[c] : pair_circular[c]) begin
          angle_first     = angle_first | angle(mode == 1, 2 * c);
          angle_first_neg = angle_first_neg | (-angle(mode == 1, 2 * c));
          angle_sum       = angle_sum | (angle(mode == 1, 2 * c) + angle(mode == 1, 2 * c + 1));
          angle_sum_neg   = angle_sum_neg | (-angle(mode == 1, 2 * c) - angle(mode == 1, 2 * c + 1));
          angle_diff      = angle_diff | (angle(mode == 1, 2 * c) - angle(mode == 1, 2 * c + 1));
          angle_diff_neg  = angle_diff_neg | (angle(mode == 1, 2 * c + 1) - angle(mode == 1, 2 * c));
        end
      end
    end
  end

  // SECOND DIRECTION
  // up_next is 1 when the second micro-rotation adds x1 >>> 2c+1 to y1 (d' = +1).
  logic [19:0] z_one_operand;
  logic [32:0] z_one_carry;
  logic [32:0] z_one_carry_one;
  logic        z_one_negative;
  logic        up_next;

  assign z_one_operand = up ? angle_first_neg : angle_first;

  always_comb begin
    prefix(32'(z_base), 32'(z_one_operand), z_one_carry, z_one_carry_one);
  end

  assign z_one_negative = z_base[19] ^ z_one_operand[19] ^ z_one_carry[19];
  assign up_next        = rotation ? ~z_one_negative : y_one_negative;

  // X CANDIDATES
  // x2 = x1 - d' floor(y1 / 2^(2c+1)), where the floor is
  // (y >>> 2c+1) + y_term_shifted + y_dropped, kept in carry-save form for each d'.
  logic [19:0] x_down_sum1;
  logic [19:0] x_down_carry1;
  logic [19:0] x_down_sum;
  logic [19:0] x_down_carry;
  logic [19:0] x_up_sum1;
  logic [19:0] x_up_carry1;
  logic [19:0] x_up_sum;
  logic [19:0] x_up_carry;

  assign x_down_sum1   = x ^ x_term ^ y_second;
  assign x_down_carry1 = carries(x, x_term, y_second, x_term_one);
  assign x_down_sum    = x_down_sum1 ^ x_down_carry1 ^ y_term_shifted;
  assign x_down_carry  = carries(x_down_sum1, x_down_carry1, y_term_shifted, 1'b0);
  assign x_up_sum1     = x ^ x_term ^ ~y_second;
  assign x_up_carry1   = carries(x, x_term, ~y_second, x_term_one);
  assign x_up_sum      = x_up_sum1 ^ x_up_carry1 ^ ~y_term_shifted;
  assign x_up_carry    = carries(x_up_sum1, x_up_carry1, ~y_term_shifted, 1'b1);

  // Y CANDIDATES
  // y2 = y1 + d' floor(x1 / 2^(2c+1)), the floor being
  // (x >>> 2c+1) + x_term_shifted + x_dropped.
  logic [19:0] y_up_sum1;
  logic [19:0] y_up_carry1;
  logic [19:0] y_up_sum;
  logic [19:0] y_up_carry;
  logic [19:0] y_down_sum1;
  logic [19:0] y_down_carry1;
  logic [19:0] y_down_sum;
  logic [19:0] y_down_carry;

  assign y_up_sum1     = y_base ^ y_term ^ x_second;
  assign y_up_carry1   = carries(y_base, y_term, x_second, y_term_one);
  assign y_up_sum      = y_up_sum1 ^ y_up_carry1 ^ x_term_shifted;
  assign y_up_carry    = carries(y_up_sum1, y_up_carry1, x_term_shifted, 1'b0);
  assign y_down_sum1   = y_base ^ y_term ^ ~x_second;
  assign y_down_carry1 = carries(y_base, y_term, ~x_second, y_term_one);
  assign y_down_sum    = y_down_sum1 ^ y_down_carry1 ^ ~x_term_shifted;
  assign y_down_carry  = carries(y_down_sum1, y_down_carry1, ~x_term_shifted, 1'b1);

  // CARRY-SELECT ADDERS
  // Every candidate is formed with and without one more unit. The dropped carry
  // adds that unit where d' = -1 on x or d' = +1 on y. Where the floor is
  // subtracted, the candidate already holds the unit and a zero carry adds it.
  logic [32:0] x_down_carry_zero;
  logic [32:0] x_down_carry_one;
  logic [32:0] x_up_carry_zero;
  logic [32:0] x_up_carry_one;
  logic [32:0] y_up_carry_zero;
  logic [32:0] y_up_carry_one;
  logic [32:0] y_down_carry_zero;
  logic [32:0] y_down_carry_one;

  always_comb begin
    prefix(32'(x_down_sum), 32'(x_down_carry), x_down_carry_zero, x_down_carry_one);
    prefix(32'(x_up_sum), 32'(x_up_carry), x_up_carry_zero, x_up_carry_one);
    prefix(32'(y_up_sum), 32'(y_up_carry), y_up_carry_zero, y_up_carry_one);
    prefix(32'(y_down_sum), 32'(y_down_carry), y_down_carry_zero, y_down_carry_one);
  end

  logic [19:0] x_down;
  logic [19:0] x_down_one;
  logic [19:0] x_up;
  logic [19:0] x_up_one;
  logic [19:0] y_up;
  logic [19:0] y_up_one;
  logic [19:0] y_down;
  logic [19:0] y_down_one;

  assign x_down     = x_down_sum ^ x_down_carry ^ x_down_carry_zero[19:0];
  assign x_down_one = x_down_sum ^ x_down_carry ^ x_down_carry_one[19:0];
  assign x_up       = x_up_sum ^ x_up_carry ^ x_up_carry_zero[19:0];
  assign x_up_one   = x_up_sum ^ x_up_carry ^ x_up_carry_one[19:0];
  assign y_up       = y_up_sum ^ y_up_carry ^ y_up_carry_zero[19:0];
  assign y_up_one   = y_up_sum ^ y_up_carry ^ y_up_carry_one[19:0];
  assign y_down     = y_down_sum ^ y_down_carry ^ y_down_carry_zero[19:0];
  assign y_down_one = y_down_sum ^ y_down_carry ^ y_down_carry_one[19:0];

  // Z CANDIDATES
  logic [19:0] z_up_operand;
  logic [19:0] z_down_operand;
  logic [32:0] z_up_carry;
  logic [32:0] z_up_carry_one;
  logic [32:0] z_down_carry;
  logic [32:0] z_down_carry_one;
  logic [19:0] z_up;
  logic [19:0] z_down;

  assign z_up_operand   = up ? angle_sum_neg : angle_diff;
  assign z_down_operand = up ? angle_diff_neg : angle_sum;

  always_comb begin
    prefix(32'(z_base), 32'(z_up_operand), z_up_carry, z_up_carry_one);
    prefix(32'(z_base), 32'(z_down_operand), z_down_carry, z_down_carry_one);
  end

  assign z_up   = z_base ^ z_up_operand ^ z_up_carry[19:0];
  assign z_down = z_base ^ z_down_operand ^ z_down_carry[19:0];

  // SELECTION BY THE SECOND DIRECTION
  logic [19:0] x_step;
  logic [19:0] y_step;
  logic [19:0] z_step;

  always_comb begin
    if (up_next) begin
      x_step = y_dropped ? x_up : x_up_one;
      y_step = x_dropped ? y_up_one : y_up;
      z_step = z_up;
    end else begin
      x_step = y_dropped ? x_down_one : x_down;
      y_step = x_dropped ? y_down : y_down_one;
      z_step = z_down;
    end
  end

  // NEXT REGISTER VALUES
  assign x_next = take_x ? x_step : x_load;
  assign y_next = take_yz ? y_step : y_load;
  assign z_next = take_yz ? z_step : z_load;

  // The first direction of the next cycle is kept in a register of its own, so
  // that it reaches the step without a select or a deep buffer tree.
  always_comb begin
    if (next_rotation) begin
      up_next_cycle = ~z_next[19];
    end else if (next_linear_start) begin
      up_next_cycle = x_next[19];
    end else begin
      up_next_cycle = y_next[19];
    end
  end

endmodule
