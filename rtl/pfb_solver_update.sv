// Y row times the CORDIC result c, and SyyK, on one shared 16x20 multiplier.
module pfb_solver_update (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,         // a solve is running, or ended up to three cycles ago
  input  logic        capture,        // update cycle 0: take c and the skip flag
  input  logic [3:0]  step,           // update cycle, 0 to 15
  input  logic        active,         // within an update
  input  logic        multiply_syy,   // Syn * 26981 for the channel in normalize
  input  logic [17:0] syy_norm,
  output logic [17:0] syy_k,          // (Syn * 26981) >>> 14, two cycles after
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

  // CLOCK GATES
  // The factor side sits with the solver, and the Y row side with the
  // multiplier in the Jones Y channel. The X row loads only on row_load.
  logic factor_clk;
  logic row_y_clk;
  logic row_x_clk;

  pfb_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (factor_clk)
  );

  pfb_clock_gate u_row_y_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (row_y_clk)
  );

  pfb_clock_gate u_row_x_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (row_x_clk)
  );

  // OPERAND SELECTION
  // Cycles 2 to 9 select J21.re c.re, J21.im c.im, J21.re c.im, J21.im c.re and
  // the same four for J22. Cycle 1 is free for the next channel's SyyK. The
  // operands are registered, so the multiply starts from flops and not from the
  // step decode. Each result overwrites its part of the row in place, at least
  // two cycles after the last operand taken from that part, and the last one is
  // written in cycle 12.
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

  logic [15:0] operand_coefficient;
  logic [19:0] operand_factor;
  logic        operand_valid;
  logic [2:0]  operand_index;

  always_ff @(posedge factor_clk) begin
    operand_factor <= factor;
  end

  always_ff @(posedge row_y_clk) begin
    operand_coefficient <= coefficient;
    operand_valid       <= multiply;
    operand_index       <= multiply_index;
  end

  // MULTIPLIER
  logic signed [35:0] product;
  logic               product_valid;
  logic [2:0]         product_index;

  always_ff @(posedge row_y_clk) begin
    product       <= 36'($signed(operand_coefficient) * $signed(operand_factor));
    product_valid <= operand_valid;
    product_index <= operand_index;
  end

  assign syy_k = product[31:14];

  // ACCUMULATION
  // The first product of a pair is stored with the rounding half added, the
  // second is subtracted for a real part and added for an imaginary part. The
  // accumulator then holds the sum for one cycle, in which it is rounded and
  // written while the next pair's first product replaces it.
  logic signed [36:0] accumulator;
  logic signed [36:0] total;
  logic               result_valid;
  logic [1:0]         result_part;

  assign total = product_index[1] ? accumulator + 37'(product) : accumulator - 37'(product);

  always_ff @(posedge row_y_clk) begin
    if (product_valid) begin
      accumulator <= product_index[0] ? total : 37'(product) + 37'sd32768;
    end
  end

  always_ff @(posedge row_y_clk) begin
    result_valid <= product_valid && product_index[0];
    result_part  <= product_index[2:1];
  end

  // ROUNDING AND SATURATION
  // The sum fits in 16 bits after the shift when its top six bits agree.
  logic [15:0] clamped;
  logic        clamp;

  assign clamp   = accumulator[36:31] != 6'b000000 && accumulator[36:31] != 6'b111111;
  assign clamped = clamp ? {accumulator[36], {15{~accumulator[36]}}} : accumulator[31:16];

  // ROWS
  always_ff @(posedge factor_clk) begin
    if (capture) begin
      c_re      <= c_re_in;
      c_im      <= c_im_in;
      skipped   <= skip_in;
      saturated <= 1'b0;
    end else if (result_valid && !skipped) begin
      saturated <= saturated | clamp;
    end
  end

  always_ff @(posedge row_x_clk) begin
    if (row_load) begin
      row_x <= row_x_in;
    end
  end

  always_ff @(posedge row_y_clk) begin
    if (row_load) begin
      row_y <= row_y_in;
    end else if (result_valid && !skipped) begin
      case (result_part)
        2'b00:   row_y[63:48] <= clamped;
        2'b01:   row_y[47:32] <= clamped;
        2'b10:   row_y[31:16] <= clamped;
        default: row_y[15:0]  <= clamped;
      endcase
    end
  end

endmodule
