// Radix-2 butterfly with rounded halves and an optional rotation of the later word by -j.
module pfb_fft_butterfly (
  input  logic [31:0] early,      // u, from the delay
  input  logic [31:0] late,       // v, the stage input
  input  logic        combine,    // second half of a block
  input  logic        rotate,     // multiply v by -j
  output logic [31:0] out_word,
  output logic [31:0] delay_word
);

  // Rounded half of a + b or a - b, saturated to 16 bits.
  function automatic logic [15:0] half(input logic [15:0] a, input logic [15:0] b, input logic subtract);
    logic signed [17:0] total;
    logic signed [16:0] halved;
    total  = 18'($signed(a)) + (18'($signed(b)) ^ {18{subtract}}) + {16'd0, subtract, ~subtract};
    halved = total[17:1];
    if (halved[16] != halved[15]) begin
      half = {halved[16], {15{~halved[16]}}};
    end else begin
      half = halved[15:0];
    end
  endfunction

  // OPERANDS
  // With the rotation, v becomes (v.im, -v.re), which swaps the operands and the sign of the imaginary terms.
  logic [15:0] operand_re;
  logic [15:0] operand_im;

  assign operand_re = rotate ? late[15:0] : late[31:16];
  assign operand_im = rotate ? late[31:16] : late[15:0];

  // SUM AND DIFFERENCE
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] diff_re;
  logic [15:0] diff_im;

  assign sum_re  = half(early[31:16], operand_re, 1'b0);
  assign sum_im  = half(early[15:0], operand_im, rotate);
  assign diff_re = half(early[31:16], operand_re, 1'b1);
  assign diff_im = half(early[15:0], operand_im, ~rotate);

  assign out_word   = combine ? {sum_re, sum_im} : early;
  assign delay_word = combine ? {diff_re, diff_im} : late;

endmodule
