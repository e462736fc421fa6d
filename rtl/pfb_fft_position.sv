// Position counter of the word at one point of the FFT pipeline.
module pfb_fft_position #(
  parameter int WIDTH  = 7,
  parameter int OFFSET = 0      // samples between the FFT input and this point
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic             first,
  output logic [WIDTH-1:0] pos
);

  localparam logic [WIDTH-1:0] START = WIDTH'((1 << WIDTH) - (OFFSET % (1 << WIDTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
    end else if (step) begin
      pos <= first ? START : pos + 1'b1;
    end
  end

endmodule
