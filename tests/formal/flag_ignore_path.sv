module flag_ignore_path #(
  parameter bit REG_RESET_ONCE = 1'b0,   // reg_rst_n rises once and stays high
  parameter bit OUT_EN_IS_IGNORE = 1'b0  // CONTROL writes give bit 4 the value of bit 0
) (
  input  logic        tick,
  input  logic        clk_toggle,
  input  logic        reg_toggle,
  input  logic        clk_reset,
  input  logic        reg_reset,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,

  input  logic        pair_valid,
  input  logic        pair_first,

  output logic        apart_captured,
  output logic        apart_late,
  output logic        mixed
);

  // CLOCKS
  // Both clocks are flops on tick. reg_clk may toggle only after clk has
  // risen and fallen since its last edge, which every clk of at least twice
  // the rate of reg_clk does at 50% duty. It must toggle by the fourth rising
  // edge of clk, so that clk runs at most eight times as fast (5.6 at the
  // specified rates). Without that bound reg_clk could stop.
  logic       clk;
  logic       reg_clk;
  logic       clk_rose;
  logic       clk_fell;
  logic [2:0] clk_rises;
  logic       clk_rise;
  logic       clk_fall;
  logic       reg_edge;
  logic       reg_rise;
  logic       reg_fall;

  assign clk_rise = !clk && clk_toggle;
  assign clk_fall = clk && clk_toggle;
  assign reg_edge = (reg_toggle || clk_rises == 3'd4) && clk_rose && clk_fell;
  assign reg_rise = !reg_clk && reg_edge;
  assign reg_fall = reg_clk && reg_edge;

  always_ff @(posedge tick) begin
    if (clk_toggle) begin
      clk <= !clk;
    end
    if (reg_edge) begin
      reg_clk <= !reg_clk;
      clk_rose <= 1'b0;
      clk_fell <= 1'b0;
      clk_rises <= 3'd0;
    end else begin
      clk_rose <= clk_rose || clk_rise;
      clk_fell <= clk_fell || clk_fall;
      if (clk_rise) begin
        clk_rises <= clk_rises + 3'd1;
      end
    end
  end

  // RESETS
  // These are the resets behind the synchronizers. Both start asserted. Each
  // can fall at any tick, is held for at least four rising edges of its clock
  // and is released at a falling edge of that clock.
  logic       rst_n;
  logic       reg_rst_n;
  logic [2:0] clk_low_rises;
  logic [2:0] reg_low_rises;

  always_ff @(posedge tick) begin
    if (rst_n) begin
      clk_low_rises <= 3'd0;
    end else if (clk_rise && clk_low_rises != 3'd7) begin
      clk_low_rises <= clk_low_rises + 3'd1;
    end
    if (reg_rst_n) begin
      reg_low_rises <= 3'd0;
    end else if (reg_rise && reg_low_rises != 3'd7) begin
      reg_low_rises <= reg_low_rises + 3'd1;
    end

    if (rst_n && clk_reset) begin
      rst_n <= 1'b0;
    end else if (!rst_n && !clk_reset && clk_fall && clk_low_rises >= 3'd4) begin
      rst_n <= 1'b1;
    end
    if (reg_rst_n && reg_reset && !REG_RESET_ONCE) begin
      reg_rst_n <= 1'b0;
    end else if (!reg_rst_n && !reg_reset && reg_fall && reg_low_rises >= 3'd4) begin
      reg_rst_n <= 1'b1;
    end
  end

  // SAMPLE PATH TIMING
  // The identity load holds clk_ready low to edge 66 after the release, and
  // the first sample is taken on edge 66. Its frame reaches the correlator
  // 153 edges later, so no pair is taken before edge 219.
  logic [7:0] since_release;
  logic       clk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 8'd0;
    end else if (since_release != 8'd255) begin
      since_release <= since_release + 8'd1;
    end
  end

  assign clk_ready = since_release >= 8'd66;

  // REGISTER FILE
  logic [31:0] write_data;
  logic        cfg_out_en;
  logic        cfg_flag_ignore;

  assign write_data = OUT_EN_IS_IGNORE && csr_addr == 8'h02
                    ? {csr_wdata[31:5], csr_wdata[0], csr_wdata[3:0]} : csr_wdata;

  pfb_csr u_csr (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .csr_req            (csr_req),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (write_data),
    .csr_ack            (),
    .csr_rdata          (),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clk_ready          (clk_ready),
    .cfg_out_en         (cfg_out_en),
    .cfg_corr_en        (),
    .cfg_solver_en      (),
    .cfg_hold           (),
    .cfg_blank_frames   (),
    .cfg_accum_frames   (),
    .cfg_req_shift      (),
    .cfg_mu_shift       (),
    .cfg_solver_min     (),
    .cfg_flag_ignore    (cfg_flag_ignore),
    .frame_error        (1'b0),
    .flag_event         (1'b0),
    .flag_ignore_active (1'b0),
    .deadline_miss      (1'b0),
    .coef_saturated     (1'b0),
    .sol_busy           (1'b0),
    .active_bank        (1'b0),
    .seq_held           (1'b0),
    .seq_stopped        (1'b0),
    .swap_pending       (1'b0),
    .period_count       (16'h0),
    .skip_count         (7'h0),
    .sat_count          (7'h0),
    .solve_latency      (12'h0),
    .coef_req           (),
    .coef_we            (),
    .coef_addr          (),
    .coef_wdata         (),
    .coef_done          (1'b0),
    .coef_rdata         (32'h0),
    .sum_req            (),
    .sum_addr           (),
    .sum_done           (1'b0),
    .sum_rdata          (32'h0),
    .swap_req           ()
  );

  // CHANGED CLK SIDE
  // A second clk side, the changed one, sits beside the register file's own
  // on the same configuration crossing. Only its copy of FLAG_IGNORE is read.
  logic copy_changed;

  pfb_csr_clk_side_changed #(.CONFIG_RESET(67'h0)) u_changed (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clk_ready          (clk_ready),
    .access_req_sync    (1'b0),
    .access_we          (1'b0),
    .access_reg         (5'h0),
    .access_addr        (9'h0),
    .access_wdata       (32'h0),
    .access_ack         (),
    .access_rdata       (),
    .config_req_sync    (u_csr.config_req_sync),
    .config_word        (u_csr.config_word),
    .config_ack         (),
    .cfg_out_en         (),
    .cfg_corr_en        (),
    .cfg_solver_en      (),
    .cfg_hold           (),
    .cfg_blank_frames   (),
    .cfg_accum_frames   (),
    .cfg_req_shift      (),
    .cfg_mu_shift       (),
    .cfg_solver_min     (),
    .cfg_flag_ignore    (copy_changed),
    .frame_error        (1'b0),
    .flag_event         (1'b0),
    .flag_ignore_active (1'b0),
    .deadline_miss      (1'b0),
    .coef_saturated     (1'b0),
    .sol_busy           (1'b0),
    .active_bank        (1'b0),
    .seq_held           (1'b0),
    .seq_stopped        (1'b0),
    .swap_pending       (1'b0),
    .period_count       (16'h0),
    .skip_count         (7'h0),
    .sat_count          (7'h0),
    .solve_latency      (12'h0),
    .coef_req           (),
    .coef_we            (),
    .coef_addr          (),
    .coef_wdata         (),
    .coef_done          (1'b0),
    .coef_rdata         (32'h0),
    .sum_req            (),
    .sum_addr           (),
    .sum_done           (1'b0),
    .sum_rdata          (32'h0),
    .swap_req           ()
  );

  // COPIES APART
  // apart_captured compares the two copies from the first capture after
  // rst_n on, and apart_late from edge 218 on, whose value the first pair
  // reads.
  logic captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (u_csr.u_clk_side.config_take) begin
      captured <= 1'b1;
    end
  end

  assign apart_captured = captured && copy_changed != cfg_flag_ignore;
  assign apart_late     = since_release >= 8'd218 && copy_changed != cfg_flag_ignore;

  // SAME WORD AT A START EDGE
  // The output stage takes OUT_EN and the correlator takes the copy at the
  // same start edge, so with both bits written alike they must agree there.
  // Pairs are let in from the first capture after rst_n on.
  assign mixed = clk_rise && captured && pair_valid && pair_first && cfg_out_en != copy_changed;

endmodule
