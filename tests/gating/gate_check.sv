// MESSAGES
// Each group reports its first mismatch at once and its count at the end, where
// any mismatch raises an error. Lines start with "GATE MISMATCH", "GATE COUNT"
// or "GATE SCAN", so that gating.mk can find them.
`define GATE_SAME(name) \
  if (name !== shadow_``name) \
    found = {found, $sformatf(" %s real %0h shadow %0h", `"name`", name, shadow_``name)};

`define GATE_FAIL(gate) \
  if (found != "") begin \
    if (gate``_mismatches == 0) \
      $display("GATE MISMATCH %m %s cycle %0d time %0t:%s", `"gate`", cycle, $time, found); \
    gate``_mismatches++; \
    gate_check_pkg::mismatches++; \
    found = ""; \
  end

`define GATE_COUNTERS(gate) \
  int unsigned gate``_checked    = 0; \
  int unsigned gate``_closed     = 0; \
  int unsigned gate``_mismatches = 0;

`define GATE_COUNT(gate, enable, test) \
  if (active) begin \
    gate``_checked++; \
    if (!enable && !test) \
      gate``_closed++; \
  end

`define GATE_PRINT(gate) \
  $display("GATE COUNT %m %s checked %0d closed %0d mismatches %0d", `"gate`", gate``_checked, gate``_closed, \
           gate``_mismatches);

package gate_check_pkg;
  int unsigned mismatches = 0;
endpackage

