// Correlator: requantized products accumulated per channel, and the diode sequencer.
module pfb_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        corr_en,
  input  logic        solver_en,
  input  logic        hold,
  input  logic [7:0]  blank_frames,
  input  logic [15:0] accum_frames,
  input  logic [3:0]  req_shift,

  input  logic        jon_valid,
  input  logic [31:0] jon_x,
  input  logic [31:0] jon_y,
  input  logic [5:0]  jon_chan,
  input  logic        jon_first,

  input  logic        sol_busy,
  input  logic        swap_pending,
  input  logic        swap_done,
  input  logic        swap_from_csr,

  output logic        diode_on,
  output logic        period_done,
  output logic        seq_stopped,
  output logic        seq_held,
  output logic [15:0] period_count,

  input  logic        sum_rd_en,
  input  logic [5:0]  sum_rd_chan,
  output logic        sum_rd_valid,
  output logic [31:0] sum_xx,
  output logic [31:0] sum_yy,
  output logic [31:0] sum_xy_re,
  output logic [31:0] sum_xy_im,

  input  logic        sum_req,
  input  logic [7:0]  sum_addr,
  output logic        sum_done,
  output logic [31:0] sum_rdata
);

  // solver_en is not read here. The wait for a solve under HOLD follows
  // sol_busy and swap_pending, which also covers a period that is not solved.

  // SEQUENCER
  logic       frame_start;
  logic       frame_end;
  logic       frame_edge;
  logic       accum_frame_next;
  logic       sums_fresh;
  logic [3:0] shift_amount;
  logic       rmw_busy;
  logic       accum_enable;

  assign frame_start = jon_valid && jon_first;
  assign frame_end   = jon_valid && (jon_chan == 6'd63);
  assign frame_edge  = jon_first || (jon_chan == 6'd63);

  pfb_corr_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .corr_en          (corr_en),
    .hold             (hold),
    .blank_frames     (blank_frames),
    .accum_frames     (accum_frames),
    .req_shift        (req_shift),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_edge       (frame_edge),
    .accum_enable     (accum_enable),
    .rmw_busy         (rmw_busy),
    .sol_busy         (sol_busy),
    .swap_pending     (swap_pending),
    .swap_done        (swap_done),
    .swap_from_csr    (swap_from_csr),
    .accum_frame_next (accum_frame_next),
    .diode_on         (diode_on),
    .sums_fresh       (sums_fresh),
    .shift_amount     (shift_amount),
    .period_done      (period_done),
    .seq_stopped      (seq_stopped),
    .seq_held         (seq_held),
    .period_count     (period_count)
  );

  // INPUT REGISTERS
  // The Jones outputs arrive from across the die, so the pair is registered
  // here before it reaches the macros or the requantization. Every step of
  // the read-modify-write runs one cycle after the pair is at the input.
  logic        pair_accumulated;
  logic        stage0_valid;
  logic [5:0]  stage0_chan;
  logic [31:0] stage0_x;
  logic [31:0] stage0_y;

  assign pair_accumulated = jon_valid && (jon_first ? accum_frame_next : accum_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= pair_accumulated;
    end
  end

  // The input registers load only while the gate is open, so that the
  // requantization and the products hold still through blanked and idle
  // frames. A pair is accumulated only within an accumulated frame or on a
  // frame's first pair, so the gate is open for every such pair, and its
  // enable comes from two flops. The registers keep no load condition of
  // their own, so that a change to the accumulate decision leaves them alone.
  logic stage0_enable;
  logic stage0_clk;

  assign stage0_enable = accum_enable || jon_first;

  pfb_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_enable),
    .test_enable (scan_en),
    .gclk        (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_chan <= jon_chan;
    stage0_x    <= jon_x;
    stage0_y    <= jon_y;
  end

  // STAGE 0: REQUANTIZATION AND FIRST READ
  // A pair of an accumulated frame reads row 2k in stage 0 and row 2k+1 in
  // stage 1, so port B is free from the third cycle after a period's last pair.
  logic [3:0] level_x_re;
  logic [3:0] level_x_im;
  logic [3:0] level_y_re;
  logic [3:0] level_y_im;

  pfb_corr_requant u_requant_x_re (
    .value (stage0_x[31:16]),
    .shift (shift_amount),
    .level (level_x_re)
  );

  pfb_corr_requant u_requant_x_im (
    .value (stage0_x[15:0]),
    .shift (shift_amount),
    .level (level_x_im)
  );

  pfb_corr_requant u_requant_y_re (
    .value (stage0_y[31:16]),
    .shift (shift_amount),
    .level (level_y_re)
  );

  pfb_corr_requant u_requant_y_im (
    .value (stage0_y[15:0]),
    .shift (shift_amount),
    .level (level_y_im)
  );

  // STAGE 1: PRODUCTS AND SECOND READ
  logic        stage1_valid;
  logic [5:0]  stage1_chan;
  logic [15:0] stage1_levels;
  logic [7:0]  product_xx;
  logic [7:0]  product_yy;
  logic [7:0]  product_xy_re;
  logic [7:0]  product_xy_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_chan   <= stage0_chan;
    stage1_levels <= {level_x_re, level_x_im, level_y_re, level_y_im};
  end

  pfb_corr_products u_products (
    .x_re  (stage1_levels[15:12]),
    .x_im  (stage1_levels[11:8]),
    .y_re  (stage1_levels[7:4]),
    .y_im  (stage1_levels[3:0]),
    .xx    (product_xx),
    .yy    (product_yy),
    .xy_re (product_xy_re),
    .xy_im (product_xy_im)
  );

  // ACCUMULATE ENABLE
  // Set at each frame boundary for the frame that starts there, and read by
  // stage 1, which a frame's first pair reaches two cycles after the boundary.
  // The sequencer counts only the frames that this register enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_enable <= 1'b0;
    end else if (frame_start) begin
      accum_enable <= accum_frame_next;
    end
  end

  // STAGE 2 AND 3: READ-MODIFY-WRITE
  // Stage 2 updates row 2k and stage 3 row 2k+1 of both macros. A period's
  // first accumulated frame writes its products, later frames add them with
  // the diode on and subtract them with it off.
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic [5:0]  stage2_chan;
  logic        stage2_replace;
  logic        stage2_subtract;
  logic [7:0]  stage2_yy;
  logic [7:0]  stage2_xy_im;
  logic [7:0]  operand_c0;
  logic [7:0]  operand_c1;
  logic [31:0] read_c0;
  logic [31:0] read_c1;
  logic [31:0] capture_c0;
  logic [31:0] capture_c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && accum_enable;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_chan     <= stage1_chan;
      stage2_replace  <= sums_fresh;
      stage2_subtract <= !diode_on;
      stage2_yy       <= product_yy;
      stage2_xy_im    <= product_xy_im;
    end
  end

  // The product for each update is selected a cycle ahead, row 2k's from
  // stage 1 and row 2k+1's from stage 2, so that the adders start from flops
  // and no valid bit drives their operand select. Pairs are at least two
  // clocks apart, so stage 1 is empty in the cycle after a pair leaves it.
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      operand_c0 <= product_xx;
      operand_c1 <= product_xy_re;
    end else begin
      operand_c0 <= stage2_yy;
      operand_c1 <= stage2_xy_im;
    end
  end

  // CLOCK GATE
  // The capture and write registers at the pins change only in the two cycles
  // after a port B read, which covers every accumulated pair. The enable is
  // set while rst_n is low, so that they settle through a reset as before.
  logic read_enable;
  logic read_last;
  logic pins_enable;
  logic pins_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last   <= 1'b1;
      pins_enable <= 1'b1;
    end else begin
      read_last   <= read_enable;
      pins_enable <= read_enable || read_last;
    end
  end

  pfb_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (pins_enable),
    .test_enable (scan_en),
    .gclk        (pins_clk)
  );

  // Read data is held by the macro until its next read, so the capture
  // registers at the pins load on every clock.
  always_ff @(posedge pins_clk) begin
    capture_c0 <= read_c0;
    capture_c1 <= read_c1;
  end

  function automatic logic [31:0] update(input logic [31:0] sum, input logic [7:0] product,
                                          input logic replace, input logic subtract);
    logic [31:0] operand;

    operand = 32'($signed(product));
    if (replace) begin
      return operand;
    end
    return subtract ? sum - operand : sum + operand;
  endfunction

  logic [31:0] write_c0;
  logic [31:0] write_c1;
  logic [5:0]  write_chan;

  always_ff @(posedge pins_clk) begin
    write_c0 <= update(capture_c0, operand_c0, stage2_replace, stage2_subtract);
    write_c1 <= update(capture_c1, operand_c1, stage2_replace, stage2_subtract);
    if (stage2_valid) begin
      write_chan <= stage2_chan;
    end
  end

  assign rmw_busy = stage0_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid;

  // SUM READS
  // The solver's read takes rows 2k and 2k+1 in two cycles and sees both three
  // cycles after its request. A register read waits for a free cycle on port B.
  logic       solver_second;
  logic [5:0] solver_chan;
  logic       solver_stage;
  logic       register_pending;
  logic [7:0] register_addr;
  logic       register_issue;
  logic       register_stage1;
  logic       register_stage2;
  logic       register_stage3;

  assign register_issue = register_pending && !stage0_valid && !stage1_valid
                       && !sum_rd_en && !solver_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_second    <= 1'b0;
      solver_stage     <= 1'b0;
      sum_rd_valid     <= 1'b0;
      register_pending <= 1'b0;
      register_stage1  <= 1'b0;
      register_stage2  <= 1'b0;
      register_stage3  <= 1'b0;
      sum_done         <= 1'b0;
    end else begin
      solver_second    <= sum_rd_en;
      solver_stage     <= solver_second;
      sum_rd_valid     <= solver_stage;
      register_pending <= sum_req || (register_pending && !register_issue);
      register_stage1  <= register_issue;
      register_stage2  <= register_stage1;
      register_stage3  <= register_stage2;
      sum_done         <= register_stage3;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_rd_en) begin
      solver_chan <= sum_rd_chan;
    end
    if (sum_req) begin
      register_addr <= sum_addr;
    end
  end

  // Row 2k moves on from the capture registers to the held pair, row 2k+1
  // stays in the capture registers.
  logic [31:0] held_c0;
  logic [31:0] held_c1;
  logic        held_enable;
  logic        held_clk;

  assign held_enable = solver_stage || register_stage2 || register_stage3;

  pfb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (solver_stage || register_stage2) begin
      held_c0 <= capture_c0;
      held_c1 <= capture_c1;
    end
  end

  assign sum_xx    = held_c0;
  assign sum_xy_re = held_c1;
  assign sum_yy    = capture_c0;
  assign sum_xy_im = capture_c1;

  // The register file lies across the die, so the selected sum is
  // registered here and the read completes a cycle later.
  always_ff @(posedge held_clk) begin
    if (register_stage3) begin
      sum_rdata <= register_addr[7] ? held_c1 : held_c0;
    end
  end

  // PORT B
  logic [6:0] read_addr;

  assign read_enable = stage0_valid || stage1_valid || sum_rd_en || solver_second || register_issue;

  always_comb begin
    if (stage0_valid) begin
      read_addr = {stage0_chan, 1'b0};
    end else if (stage1_valid) begin
      read_addr = {stage1_chan, 1'b1};
    end else if (sum_rd_en) begin
      read_addr = {sum_rd_chan, 1'b0};
    end else if (solver_second) begin
      read_addr = {solver_chan, 1'b1};
    end else begin
      read_addr = {register_addr[5:0], register_addr[6]};
    end
  end

  // MACROS
  logic       write_enable;
  logic [6:0] write_addr;

  assign write_enable = stage3_valid || stage4_valid;
  assign write_addr   = {write_chan, stage4_valid};

  pfb_sram_2p256x32 COR_C0 (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr ({1'b0, write_addr}),
    .wr_data (write_c0),
    .rd_en   (read_enable),
    .rd_addr ({1'b0, read_addr}),
    .rd_data (read_c0)
  );

  pfb_sram_2p256x32 COR_C1 (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr ({1'b0, write_addr}),
    .wr_data (write_c1),
    .rd_en   (read_enable),
    .rd_addr ({1'b0, read_addr}),
    .rd_data (read_c1)
  );

endmodule
