// Product of one Jones matrix row with a channel pair, in two pipeline stages.
module pfb_jones_dot (
  input  logic        clk,
  input  logic [23:0] coef_x,     // 12-bit {re, im} applied to X
  input  logic [23:0] coef_y,     // 12-bit {re, im} applied to Y
  input  logic        data_load,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] result
);

  // Radix-4 Booth code of a 12-bit coefficient: six digits as one, two and
  // negative flags.
  function automatic logic [17:0] booth_code(input logic [11:0] value);
    logic [12:0] bits;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  negative;

    bits = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      one[digit] = bits[2 * digit + 1] ^ bits[2 * digit];
      two[digit] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                 | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2];
    end
    return {negative, two, one};
  endfunction

  // OPERAND REGISTERS
  // The coefficients are coded on their way into the registers, so the code
  // is off the multiplier path. They load on every clock.
  logic [17:0] code_x_re;
  logic [17:0] code_x_im;
  logic [17:0] code_y_re;
  logic [17:0] code_y_im;
  logic [31:0] x_q;
  logic [31:0] y_q;

  always_ff @(posedge clk) begin
    code_x_re <= booth_code(coef_x[23:12]);
    code_x_im <= booth_code(coef_x[11:0]);
    code_y_re <= booth_code(coef_y[23:12]);
    code_y_im <= booth_code(coef_y[11:0]);
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      x_q <= x;
      y_q <= y;
    end
  end

  // COMPONENTS
  // re = cx.re x.re - cx.im x.im + cy.re y.re - cy.im y.im
  pfb_jones_sum #(
    .NEGATE (4'b1010)
  ) u_real (
    .clk       (clk),
    .coef_code ({code_y_im, code_y_re, code_x_im, code_x_re}),
    .data      ({y_q[15:0], y_q[31:16], x_q[15:0], x_q[31:16]}),
    .result    (result[31:16])
  );

  // im = cx.re x.im + cx.im x.re + cy.re y.im + cy.im y.re
  pfb_jones_sum #(
    .NEGATE (4'b0000)
  ) u_imag (
    .clk       (clk),
    .coef_code ({code_y_im, code_y_re, code_x_im, code_x_re}),
    .data      ({y_q[31:16], y_q[15:0], x_q[31:16], x_q[15:0]}),
    .result    (result[15:0])
  );

endmodule