// CHECK WINDOW
// A group is compared once rst_n at the block's port has been low at an edge
// of clk and the unit's own reset has risen again, so that the random start
// of a bench run without reset is not compared. The shadows are compared at
// the falling edge of clk, when every gated clock has settled.
`define GATE_WINDOW \
  int unsigned cycle = 0; \
  logic        reset_seen = 1'b0; \
  logic        active; \
  logic        compare = 1'b0; \
  string       found; \
  assign active = reset_seen && rst_n; \
  always @(posedge clk) begin \
    cycle <= cycle + 1; \
    if (!port_rst_n) \
      reset_seen <= 1'b1; \
    compare <= active; \
  end

// TEST ENABLE
// With scan_en at 1 the gated clock must follow clk, and it is never high
// while clk is low. The checks wait 0.1 ns after each edge for the cell.
module gate_scan_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  int unsigned open_cycles = 0;
  int unsigned mismatches  = 0;
  logic        test_at_edge;

  always @(posedge clk) begin
    test_at_edge = test_enable;
    #0.1;
    if (test_at_edge === 1'b1) begin
      open_cycles++;
      if (gclk !== 1'b1) begin
        if (mismatches == 0)
          $display("GATE MISMATCH %m gated clock %b with test_enable 1 at time %0t", gclk, $time);
        mismatches++;
        gate_check_pkg::mismatches++;
      end
    end
  end

  always @(negedge clk) begin
    #0.1;
    if (gclk === 1'b1) begin
      if (mismatches == 0)
        $display("GATE MISMATCH %m gated clock high while clk is low at time %0t", $time);
      mismatches++;
      gate_check_pkg::mismatches++;
    end
  end

  final
    $display("GATE SCAN %m open %0d mismatches %0d", open_cycles, mismatches);

endmodule

// SOLVER
module pfb_solver_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        scan_en,
  input logic        gate_enable,
  input logic        gate_test,

  input logic        launch,
  input logic        busy,
  input logic [3:0]  mu_shift,
  input logic [30:0] solver_min,
  input logic        next_channel,
  input logic [4:0]  next_cycle,
  input logic [6:0]  next_slot,
  input logic        next_busy,
  input logic        next_circular,
  input logic        next_linear,
  input logic        next_linear_start,
  input logic        next_rotate,
  input logic [7:0]  next_pair,
  input logic        sum_rd_valid,
  input logic [31:0] sum_xx,
  input logic [31:0] sum_yy,
  input logic [31:0] sum_xy_re,
  input logic [31:0] sum_xy_im,
  input logic [17:0] syy_k,
  input logic        update_slot,
  input logic [4:0]  slot_cycle,
  input logic        update_saturated,
  input logic        update_skipped,

  input logic [3:0]  mu,
  input logic [30:0] minimum,
  input logic        op_shift,
  input logic        op_fold,
  input logic        op_syy_k,
  input logic        op_circular,
  input logic        op_step,
  input logic        op_linear,
  input logic        op_linear_start,
  input logic        op_rotate,
  input logic        op_gain,
  input logic        op_scale,
  input logic [7:0]  pair_circular,
  input logic [7:0]  pair_linear,
  input logic        sum_rd_en,
  input logic [5:0]  sum_rd_chan,
  input logic [31:0] sxx,
  input logic [31:0] syy,
  input logic [31:0] sxy_re,
  input logic [31:0] sxy_im,
  input logic        skip,
  input logic [19:0] cordic_x,
  input logic [19:0] cordic_y,
  input logic [19:0] cordic_z,
  input logic        cordic_up,
  input logic [17:0] syy_scaled,
  input logic [19:0] phi_shifted,
  input logic        row_rd_req,
  input logic [5:0]  row_rd_chan,
  input logic        row_wr_en,
  input logic        coef_saturated,
  input logic [6:0]  skip_count,
  input logic [6:0]  sat_count
);

  localparam logic [4:0]  SUM_CYCLE   = 5'd24;
  localparam logic [4:0]  ROW_CYCLE   = 5'd20;
  localparam logic [3:0]  WRITE_CYCLE = 4'd15;
  localparam logic [19:0] HALF_TURN   = 20'h80000;
  localparam logic [19:0] UNIT        = 20'h10000;

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [3:0]  shadow_mu;
  logic [30:0] shadow_minimum;
  logic        shadow_op_shift;
  logic        shadow_op_fold;
  logic        shadow_op_syy_k;
  logic        shadow_op_circular;
  logic        shadow_op_step;
  logic        shadow_op_linear;
  logic        shadow_op_linear_start;
  logic        shadow_op_rotate;
  logic        shadow_op_gain;
  logic        shadow_op_scale;
  logic [7:0]  shadow_pair_circular;
  logic [7:0]  shadow_pair_linear;
  logic        shadow_sum_rd_en;
  logic [5:0]  shadow_sum_rd_chan;
  logic [31:0] shadow_sxx;
  logic [31:0] shadow_syy;
  logic [31:0] shadow_sxy_re;
  logic [31:0] shadow_sxy_im;
  logic        shadow_skip;
  logic [19:0] shadow_cordic_x;
  logic [19:0] shadow_cordic_y;
  logic [19:0] shadow_cordic_z;
  logic        shadow_cordic_up;
  logic [17:0] shadow_syy_scaled;
  logic [19:0] shadow_phi_shifted;
  logic        shadow_row_rd_req;
  logic [5:0]  shadow_row_rd_chan;
  logic        shadow_row_wr_en;
  logic        shadow_coef_saturated;
  logic [6:0]  shadow_skip_count;
  logic [6:0]  shadow_sat_count;

  // SHADOW DATAPATH
  logic [16:0] sxy_re_norm;
  logic [16:0] sxy_im_norm;
  logic [16:0] syy_norm;
  logic        skip_channel;
  logic [19:0] x_load;
  logic [19:0] y_load;
  logic [19:0] z_load;
  logic [19:0] x_next;
  logic [19:0] y_next;
  logic [19:0] z_next;
  logic        up_next_cycle;
  logic        fold;
  logic [19:0] mu_shifted;
  logic [19:0] gain_m;
  logic [35:0] scaled_wide;

  pfb_solver_normalize u_normalize (
    .sxy_re      (shadow_sxy_re),
    .sxy_im      (shadow_sxy_im),
    .syy         (shadow_syy),
    .sxy_re_norm (sxy_re_norm),
    .sxy_im_norm (sxy_im_norm),
    .syy_norm    (syy_norm)
  );

  assign skip_channel = $signed(shadow_sxx) <= 0 || $signed(shadow_syy) <= 0
                     || $signed(shadow_sxx) < $signed({1'b0, shadow_minimum})
                     || $signed(shadow_syy) < $signed({1'b0, shadow_minimum});

  pfb_cordic_step u_step (
    .pair_circular     (shadow_pair_circular),
    .pair_linear       (shadow_pair_linear),
    .rotation          (shadow_op_rotate),
    .linear_start      (shadow_op_linear_start),
    .up                (shadow_cordic_up),
    .x                 (shadow_cordic_x),
    .y                 (shadow_cordic_y),
    .z                 (shadow_cordic_z),
    .syy_scaled        (shadow_syy_scaled),
    .take_x            (shadow_op_circular),
    .take_yz           (shadow_op_step),
    .x_load            (x_load),
    .y_load            (y_load),
    .z_load            (z_load),
    .next_rotation     (next_rotate),
    .next_linear_start (next_linear_start),
    .x_next            (x_next),
    .y_next            (y_next),
    .z_next            (z_next),
    .up_next_cycle     (up_next_cycle)
  );

  assign fold = shadow_cordic_x[19];

  assign scaled_wide = (36'($signed(shadow_cordic_x)) <<< 15) + (36'($signed(shadow_cordic_x)) <<< 13)
                     - (36'($signed(shadow_cordic_x)) <<< 10) - (36'($signed(shadow_cordic_x)) <<< 7)
                     - (36'($signed(shadow_cordic_x)) <<< 4) + (36'($signed(shadow_cordic_x)) <<< 2)
                     + 36'($signed(shadow_cordic_x));

  assign mu_shifted = 20'($signed(shadow_op_gain ? shadow_cordic_z - UNIT : shadow_cordic_z) >>> shadow_mu);
  assign gain_m     = UNIT + mu_shifted;

  always_comb begin
    x_load = shadow_cordic_x;
    y_load = shadow_cordic_y;
    z_load = shadow_cordic_z;
    if (shadow_op_linear) begin
      x_load = 20'($signed(shadow_syy_scaled));
    end
    if (shadow_op_shift) begin
      x_load = 20'($signed(sxy_re_norm));
      y_load = 20'($signed(sxy_im_norm));
      z_load = '0;
    end
    if (shadow_op_fold) begin
      x_load = fold ? -shadow_cordic_x : shadow_cordic_x;
      y_load = fold ? -shadow_cordic_y : shadow_cordic_y;
      z_load = fold ? HALF_TURN : 20'h00000;
    end
    if (shadow_op_gain) begin
      x_load = gain_m;
      y_load = '0;
      z_load = shadow_phi_shifted;
    end
    if (shadow_op_scale) begin
      x_load = scaled_wide[35:16];
    end
  end

  // RELEASE 1.1 LOADS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mu      <= '0;
      shadow_minimum <= '0;
    end else if (launch) begin
      shadow_mu      <= mu_shift;
      shadow_minimum <= solver_min;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_op_shift        <= 1'b0;
      shadow_op_fold         <= 1'b0;
      shadow_op_syy_k        <= 1'b0;
      shadow_op_circular     <= 1'b0;
      shadow_op_step         <= 1'b0;
      shadow_op_linear       <= 1'b0;
      shadow_op_linear_start <= 1'b0;
      shadow_op_rotate       <= 1'b0;
      shadow_op_gain         <= 1'b0;
      shadow_op_scale        <= 1'b0;
      shadow_pair_circular   <= '0;
      shadow_pair_linear     <= '0;
    end else begin
      shadow_op_shift        <= next_channel && next_cycle == 5'd0;
      shadow_op_fold         <= next_channel && next_cycle == 5'd1;
      shadow_op_syy_k        <= next_channel && next_cycle == 5'd3;
      shadow_op_circular     <= next_circular;
      shadow_op_step         <= next_circular || next_linear;
      shadow_op_linear       <= next_linear;
      shadow_op_linear_start <= next_linear_start;
      shadow_op_rotate       <= next_rotate;
      shadow_op_gain         <= next_channel && next_cycle == 5'd18;
      shadow_op_scale        <= next_channel && next_cycle == 5'd19;
      shadow_pair_circular   <= next_circular ? next_pair : 8'h00;
      shadow_pair_linear     <= next_linear ? next_pair : 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_sum_rd_en   <= 1'b0;
      shadow_sum_rd_chan <= '0;
    end else begin
      shadow_sum_rd_en <= next_busy && next_cycle == SUM_CYCLE && next_slot <= 7'd63;
      if (next_busy && next_cycle == SUM_CYCLE) begin
        shadow_sum_rd_chan <= next_slot[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_rd_valid) begin
      shadow_sxx    <= sum_xx;
      shadow_syy    <= sum_yy;
      shadow_sxy_re <= sum_xy_re;
      shadow_sxy_im <= sum_xy_im;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_op_shift) begin
      shadow_skip <= skip_channel;
    end
  end

  always_ff @(posedge clk) begin
    shadow_cordic_x  <= x_next;
    shadow_cordic_y  <= y_next;
    shadow_cordic_z  <= z_next;
    shadow_cordic_up <= up_next_cycle;
  end

  always_ff @(posedge clk) begin
    if (shadow_op_shift) begin
      shadow_syy_scaled <= 18'($signed(syy_norm));
    end else if (shadow_op_syy_k) begin
      shadow_syy_scaled <= syy_k;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_op_linear_start) begin
      shadow_phi_shifted <= mu_shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_row_rd_req  <= 1'b0;
      shadow_row_rd_chan <= '0;
    end else begin
      shadow_row_rd_req <= next_channel && next_cycle == ROW_CYCLE;
      if (next_channel && next_cycle == ROW_CYCLE) begin
        shadow_row_rd_chan <= 6'(next_slot - 7'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_row_wr_en      <= 1'b0;
      shadow_coef_saturated <= 1'b0;
      shadow_skip_count     <= '0;
      shadow_sat_count      <= '0;
    end else begin
      shadow_row_wr_en      <= update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd2);
      shadow_coef_saturated <= update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd1) && update_saturated;
      if (launch) begin
        shadow_skip_count <= '0;
        shadow_sat_count  <= '0;
      end else if (update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd1)) begin
        shadow_skip_count <= shadow_skip_count + 7'(update_skipped);
        shadow_sat_count  <= shadow_sat_count + 7'(update_saturated);
      end
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_solve_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_solve_gate, gate_enable, gate_test)
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      `GATE_SAME(mu)
      `GATE_SAME(minimum)
      `GATE_SAME(op_shift)
      `GATE_SAME(op_fold)
      `GATE_SAME(op_syy_k)
      `GATE_SAME(op_circular)
      `GATE_SAME(op_step)
      `GATE_SAME(op_linear)
      `GATE_SAME(op_linear_start)
      `GATE_SAME(op_rotate)
      `GATE_SAME(op_gain)
      `GATE_SAME(op_scale)
      `GATE_SAME(pair_circular)
      `GATE_SAME(pair_linear)
      `GATE_SAME(sum_rd_en)
      `GATE_SAME(sum_rd_chan)
      `GATE_SAME(sxx)
      `GATE_SAME(syy)
      `GATE_SAME(sxy_re)
      `GATE_SAME(sxy_im)
      `GATE_SAME(skip)
      `GATE_SAME(cordic_x)
      `GATE_SAME(cordic_y)
      `GATE_SAME(cordic_z)
      `GATE_SAME(cordic_up)
      `GATE_SAME(syy_scaled)
      `GATE_SAME(phi_shifted)
      `GATE_SAME(row_rd_req)
      `GATE_SAME(row_rd_chan)
      `GATE_SAME(row_wr_en)
      `GATE_SAME(coef_saturated)
      `GATE_SAME(skip_count)
      `GATE_SAME(sat_count)
      `GATE_FAIL(u_solve_gate)
    end
  end

  final begin
    `GATE_PRINT(u_solve_gate)
  end

