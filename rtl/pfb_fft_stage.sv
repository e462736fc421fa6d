// FFT stage with its delay in registers.
module pfb_fft_stage #(
  parameter int DEPTH = 16
) (
  input  logic        pipe_clk,
  input  logic        delay_clk,
  input  logic [31:0] late,
  input  logic        combine,
  input  logic        rotate,
  output logic [31:0] out_word
);

  logic [31:0] early;
  logic [31:0] out_next;
  logic [31:0] delay_next;

  pfb_fft_delay #(.DEPTH(DEPTH)) u_delay (
    .clk (delay_clk),
    .d   (delay_next),
    .q   (early)
  );

  pfb_fft_butterfly u_butterfly (
    .early      (early),
    .late       (late),
    .combine    (combine),
    .rotate     (rotate),
    .out_word   (out_next),
    .delay_word (delay_next)
  );

  always_ff @(posedge pipe_clk) begin
    out_word <= out_next;
  end

endmodule
