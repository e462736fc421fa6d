// Shift-register delay that advances once per sample on its gated clock.
module pfb_fft_delay #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] q
);

  logic [31:0] word [DEPTH];

  always_ff @(posedge clk) begin
    word[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      word[i] <= word[i-1];
    end
  end

  assign q = word[DEPTH-1];

endmodule