endmodule

// SOLVER UPDATE
module pfb_solver_update_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        factor_gate_enable,
  input logic        factor_gate_test,
  input logic        row_y_gate_enable,
  input logic        row_y_gate_test,
  input logic        row_x_gate_enable,
  input logic        row_x_gate_test,

  input logic        capture,
  input logic [19:0] c_re_in,
  input logic [19:0] c_im_in,
  input logic        skip_in,
  input logic        multiply,
  input logic [2:0]  multiply_index,
  input logic        multiply_syy,
  input logic [17:0] syy_norm,
  input logic        row_load,
  input logic [63:0] row_x_in,
  input logic [63:0] row_y_in,

  input logic [19:0] operand_factor,
  input logic [19:0] c_re,
  input logic [19:0] c_im,
  input logic        skipped,
  input logic        saturated,
  input logic [15:0] operand_coefficient,
  input logic        operand_valid,
  input logic [2:0]  operand_index,
  input logic [35:0] product,
  input logic        product_valid,
  input logic [2:0]  product_index,
  input logic [36:0] accumulator,
  input logic        result_valid,
  input logic [1:0]  result_part,
  input logic [63:0] row_x,
  input logic [63:0] row_y
);

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [19:0]        shadow_operand_factor;
  logic [19:0]        shadow_c_re;
  logic [19:0]        shadow_c_im;
  logic               shadow_skipped;
  logic               shadow_saturated;
  logic [15:0]        shadow_operand_coefficient;
  logic               shadow_operand_valid;
  logic [2:0]         shadow_operand_index;
  logic signed [35:0] shadow_product;
  logic               shadow_product_valid;
  logic [2:0]         shadow_product_index;
  logic signed [36:0] shadow_accumulator;
  logic               shadow_result_valid;
  logic [1:0]         shadow_result_part;
  logic [63:0]        shadow_row_x;
  logic [63:0]        shadow_row_y;

  // Values of other groups are read from the design, those of a group from its shadows.
  localparam logic [15:0] GAIN_K = 16'd26981;

  logic [15:0]        coefficient;
  logic [19:0]        factor;
  logic signed [36:0] total;
  logic               clamp_real;
  logic [15:0]        clamped;
  logic               clamp;

  always_comb begin
    if (multiply_syy) begin
      coefficient = GAIN_K;
    end else begin
      case ({multiply_index[2], multiply_index[0]})
        2'b00:   coefficient = shadow_row_y[63:48];
        2'b01:   coefficient = shadow_row_y[47:32];
        2'b10:   coefficient = shadow_row_y[31:16];
        default: coefficient = shadow_row_y[15:0];
      endcase
    end
  end

  always_comb begin
    if (multiply_syy) begin
      factor = 20'($signed(syy_norm));
    end else if (multiply_index[0] ^ multiply_index[1]) begin
      factor = shadow_c_im;
    end else begin
      factor = shadow_c_re;
    end
  end

  assign total = shadow_product_index[1] ? shadow_accumulator + 37'(shadow_product)
                                         : shadow_accumulator - 37'(shadow_product);

  assign clamp      = shadow_accumulator[36:31] != 6'b000000 && shadow_accumulator[36:31] != 6'b111111;
  assign clamped    = clamp ? {shadow_accumulator[36], {15{~shadow_accumulator[36]}}} : shadow_accumulator[31:16];
  assign clamp_real = accumulator[36:31] != 6'b000000 && accumulator[36:31] != 6'b111111;

  // RELEASE 1.1 LOADS
  always_ff @(posedge clk) begin
    shadow_operand_coefficient <= coefficient;
    shadow_operand_factor      <= factor;
    shadow_operand_valid       <= multiply;
    shadow_operand_index       <= multiply_index;
  end

  always_ff @(posedge clk) begin
    shadow_product       <= 36'($signed(shadow_operand_coefficient) * $signed(operand_factor));
    shadow_product_valid <= shadow_operand_valid;
    shadow_product_index <= shadow_operand_index;
  end

  always_ff @(posedge clk) begin
    if (shadow_product_valid) begin
      shadow_accumulator <= shadow_product_index[0] ? total : 37'(shadow_product) + 37'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    shadow_result_valid <= shadow_product_valid && shadow_product_index[0];
    shadow_result_part  <= shadow_product_index[2:1];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      shadow_c_re      <= c_re_in;
      shadow_c_im      <= c_im_in;
      shadow_skipped   <= skip_in;
      shadow_saturated <= 1'b0;
    end else if (result_valid && !shadow_skipped) begin
      shadow_saturated <= shadow_saturated | clamp_real;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      shadow_row_x <= row_x_in;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      shadow_row_y <= row_y_in;
    end else if (shadow_result_valid && !skipped) begin
      case (shadow_result_part)
        2'b00:   shadow_row_y[63:48] <= clamped;
        2'b01:   shadow_row_y[47:32] <= clamped;
        2'b10:   shadow_row_y[31:16] <= clamped;
        default: shadow_row_y[15:0]  <= clamped;
      endcase
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_factor_gate)
  `GATE_COUNTERS(u_row_y_gate)
  `GATE_COUNTERS(u_row_x_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_factor_gate, factor_gate_enable, factor_gate_test)
    `GATE_COUNT(u_row_y_gate, row_y_gate_enable, row_y_gate_test)
    `GATE_COUNT(u_row_x_gate, row_x_gate_enable, row_x_gate_test)
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      `GATE_SAME(operand_factor)
      `GATE_SAME(c_re)
      `GATE_SAME(c_im)
      `GATE_SAME(skipped)
      `GATE_SAME(saturated)
      `GATE_FAIL(u_factor_gate)
      `GATE_SAME(operand_coefficient)
      `GATE_SAME(operand_valid)
      `GATE_SAME(operand_index)
      `GATE_SAME(product)
      `GATE_SAME(product_valid)
      `GATE_SAME(product_index)
      `GATE_SAME(accumulator)
      `GATE_SAME(result_valid)
      `GATE_SAME(result_part)
      `GATE_SAME(row_y)
      `GATE_FAIL(u_row_y_gate)
      `GATE_SAME(row_x)
      `GATE_FAIL(u_row_x_gate)
    end
  end

  final begin
    `GATE_PRINT(u_factor_gate)
    `GATE_PRINT(u_row_y_gate)
    `GATE_PRINT(u_row_x_gate)
  end

