// Calibration solver, a CORDIC of two micro-rotations a cycle on a fixed per-channel schedule.
module pfb_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        solver_en,
  input  logic [3:0]  mu_shift,
  input  logic [30:0] solver_min,
  output logic        busy,

  output logic        sum_rd_en,
  output logic [5:0]  sum_rd_chan,
  input  logic        sum_rd_valid,
  input  logic [31:0] sum_xx,
  input  logic [31:0] sum_yy,
  input  logic [31:0] sum_xy_re,
  input  logic [31:0] sum_xy_im,

  output logic        row_rd_req,
  output logic [5:0]  row_rd_chan,
  input  logic        row_rd_ack,
  input  logic [63:0] row_rd_x,
  input  logic [63:0] row_rd_y,
  output logic        row_wr_en,
  output logic [5:0]  row_wr_chan,
  output logic [63:0] row_wr_x,
  output logic [63:0] row_wr_y,

  output logic        swap_req,
  input  logic        swap_done,
  input  logic        swap_from_csr,

  output logic [6:0]  skip_count,
  output logic [6:0]  sat_count,
  output logic        coef_saturated,
  output logic [11:0] solve_latency,
  output logic        deadline_miss
);

  // The slot counter runs from cycle 22 of a slot numbered 0, six cycles ahead of
  // the first channel, to cycle 16 of slot 65, the end of the last update. Slot
  // n + 1 holds the CORDIC work of channel n, slot n + 2 its update.
  localparam logic [4:0] SLOT_LAST     = 5'd27;
  localparam logic [4:0] LAUNCH_CYCLE  = 5'd22;
  localparam logic [6:0] FINAL_SLOT    = 7'd65;
  localparam logic [4:0] FINAL_CYCLE   = 5'd15;
  localparam logic [4:0] SUM_CYCLE     = 5'd24;
  localparam logic [4:0] ROW_CYCLE     = 5'd20;
  localparam logic [3:0] WRITE_CYCLE   = 4'd15;
  localparam logic [19:0] HALF_TURN    = 20'h80000;
  localparam logic [19:0] UNIT         = 20'h10000;
  localparam logic [11:0] LATENCY_MAX  = 12'd4095;
  localparam logic [11:0] DEADLINE     = 12'd2048;

  // SCHEDULE
  logic [4:0] slot_cycle;
  logic [6:0] slot;
  logic       launch;
  logic       finish;
  logic       next_busy;
  logic [4:0] next_cycle;
  logic [6:0] next_slot;
  logic       next_channel;   // next cycle belongs to a channel's CORDIC slot

  assign launch = start && solver_en && !busy;
  assign finish = busy && slot == FINAL_SLOT && slot_cycle == FINAL_CYCLE;

  always_comb begin
    next_busy  = busy;
    next_cycle = slot_cycle;
    next_slot  = slot;
    if (launch) begin
      next_busy  = 1'b1;
      next_cycle = LAUNCH_CYCLE;
      next_slot  = '0;
    end else if (busy) begin
      if (slot_cycle == SLOT_LAST) begin
        next_cycle = '0;
        next_slot  = slot + 7'd1;
      end else begin
        next_cycle = slot_cycle + 5'd1;
      end
      if (finish) begin
        next_busy = 1'b0;
      end
    end
  end

  assign next_channel = next_busy && next_slot >= 7'd1 && next_slot <= 7'd64;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      slot_cycle <= '0;
      slot       <= '0;
      swap_req   <= 1'b0;
    end else begin
      busy       <= next_busy;
      slot_cycle <= next_cycle;
      slot       <= next_slot;
      swap_req   <= finish;
    end
  end

  // CLOCK GATE
  // solve_active covers busy and the cycle after it, in which the update's
  // multiplier takes its last operands. It is set while rst_n is low, so that
  // the registers that load on every clock settle through a reset as before.
  // The parameters and counts load at launch, while busy is still low, which
  // start covers.
  logic solve_active;
  logic solve_enable;
  logic solve_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_active <= 1'b1;
    end else begin
      solve_active <= next_busy || busy;
    end
  end

  assign solve_enable = solve_active || start;

  // The update's multiplier pipeline runs two cycles past solve_active.
  logic [1:0] update_tail;
  logic       update_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tail <= 2'b11;
    end else begin
      update_tail <= {update_tail[0], solve_active};
    end
  end

  assign update_active = solve_active || (|update_tail);

  pfb_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_enable),
    .test_enable (scan_en),
    .gclk        (solve_clk)
  );

  // SOLVE PARAMETERS
  logic [3:0]  mu;
  logic [30:0] minimum;

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu      <= '0;
      minimum <= '0;
    end else if (launch) begin
      mu      <= mu_shift;
      minimum <= solver_min;
    end
  end

  // CYCLE OPERATIONS
  // Registered one cycle ahead from the next counter state, so that the CORDIC
  // path sees flops on its selects.
  logic       op_shift;        // normalize 0: bit length and common shift
  logic       op_fold;         // normalize 1: fold into the right half-plane
  logic       op_syy_k;        // second vectoring cycle, which takes SyyK
  logic       op_circular;     // circular vectoring or rotation
  logic       op_step;         // any CORDIC operation
  logic       op_linear;       // linear vectoring
  logic       op_linear_start; // first linear cycle, which starts from (SyyK, M, 0)
  logic       op_rotate;       // circular rotation
  logic       op_gain;         // set-up 0: m
  logic       op_scale;        // set-up 1: m / K
  logic [7:0] pair_circular;   // one-hot c of micro-rotations 2c and 2c+1
  logic [7:0] pair_linear;
  logic       next_circular;
  logic       next_linear;
  logic       next_linear_start;
  logic       next_rotate;
  logic [7:0] next_pair;

  assign next_circular     = next_channel && ((next_cycle >= 5'd2 && next_cycle <= 5'd9) || next_cycle >= 5'd20);
  assign next_linear       = next_channel && next_cycle >= 5'd10 && next_cycle <= 5'd17;
  assign next_linear_start = next_channel && next_cycle == 5'd10;
  assign next_rotate       = next_channel && next_cycle >= 5'd20;

  always_comb begin
    next_pair = '0;
    if (next_cycle >= 5'd2 && next_cycle <= 5'd9) begin
      next_pair = 8'(1 << (next_cycle - 5'd2));
    end else if (next_cycle >= 5'd10 && next_cycle <= 5'd17) begin
      next_pair = 8'(1 << (next_cycle - 5'd10));
    end else if (next_cycle >= 5'd20) begin
      next_pair = 8'(1 << (next_cycle - 5'd20));
    end
  end

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_shift        <= 1'b0;
      op_fold         <= 1'b0;
      op_syy_k        <= 1'b0;
      op_circular     <= 1'b0;
      op_step         <= 1'b0;
      op_linear       <= 1'b0;
      op_linear_start <= 1'b0;
      op_rotate       <= 1'b0;
      op_gain         <= 1'b0;
      op_scale        <= 1'b0;
      pair_circular   <= '0;
      pair_linear     <= '0;
    end else begin
      op_shift        <= next_channel && next_cycle == 5'd0;
      op_fold         <= next_channel && next_cycle == 5'd1;
      op_syy_k        <= next_channel && next_cycle == 5'd3;
      op_circular     <= next_circular;
      op_step         <= next_circular || next_linear;
      op_linear       <= next_linear;
      op_linear_start <= next_linear_start;
      op_rotate       <= next_rotate;
      op_gain         <= next_channel && next_cycle == 5'd18;
      op_scale        <= next_channel && next_cycle == 5'd19;
      pair_circular   <= next_circular ? next_pair : 8'h00;
      pair_linear     <= next_linear ? next_pair : 8'h00;
    end
  end

  // SUM READS
  // Channel n is read in cycle 24 of slot n, so its sums arrive in cycle 27.
  logic [31:0] sxx;
  logic [31:0] syy;
  logic [31:0] sxy_re;
  logic [31:0] sxy_im;

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_rd_en   <= 1'b0;
      sum_rd_chan <= '0;
    end else begin
      sum_rd_en <= next_busy && next_cycle == SUM_CYCLE && next_slot <= 7'd63;
      if (next_busy && next_cycle == SUM_CYCLE) begin
        sum_rd_chan <= next_slot[5:0];
      end
    end
  end

  always_ff @(posedge solve_clk) begin
    if (sum_rd_valid) begin
      sxx    <= sum_xx;
      syy    <= sum_yy;
      sxy_re <= sum_xy_re;
      sxy_im <= sum_xy_im;
    end
  end

  // NORMALIZE
  logic [16:0] sxy_re_norm;
  logic [16:0] sxy_im_norm;
  logic [16:0] syy_norm;
  logic        skip_channel;
  logic        skip;             // channel in the CORDIC is copied unchanged

  pfb_solver_normalize u_normalize (
    .sxy_re      (sxy_re),
    .sxy_im      (sxy_im),
    .syy         (syy),
    .sxy_re_norm (sxy_re_norm),
    .sxy_im_norm (sxy_im_norm),
    .syy_norm    (syy_norm)
  );

  assign skip_channel = $signed(sxx) <= 0 || $signed(syy) <= 0
                     || $signed(sxx) < $signed({1'b0, minimum})
                     || $signed(syy) < $signed({1'b0, minimum});

  always_ff @(posedge solve_clk) begin
    if (op_shift) begin
      skip <= skip_channel;
    end
  end

  // CORDIC REGISTERS
  logic [19:0] cordic_x;
  logic [19:0] cordic_y;
  logic [19:0] cordic_z;
  logic        cordic_up;       // first direction of the current double step
  logic [17:0] syy_scaled;      // Syy after the common shift, then SyyK from cycle 4 on
  logic [19:0] phi_shifted;     // phi >>> MU_SHIFT, taken in the first linear cycle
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
  logic [17:0] syy_k;

  pfb_cordic_step u_step (
    .pair_circular     (pair_circular),
    .pair_linear       (pair_linear),
    .rotation          (op_rotate),
    .linear_start      (op_linear_start),
    .up                (cordic_up),
    .x                 (cordic_x),
    .y                 (cordic_y),
    .z                 (cordic_z),
    .syy_scaled        (syy_scaled),
    .take_x            (op_circular),
    .take_yz           (op_step),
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

  assign fold = cordic_x[19];

  // m / K = (m * 39797) >>> 16, as shifts and adds
  assign scaled_wide = (36'($signed(cordic_x)) <<< 15) + (36'($signed(cordic_x)) <<< 13)
                     - (36'($signed(cordic_x)) <<< 10) - (36'($signed(cordic_x)) <<< 7)
                     - (36'($signed(cordic_x)) <<< 4) + (36'($signed(cordic_x)) <<< 2)
                     + 36'($signed(cordic_x));

  // One shifter serves phi >>> MU_SHIFT in the first linear cycle and
  // (g - 1) >>> MU_SHIFT in set-up 0.
  assign mu_shifted = 20'($signed(op_gain ? cordic_z - UNIT : cordic_z) >>> mu);
  assign gain_m     = UNIT + mu_shifted;

  // Values loaded outside the micro-rotations
  always_comb begin
    x_load = cordic_x;
    y_load = cordic_y;
    z_load = cordic_z;
    if (op_linear) begin
      x_load = 20'($signed(syy_scaled));
    end
    if (op_shift) begin
      x_load = 20'($signed(sxy_re_norm));
      y_load = 20'($signed(sxy_im_norm));
      z_load = '0;
    end
    if (op_fold) begin
      x_load = fold ? -cordic_x : cordic_x;
      y_load = fold ? -cordic_y : cordic_y;
      z_load = fold ? HALF_TURN : 20'h00000;
    end
    if (op_gain) begin
      x_load = gain_m;
      y_load = '0;
      z_load = phi_shifted;
    end
    if (op_scale) begin
      x_load = scaled_wide[35:16];
    end
  end

  always_ff @(posedge solve_clk) begin
    cordic_x  <= x_next;
    cordic_y  <= y_next;
    cordic_z  <= z_next;
    cordic_up <= up_next_cycle;
  end

  // SyyK goes to the update's multiplier as operands in normalize 1 and is
  // taken two cycles later, well before linear vectoring needs it.
  always_ff @(posedge solve_clk) begin
    if (op_shift) begin
      syy_scaled <= 18'($signed(syy_norm));
    end else if (op_syy_k) begin
      syy_scaled <= syy_k;
    end
  end

  always_ff @(posedge solve_clk) begin
    if (op_linear_start) begin
      phi_shifted <= mu_shifted;
    end
  end

  // ROW READS
  // Channel n's rows are read in cycle 20 of slot n + 1, after the previous
  // channel's shadow write, and held until its own write.
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_rd_req  <= 1'b0;
      row_rd_chan <= '0;
    end else begin
      row_rd_req <= next_channel && next_cycle == ROW_CYCLE;
      if (next_channel && next_cycle == ROW_CYCLE) begin
        row_rd_chan <= 6'(next_slot - 7'd1);
      end
    end
  end

  // UPDATE
  logic       update_slot;
  logic       update_skipped;
  logic       update_saturated;

  assign update_slot = busy && slot >= 7'd2 && slot_cycle <= 5'(WRITE_CYCLE);

  pfb_solver_update u_update (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (update_active),
    .capture      (update_slot && slot_cycle == 5'd0),
    .step         (slot_cycle[3:0]),
    .active       (update_slot),
    .multiply_syy (op_fold),
    .syy_norm     (syy_scaled),
    .syy_k        (syy_k),
    .c_re_in      (cordic_x),
    .c_im_in      (cordic_y),
    .skip_in      (skip),
    .row_load     (row_rd_ack),
    .row_x_in     (row_rd_x),
    .row_y_in     (row_rd_y),
    .row_x        (row_wr_x),
    .row_y        (row_wr_y),
    .skipped      (update_skipped),
    .saturated    (update_saturated)
  );

  assign row_wr_chan = row_rd_chan;

  // SHADOW WRITE AND COUNTS
  // row_wr_en leaves in cycle 14 of the update, one cycle before the macros
  // write, because the Jones stage registers it beside the macros. The rows
  // are complete from cycle 13.
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr_en      <= 1'b0;
      coef_saturated <= 1'b0;
      skip_count     <= '0;
      sat_count      <= '0;
    end else begin
      row_wr_en      <= update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd2);
      coef_saturated <= update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd1) && update_saturated;
      if (launch) begin
        skip_count <= '0;
        sat_count  <= '0;
      end else if (update_slot && slot_cycle == 5'(WRITE_CYCLE - 4'd1)) begin
        skip_count <= skip_count + 7'(update_skipped);
        sat_count  <= sat_count + 7'(update_saturated);
      end
    end
  end

  // LATENCY
  // Counts from the last pair, one cycle before start, to the swap_done that
  // follows the solver's own swap request.
  logic [11:0] latency_count;
  logic        latency_running;
  logic        swap_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count   <= '0;
      latency_running <= 1'b0;
      swap_wait       <= 1'b0;
      solve_latency   <= '0;
      deadline_miss   <= 1'b0;
    end else begin
      deadline_miss <= 1'b0;
      if (launch) begin
        latency_count   <= 12'd1;
        latency_running <= 1'b1;
        swap_wait       <= 1'b0;
      end else if (latency_running) begin
        if (swap_wait && swap_done) begin
          latency_running <= 1'b0;
          swap_wait       <= 1'b0;
          solve_latency   <= latency_count;
          deadline_miss   <= latency_count > DEADLINE;
        end else begin
          if (latency_count != LATENCY_MAX) begin
            latency_count <= latency_count + 12'd1;
          end
          if (finish) begin
            swap_wait <= 1'b1;
          end
        end
      end
    end
  end

endmodule
