// Pipelined twiddle multiplier with three real products and rounding to 16 bits.
module pfb_fft_twiddle (
  input  logic        clk,        // advances once per sample
  input  logic [31:0] x,
  input  logic [15:0] w_real,     // wr
  input  logic [15:0] w_diff,     // wi - wr
  input  logic [15:0] w_sum,      // wr + wi
  output logic [31:0] y
);

  // The products are k1 = wr (xr + xi), k2 = xr (wi - wr) and k3 = xi (wr + wi),
  // so re = k1 - k3 and im = k1 + k2, exactly as xr wr - xi wi and xr wi + xi wr.

  // STAGE P: OPERANDS
  logic signed [16:0] p_x [3];
  logic signed [15:0] p_w [3];

  always_ff @(posedge clk) begin
    p_x[0] <= 17'($signed(x[31:16])) + 17'($signed(x[15:0]));
    p_x[1] <= 17'($signed(x[31:16]));
    p_x[2] <= 17'($signed(x[15:0]));
    p_w[0] <= w_real;
    p_w[1] <= w_diff;
    p_w[2] <= w_sum;
  end

  // STAGE M: PRODUCTS
  logic signed [32:0] m_product [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      m_product[k] <= p_x[k] * p_w[k];
    end
  end

  // OUTPUT: ROUNDED AND SATURATED
  function automatic logic [15:0] round_product(input logic signed [33:0] total);
    logic signed [19:0] shifted;
    shifted = total[33:14];
    if (shifted > 20'sd32767) begin
      round_product = 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      round_product = 16'h8000;
    end else begin
      round_product = shifted[15:0];
    end
  endfunction

  logic signed [33:0] total_re;
  logic signed [33:0] total_im;

  assign total_re = 34'(m_product[0]) - 34'(m_product[2]) + 34'sd8192;
  assign total_im = 34'(m_product[0]) + 34'(m_product[1]) + 34'sd8192;

  always_ff @(posedge clk) begin
    y <= {round_product(total_re), round_product(total_im)};
  end

endmodule