endmodule

// JONES STAGE
module pfb_jones_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        row_write_x_gate_enable,
  input logic        row_write_x_gate_test,
  input logic        row_write_y_gate_enable,
  input logic        row_write_y_gate_test,
  input logic        coef_request_gate_enable,
  input logic        coef_request_gate_test,
  input logic        capture_x_gate_enable,
  input logic        capture_x_gate_test,
  input logic        capture_y_gate_enable,
  input logic        capture_y_gate_test,
  input logic        coef_read_gate_enable,
  input logic        coef_read_gate_test,
  input logic        coef_x_gate_enable,
  input logic        coef_x_gate_test,
  input logic        coef_y_gate_enable,
  input logic        coef_y_gate_test,

  input logic [63:0] row_wr_x,
  input logic [63:0] row_wr_y,
  input logic        coef_req,
  input logic        coef_we,
  input logic [8:0]  coef_addr,
  input logic [31:0] coef_wdata,
  input logic        read_bank,
  input logic [63:0] rdata_x0,
  input logic [63:0] rdata_x1,
  input logic [63:0] rdata_y0,
  input logic [63:0] rdata_y1,
  input logic        coef_read_select,
  input logic        x_arrives,

  input logic [63:0] row_write_x,
  input logic [63:0] row_write_y,
  input logic        coef_write,
  input logic        coef_bank_active,
  input logic        coef_row,
  input logic        coef_column,
  input logic [5:0]  coef_chan,
  input logic [31:0] coef_data,
  input logic [63:0] capture_x,
  input logic [63:0] capture_y,
  input logic [31:0] coef_rdata,
  input logic [23:0] coef_11,
  input logic [23:0] coef_12,
  input logic [23:0] coef_21,
  input logic [23:0] coef_22
);

