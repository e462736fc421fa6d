module config_crossing #(
  parameter bit SLOW_CLK = 1'b0   // let clk run down to the rate of reg_clk
) (
  input  logic        tick,
  input  logic        clk_toggle,
  input  logic        reg_toggle,
  input  logic        release_clk,
  input  logic        release_reg,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,

  output logic        bad
);

  localparam logic [66:0] CONFIG_RESET = {31'd1, 4'd3, 4'd6, 16'd64, 8'd16, 4'd0};

  // CLOCKS AND RESETS
  // Both clocks are flops on tick that toggle when told. Between two edges of
  // reg_clk, clk must rise and fall at least once, which every clk of at least
  // twice the rate of reg_clk does at 50% duty. With SLOW_CLK, clk need only
  // rise once between two rising edges of reg_clk.
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic clk_rise;
  logic clk_fall;
  logic reg_rise;
  logic reg_edge;
  logic clk_rose;
  logic clk_fell;
  logic [2:0] clk_rises;
  logic [2:0] reg_rises;
  logic broken;
  logic ratio_ok;

  assign clk_rise = !clk && clk_toggle;
  assign clk_fall = clk && clk_toggle;
  assign reg_rise = !reg_clk && reg_toggle;
  assign reg_edge = reg_toggle;

  assign ratio_ok = SLOW_CLK ? (!reg_rise || clk_rose)
                             : (!reg_edge || (clk_rose && clk_fell));

  always_ff @(posedge tick) begin
    if (clk_toggle) begin
      clk <= !clk;
    end
    if (reg_toggle) begin
      reg_clk <= !reg_clk;
    end

    if (SLOW_CLK ? reg_rise : reg_edge) begin
      clk_rose <= 1'b0;
      clk_fell <= 1'b0;
    end else begin
      clk_rose <= clk_rose || clk_rise;
      clk_fell <= clk_fell || clk_fall;
    end

    if (clk_rise && clk_rises != 3'd7) begin
      clk_rises <= clk_rises + 3'd1;
    end
    if (reg_rise && reg_rises != 3'd7) begin
      reg_rises <= reg_rises + 3'd1;
    end

    // Each reset is held for at least four rising edges of its clock and
    // then released for good.
    if (release_clk && clk_rises >= 3'd4) begin
      rst_n <= 1'b1;
    end
    if (release_reg && reg_rises >= 3'd4) begin
      reg_rst_n <= 1'b1;
    end

    if (!ratio_ok) begin
      broken <= 1'b1;
    end
  end

  // REGISTER FILE AND CONFIGURATION CROSSING
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        access_req;
  logic        access_we;
  logic [4:0]  access_reg;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        config_req;
  logic        config_req_sync;
  logic [66:0] config_word;
  logic        config_ack;
  logic        config_ack_sync;
  logic        clk_ready_sync;
  logic [66:0] captured;

  pfb_csr_reg_side #(.CONFIG_RESET(CONFIG_RESET)) u_reg_side (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .access_req      (access_req),
    .access_we       (access_we),
    .access_reg      (access_reg),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ack_sync (1'b0),
    .access_rdata    (32'h0),
    .config_req      (config_req),
    .config_word     (config_word),
    .config_ack_sync (config_ack_sync),
    .clk_ready_sync  (clk_ready_sync)
  );

  pfb_sync u_config_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  pfb_sync u_clk_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (clk_ready_sync)
  );

  pfb_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  pfb_csr_clk_side #(.CONFIG_RESET(CONFIG_RESET)) u_clk_side (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .clk_ready        (rst_n),
    .access_req_sync  (1'b0),
    .access_we        (1'b0),
    .access_reg       (5'h0),
    .access_addr      (9'h0),
    .access_wdata     (32'h0),
    .access_ack       (),
    .access_rdata     (),
    .config_req_sync  (config_req_sync),
    .config_word      (config_word),
    .config_ack       (config_ack),
    .cfg_out_en       (captured[0]),
    .cfg_corr_en      (captured[1]),
    .cfg_solver_en    (captured[2]),
    .cfg_hold         (captured[3]),
    .cfg_blank_frames (captured[11:4]),
    .cfg_accum_frames (captured[27:12]),
    .cfg_req_shift    (captured[31:28]),
    .cfg_mu_shift     (captured[35:32]),
    .cfg_solver_min   (captured[66:36]),
    .frame_error      (1'b0),
    .deadline_miss    (1'b0),
    .coef_saturated   (1'b0),
    .sol_busy         (1'b0),
    .active_bank      (1'b0),
    .seq_held         (1'b0),
    .seq_stopped      (1'b0),
    .swap_pending     (1'b0),
    .period_count     (16'h0),
    .skip_count       (7'h0),
    .sat_count        (7'h0),
    .solve_latency    (12'h0),
    .coef_req         (),
    .coef_we          (),
    .coef_addr        (),
    .coef_wdata       (),
    .coef_done        (1'b0),
    .coef_rdata       (32'h0),
    .sum_req          (),
    .sum_addr         (),
    .sum_done         (1'b0),
    .sum_rdata        (32'h0),
    .swap_req         ()
  );

  // CHECKS
  // A word is taken at a rising edge of clk, and must not have changed since
  // the rising edge before it, nor change before the rising edge after it.
  // Once the handshake has run and is idle on both sides, the clk side must
  // hold the last word that the register side loaded.
  logic [66:0] word_before;
  logic        word_changed;
  logic        moved;
  logic        held;
  logic        started;
  logic        take;
  logic        idle;
  logic        early_change;
  logic        late_change;
  logic        lost_word;

  assign word_changed = config_word != word_before;
  assign take         = clk_rise && rst_n && config_req_sync && !config_ack;
  assign idle         = !config_req && !config_req_sync && !config_ack && !config_ack_sync;

  always_ff @(posedge tick) begin
    word_before <= config_word;
    moved       <= clk_rise ? 1'b0 : (moved || word_changed);
    held        <= take ? 1'b1 : (clk_rise ? 1'b0 : held);
    if (config_req) begin
      started <= 1'b1;
    end
  end

  assign early_change = take && (moved || word_changed);
  assign late_change  = held && word_changed;
  assign lost_word    = started && idle && rst_n && captured != config_word;

  assign bad = ratio_ok && !broken && (early_change || late_change || lost_word);

endmodule
