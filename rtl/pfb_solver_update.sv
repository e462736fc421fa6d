// Y row times the CORDIC result c, and SyyK, on one shared 16x20 multiplier.
module pfb_solver_update (
  input  logic        clk,
  input  logic        capture,        // update cycle 0: take c and the skip flag
  input  logic [3:0]  step,           // update cycle, 0 to 15
  input  logic        active,         // within an update
  input  logic        multiply_syy,   // Syn * 26981 for the channel in normalize
  input  logic [17:0] syy_norm,
  output logic [17:0] syy_k,          // (Syn * 26981) >>> 14, the cycle after
  input  logic [19:0] c_re_in,
  input  logic [19:0] c_im_in,
  input  logic        skip_in,
  input  logic        row_load,
  input  logic [63:0] row_x_in,
  input  logic [63:0] row_y_in,
  output logic [63:0] row_x,
  output logic [63:0] row_y,
  output logic        skipped,
  output logic        saturated
);

  logic [19:0] c_re;
  logic [19:0] c_im;

  // PRODUCT SELECTION
  // Cycles 2 to 9 multiply J21.re c.re, J21.im c.im, J21.re c.im, J21.im c.re and
  // the same four for J22. Each result overwrites its part of the row in place,
  // in the same cycle as the last product that reads that part. Cycle 1 is
  // free for the next channel's SyyK.
  localparam logic [15:0] GAIN_K = 16'd26981;  // CORDIC gain with 14 fractional bits

  logic        multiply;
  logic [2:0]  multiply_index;
  logic [15:0] coefficient;
  logic [19:0] factor;

  assign multiply       = active && step >= 4'd2 && step <= 4'd9;
  assign multiply_index = 3'(step - 4'd2);

  always_comb begin
    if (multiply_syy) begin
      coefficient = GAIN_K;
    end else begin
      case ({multiply_index[2], multiply_index[0]})
        2'b00:   coefficient = row_y[63:48];
        2'b01:   coefficient = row_y[47:32];
        2'b10:   coefficient = row_y[31:16];
        default: coefficient = row_y[15:0];
      endcase
    end
  end

  always_comb begin
    if (multiply_syy) begin
      factor = 20'($signed(syy_norm));
    end else if (multiply_index[0] ^ multiply_index[1]) begin
      factor = c_im;
    end else begin
      factor = c_re;
    end
  end

  // MULTIPLIER
  logic signed [35:0] product;
  logic               product_valid;
  logic [2:0]         product_index;

  always_ff @(posedge clk) begin
    product       <= 36'($signed(coefficient) * $signed(factor));
    product_valid <= multiply;
    product_index <= multiply_index;
  end

  assign syy_k = product[31:14];

  // ACCUMULATION, ROUNDING AND SATURATION
  // The first product of a pair is stored with the rounding half added, the
  // second is subtracted for a real part and added for an imaginary part. The
  // sum fits in 16 bits after the shift when its top six bits agree.
  logic signed [36:0] accumulator;
  logic signed [36:0] total;
  logic [15:0]        clamped;
  logic               clamp;

  assign total   = product_index[1] ? accumulator + 37'(product) : accumulator - 37'(product);
  assign clamp   = total[36:31] != 6'b000000 && total[36:31] != 6'b111111;
  assign clamped = clamp ? {total[36], {15{~total[36]}}} : total[31:16];

  always_ff @(posedge clk) begin
    if (product_valid && !product_index[0]) begin
      accumulator <= 37'(product) + 37'sd32768;
    end
  end

  // ROWS
  always_ff @(posedge clk) begin
    if (capture) begin
      c_re      <= c_re_in;
      c_im      <= c_im_in;
      skipped   <= skip_in;
      saturated <= 1'b0;
    end else if (product_valid && product_index[0] && !skipped) begin
      saturated <= saturated | clamp;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_x <= row_x_in;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_y <= row_y_in;
    end else if (product_valid && product_index[0] && !skipped) begin
      case (product_index[2:1])
        2'b00:   row_y[63:48] <= clamped;
        2'b01:   row_y[47:32] <= clamped;
        2'b10:   row_y[31:16] <= clamped;
        default: row_y[15:0]  <= clamped;
      endcase
    end
  end

endmodule