`ifdef GATE_CHECK_BAD
  // Bad input for gate-check-bad: one gate that never opens outside scan
  initial
    force u_capture_x_gate.enable = 1'b0;
`endif

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [63:0] shadow_row_write_x;
  logic [63:0] shadow_row_write_y;
  logic        shadow_coef_write;
  logic        shadow_coef_bank_active;
  logic        shadow_coef_row;
  logic        shadow_coef_column;
  logic [5:0]  shadow_coef_chan;
  logic [31:0] shadow_coef_data;
  logic [63:0] shadow_capture_x;
  logic [63:0] shadow_capture_y;
  logic [31:0] shadow_coef_rdata;
  logic [23:0] shadow_coef_11;
  logic [23:0] shadow_coef_12;
  logic [23:0] shadow_coef_21;
  logic [23:0] shadow_coef_22;

  // RELEASE 1.1 LOADS
  always_ff @(posedge clk) begin
    shadow_row_write_x <= row_wr_x;
    shadow_row_write_y <= row_wr_y;
  end

  always_ff @(posedge clk) begin
    if (coef_req) begin
      shadow_coef_write       <= coef_we;
      shadow_coef_bank_active <= coef_addr[8];
      shadow_coef_row         <= coef_addr[7];
      shadow_coef_column      <= coef_addr[6];
      shadow_coef_chan        <= coef_addr[5:0];
      shadow_coef_data        <= coef_wdata;
    end
  end

  always_ff @(posedge clk) begin
    shadow_capture_x <= read_bank ? rdata_x1 : rdata_x0;
    shadow_capture_y <= read_bank ? rdata_y1 : rdata_y0;
  end

  always_ff @(posedge clk) begin
    if (coef_read_select) begin
      case ({coef_row, coef_column})
        2'b00:   shadow_coef_rdata <= capture_x[63:32];
        2'b01:   shadow_coef_rdata <= capture_x[31:0];
        2'b10:   shadow_coef_rdata <= capture_y[63:32];
        default: shadow_coef_rdata <= capture_y[31:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (x_arrives) begin
      shadow_coef_11 <= {capture_x[63:52], capture_x[47:36]};
      shadow_coef_12 <= {capture_x[31:20], capture_x[15:4]};
      shadow_coef_21 <= {capture_y[63:52], capture_y[47:36]};
      shadow_coef_22 <= {capture_y[31:20], capture_y[15:4]};
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_row_write_x_gate)
  `GATE_COUNTERS(u_row_write_y_gate)
  `GATE_COUNTERS(u_coef_request_gate)
  `GATE_COUNTERS(u_capture_x_gate)
  `GATE_COUNTERS(u_capture_y_gate)
  `GATE_COUNTERS(u_coef_read_gate)
  `GATE_COUNTERS(u_coef_x_gate)
  `GATE_COUNTERS(u_coef_y_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_row_write_x_gate, row_write_x_gate_enable, row_write_x_gate_test)
    `GATE_COUNT(u_row_write_y_gate, row_write_y_gate_enable, row_write_y_gate_test)
    `GATE_COUNT(u_coef_request_gate, coef_request_gate_enable, coef_request_gate_test)
    `GATE_COUNT(u_capture_x_gate, capture_x_gate_enable, capture_x_gate_test)
    `GATE_COUNT(u_capture_y_gate, capture_y_gate_enable, capture_y_gate_test)
    `GATE_COUNT(u_coef_read_gate, coef_read_gate_enable, coef_read_gate_test)
    `GATE_COUNT(u_coef_x_gate, coef_x_gate_enable, coef_x_gate_test)
    `GATE_COUNT(u_coef_y_gate, coef_y_gate_enable, coef_y_gate_test)
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      `GATE_SAME(row_write_x)
      `GATE_FAIL(u_row_write_x_gate)
      `GATE_SAME(row_write_y)
      `GATE_FAIL(u_row_write_y_gate)
      `GATE_SAME(coef_write)
      `GATE_SAME(coef_bank_active)
      `GATE_SAME(coef_row)
      `GATE_SAME(coef_column)
      `GATE_SAME(coef_chan)
      `GATE_SAME(coef_data)
      `GATE_FAIL(u_coef_request_gate)
      `GATE_SAME(capture_x)
      `GATE_FAIL(u_capture_x_gate)
      `GATE_SAME(capture_y)
      `GATE_FAIL(u_capture_y_gate)
      `GATE_SAME(coef_rdata)
      `GATE_FAIL(u_coef_read_gate)
      `GATE_SAME(coef_11)
      `GATE_SAME(coef_12)
      `GATE_FAIL(u_coef_x_gate)
      `GATE_SAME(coef_21)
      `GATE_SAME(coef_22)
      `GATE_FAIL(u_coef_y_gate)
    end
  end

  final begin
    `GATE_PRINT(u_row_write_x_gate)
    `GATE_PRINT(u_row_write_y_gate)
    `GATE_PRINT(u_coef_request_gate)
    `GATE_PRINT(u_capture_x_gate)
    `GATE_PRINT(u_capture_y_gate)
    `GATE_PRINT(u_coef_read_gate)
    `GATE_PRINT(u_coef_x_gate)
    `GATE_PRINT(u_coef_y_gate)
  end

endmodule

// CORRELATOR
module pfb_corr_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        stage0_gate_enable,
  input logic        stage0_gate_test,
  input logic        pins_gate_enable,
  input logic        pins_gate_test,
  input logic        held_gate_enable,
  input logic        held_gate_test,

  input logic        pair_accumulated,
  input logic [5:0]  jon_chan,
  input logic [31:0] jon_x,
  input logic [31:0] jon_y,
  input logic [31:0] read_c0,
  input logic [31:0] read_c1,
  input logic [7:0]  operand_c0,
  input logic [7:0]  operand_c1,
  input logic        stage2_replace,
  input logic        stage2_subtract,
  input logic        stage2_valid,
  input logic [5:0]  stage2_chan,
  input logic        solver_stage,
  input logic        register_stage2,
  input logic        register_stage3,
  input logic [7:0]  register_addr,

  input logic [5:0]  stage0_chan,
  input logic [31:0] stage0_x,
  input logic [31:0] stage0_y,
  input logic [31:0] capture_c0,
  input logic [31:0] capture_c1,
  input logic [31:0] write_c0,
  input logic [31:0] write_c1,
  input logic [5:0]  write_chan,
  input logic [31:0] held_c0,
  input logic [31:0] held_c1,
  input logic [31:0] sum_rdata
);

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [5:0]  shadow_stage0_chan;
  logic [31:0] shadow_stage0_x;
  logic [31:0] shadow_stage0_y;
  logic        stage0_taken;       // the last edge took an accumulated pair
  logic [31:0] shadow_capture_c0;
  logic [31:0] shadow_capture_c1;
  logic [31:0] shadow_write_c0;
  logic [31:0] shadow_write_c1;
  logic [5:0]  shadow_write_chan;
  logic [31:0] shadow_held_c0;
  logic [31:0] shadow_held_c1;
  logic [31:0] shadow_sum_rdata;

  function automatic logic [31:0] update(input logic [31:0] sum, input logic [7:0] product,
                                          input logic replace, input logic subtract);
    logic [31:0] operand;

    operand = 32'($signed(product));
    if (replace) begin
      return operand;
    end
    return subtract ? sum - operand : sum + operand;
  endfunction

  // RELEASE 1.1 LOADS
  // The input registers now load only for accumulated pairs, so they are
  // compared only after an edge that took one.
  always_ff @(posedge clk) begin
    shadow_stage0_chan <= jon_chan;
    shadow_stage0_x    <= jon_x;
    shadow_stage0_y    <= jon_y;
    stage0_taken       <= pair_accumulated;
  end

  always_ff @(posedge clk) begin
    shadow_capture_c0 <= read_c0;
    shadow_capture_c1 <= read_c1;
  end

  always_ff @(posedge clk) begin
    shadow_write_c0 <= update(shadow_capture_c0, operand_c0, stage2_replace, stage2_subtract);
    shadow_write_c1 <= update(shadow_capture_c1, operand_c1, stage2_replace, stage2_subtract);
    if (stage2_valid) begin
      shadow_write_chan <= stage2_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (solver_stage || register_stage2) begin
      shadow_held_c0 <= capture_c0;
      shadow_held_c1 <= capture_c1;
    end
  end

  always_ff @(posedge clk) begin
    if (register_stage3) begin
      shadow_sum_rdata <= register_addr[7] ? shadow_held_c1 : shadow_held_c0;
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_stage0_gate)
  `GATE_COUNTERS(u_pins_gate)
  `GATE_COUNTERS(u_held_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_stage0_gate, stage0_gate_enable, stage0_gate_test)
    `GATE_COUNT(u_pins_gate, pins_gate_enable, pins_gate_test)
    `GATE_COUNT(u_held_gate, held_gate_enable, held_gate_test)
    if (active && !stage0_gate_enable && !stage0_gate_test && pair_accumulated) begin
      if (u_stage0_gate_mismatches == 0)
        $display("GATE MISMATCH %m u_stage0_gate cycle %0d time %0t: closed for an accumulated pair",
                 cycle, $time);
      u_stage0_gate_mismatches++;
      gate_check_pkg::mismatches++;
    end
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      if (stage0_taken) begin
        `GATE_SAME(stage0_chan)
        `GATE_SAME(stage0_x)
        `GATE_SAME(stage0_y)
      end
      `GATE_FAIL(u_stage0_gate)
      `GATE_SAME(capture_c0)
      `GATE_SAME(capture_c1)
      `GATE_SAME(write_c0)
      `GATE_SAME(write_c1)
      `GATE_SAME(write_chan)
      `GATE_FAIL(u_pins_gate)
      `GATE_SAME(held_c0)
      `GATE_SAME(held_c1)
      `GATE_SAME(sum_rdata)
      `GATE_FAIL(u_held_gate)
    end
  end

  final begin
    `GATE_PRINT(u_stage0_gate)
    `GATE_PRINT(u_pins_gate)
    `GATE_PRINT(u_held_gate)
  end

endmodule

// DIODE SEQUENCER
module pfb_corr_sequencer_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        gate_enable,
  input logic        gate_test,

  input logic [1:0]  seq_state,
  input logic        restart,
  input logic        boundary,
  input logic        period_continues,
  input logic        period_starts,
  input logic        frame_counted,
  input logic        accumulating,
  input logic        off_half,
  input logic        swap_next,
  input logic [7:0]  blank_frames,
  input logic [15:0] accum_frames,

  input logic [15:0] frames_left,
  input logic [7:0]  blank_length,
  input logic [15:0] accum_length,
  input logic [15:0] period_count
);

  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_RUN  = 2'd1;

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [15:0] shadow_frames_left;
  logic [7:0]  shadow_blank_length;
  logic [15:0] shadow_accum_length;
  logic [15:0] shadow_period_count;
  logic        phase_last;

  assign phase_last = (shadow_frames_left == 16'd1);

  // RELEASE 1.1 LOADS
  // The counts' branches of the sequencer's state case, the other registers left out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_frames_left  <= 16'd0;
      shadow_blank_length <= 8'd0;
      shadow_accum_length <= 16'd0;
      shadow_period_count <= 16'd0;
    end else begin
      case (seq_state)
        SEQ_IDLE, SEQ_RUN: begin
          if (restart) begin
          end else if (boundary) begin
            if (period_continues) begin
            end else if (period_starts) begin
              shadow_frames_left  <= 16'(blank_frames);
              shadow_blank_length <= blank_frames;
              shadow_accum_length <= accum_frames;
            end
          end else if (frame_counted) begin
            if (!phase_last) begin
              shadow_frames_left <= shadow_frames_left - 16'd1;
            end else if (!accumulating) begin
              shadow_frames_left <= shadow_accum_length;
            end else if (!off_half) begin
              shadow_frames_left <= 16'(shadow_blank_length);
            end else if (swap_next) begin
            end else begin
              shadow_period_count <= shadow_period_count + 16'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_count_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_count_gate, gate_enable, gate_test)
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      `GATE_SAME(frames_left)
      `GATE_SAME(blank_length)
      `GATE_SAME(accum_length)
      `GATE_SAME(period_count)
      `GATE_FAIL(u_count_gate)
    end
  end

  final begin
    `GATE_PRINT(u_count_gate)
  end

endmodule

// REGISTER SERVICE
module pfb_csr_clk_side_gate_check #(
  parameter logic [66:0] CONFIG_RESET = '0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        port_rst_n,
  input logic        config_gate_enable,
  input logic        config_gate_test,
  input logic        access_gate_enable,
  input logic        access_gate_test,

  input logic        config_take,
  input logic [66:0] config_word,
  input logic        access_take,
  input logic        access_we,
  input logic [4:0]  access_reg,
  input logic [8:0]  access_addr,
  input logic [31:0] access_wdata,
  input logic        serve_decide,
  input logic        serve_wait,
  input logic        unit_go,
  input logic        coef_done,
  input logic        sum_done,
  input logic [31:0] read_value,
  input logic [31:0] coef_rdata,
  input logic [31:0] sum_rdata,

  input logic        cfg_out_en,
  input logic        cfg_corr_en,
  input logic        cfg_solver_en,
  input logic        cfg_hold,
  input logic [7:0]  cfg_blank_frames,
  input logic [15:0] cfg_accum_frames,
  input logic [3:0]  cfg_req_shift,
  input logic [3:0]  cfg_mu_shift,
  input logic [30:0] cfg_solver_min,
  input logic        request_we,
  input logic [4:0]  request_reg,
  input logic [8:0]  request_addr,
  input logic [31:0] request_wdata,
  input logic [31:0] access_rdata
);

  `GATE_WINDOW

  // SHADOW REGISTERS
  logic [66:0] config_value;
  logic [66:0] shadow_config_value;
  logic        shadow_request_we;
  logic [4:0]  shadow_request_reg;
  logic [8:0]  shadow_request_addr;
  logic [31:0] shadow_request_wdata;
  logic [31:0] shadow_access_rdata;

  assign config_value = {cfg_solver_min, cfg_mu_shift, cfg_req_shift, cfg_accum_frames, cfg_blank_frames,
                         cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en};

  // RELEASE 1.1 LOADS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_config_value <= CONFIG_RESET;
    end else if (config_take) begin
      shadow_config_value <= config_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_request_we  <= 1'b0;
      shadow_request_reg <= 5'h0;
    end else if (access_take) begin
      shadow_request_we  <= access_we;
      shadow_request_reg <= access_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (access_take) begin
      shadow_request_addr  <= access_addr;
      shadow_request_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_decide && !unit_go) begin
      shadow_access_rdata <= read_value;
    end else if (serve_wait && coef_done) begin
      shadow_access_rdata <= coef_rdata;
    end else if (serve_wait && sum_done) begin
      shadow_access_rdata <= sum_rdata;
    end
  end

  // COMPARISON
  `GATE_COUNTERS(u_config_gate)
  `GATE_COUNTERS(u_access_gate)

  always @(posedge clk) begin
    `GATE_COUNT(u_config_gate, config_gate_enable, config_gate_test)
    `GATE_COUNT(u_access_gate, access_gate_enable, access_gate_test)
  end

  always @(negedge clk) begin
    if (compare && rst_n) begin
      found = "";
      `GATE_SAME(config_value)
      `GATE_FAIL(u_config_gate)
      `GATE_SAME(request_we)
      `GATE_SAME(request_reg)
      `GATE_SAME(request_addr)
      `GATE_SAME(request_wdata)
      `GATE_SAME(access_rdata)
      `GATE_FAIL(u_access_gate)
    end
  end

  final begin
    `GATE_PRINT(u_config_gate)
    `GATE_PRINT(u_access_gate)
  end

endmodule

// VERDICT
// The counts are added as the mismatches happen, so that this final block
// sees them all whatever order the final blocks run in.
module gate_check_verdict;

  final
    if (gate_check_pkg::mismatches != 0)
      $error("GATE MISMATCH %0d mismatches against release 1.1", gate_check_pkg::mismatches);

endmodule

// BINDINGS
bind rangpur_pfb gate_check_verdict u_gate_check_verdict ();

bind pfb_clock_gate gate_scan_check u_gate_scan_check (.*);

bind pfb_solver pfb_solver_gate_check u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .gate_enable (u_solve_gate.enable),
  .gate_test   (u_solve_gate.test_enable)
);

bind pfb_solver_update pfb_solver_update_gate_check u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .rst_n              (pfb_solver.rst_n),
  .factor_gate_enable (u_factor_gate.enable),
  .factor_gate_test   (u_factor_gate.test_enable),
  .row_y_gate_enable  (u_row_y_gate.enable),
  .row_y_gate_test    (u_row_y_gate.test_enable),
  .row_x_gate_enable  (u_row_x_gate.enable),
  .row_x_gate_test    (u_row_x_gate.test_enable)
);

bind pfb_jones pfb_jones_gate_check u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .row_write_x_gate_enable  (u_row_write_x_gate.enable),
  .row_write_x_gate_test    (u_row_write_x_gate.test_enable),
  .row_write_y_gate_enable  (u_row_write_y_gate.enable),
  .row_write_y_gate_test    (u_row_write_y_gate.test_enable),
  .coef_request_gate_enable (u_coef_request_gate.enable),
  .coef_request_gate_test   (u_coef_request_gate.test_enable),
  .capture_x_gate_enable    (u_capture_x_gate.enable),
  .capture_x_gate_test      (u_capture_x_gate.test_enable),
  .capture_y_gate_enable    (u_capture_y_gate.enable),
  .capture_y_gate_test      (u_capture_y_gate.test_enable),
  .coef_read_gate_enable    (u_coef_read_gate.enable),
  .coef_read_gate_test      (u_coef_read_gate.test_enable),
  .coef_x_gate_enable       (u_coef_x_gate.enable),
  .coef_x_gate_test         (u_coef_x_gate.test_enable),
  .coef_y_gate_enable       (u_coef_y_gate.enable),
  .coef_y_gate_test         (u_coef_y_gate.test_enable)
);

bind pfb_corr pfb_corr_gate_check u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .stage0_gate_enable (u_stage0_gate.enable),
  .stage0_gate_test   (u_stage0_gate.test_enable),
  .pins_gate_enable   (u_pins_gate.enable),
  .pins_gate_test     (u_pins_gate.test_enable),
  .held_gate_enable   (u_held_gate.enable),
  .held_gate_test     (u_held_gate.test_enable)
);

bind pfb_corr_sequencer pfb_corr_sequencer_gate_check u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .gate_enable (u_count_gate.enable),
  .gate_test   (u_count_gate.test_enable)
);

bind pfb_csr_clk_side pfb_csr_clk_side_gate_check #(.CONFIG_RESET(CONFIG_RESET)) u_gate_check (
  .*,
  .port_rst_n (rangpur_pfb.rst_n),
  .config_gate_enable (u_config_gate.enable),
  .config_gate_test   (u_config_gate.test_enable),
  .access_gate_enable (u_access_gate.enable),
  .access_gate_test   (u_access_gate.test_enable)
);
