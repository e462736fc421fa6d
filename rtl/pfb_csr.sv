// Register port, register file and their crossings into the clk domain.
module pfb_csr (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_ready,

  output logic        cfg_out_en,
  output logic        cfg_corr_en,
  output logic        cfg_solver_en,
  output logic        cfg_hold,
  output logic [7:0]  cfg_blank_frames,
  output logic [15:0] cfg_accum_frames,
  output logic [3:0]  cfg_req_shift,
  output logic [3:0]  cfg_mu_shift,
  output logic [30:0] cfg_solver_min,

  input  logic        frame_error,
  input  logic        deadline_miss,
  input  logic        coef_saturated,
  input  logic        sol_busy,
  input  logic        active_bank,
  input  logic        seq_held,
  input  logic        seq_stopped,
  input  logic        swap_pending,
  input  logic [15:0] period_count,
  input  logic [6:0]  skip_count,
  input  logic [6:0]  sat_count,
  input  logic [11:0] solve_latency,

  output logic        coef_req,
  output logic        coef_we,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  output logic        sum_req,
  output logic [7:0]  sum_addr,
  input  logic        sum_done,
  input  logic [31:0] sum_rdata,

  output logic        swap_req
);

  // Configuration word, low bits first: CONTROL[3:0], BLANK_FRAMES, ACCUM_FRAMES, REQ_SHIFT,
  // MU_SHIFT, SOLVER_MIN.
  localparam logic [66:0] CONFIG_RESET = {31'd1, 4'd3, 4'd6, 16'd64, 8'd16, 4'd0};

  // CROSSING SIGNALS
  logic        access_req;       // reg_clk flop
  logic        access_req_sync;
  logic        access_we;        // held by reg_clk
  logic [4:0]  access_reg;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_ack;       // clk flop
  logic        access_ack_sync;
  logic [31:0] access_rdata;     // held by clk

  logic        config_req;       // reg_clk flop
  logic        config_req_sync;
  logic [66:0] config_word;      // held by reg_clk
  logic        config_ack;       // clk flop
  logic        config_ack_sync;

  logic        clk_ready_sync;

  // REG_CLK DOMAIN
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
    .access_ack_sync (access_ack_sync),
    .access_rdata    (access_rdata),
    .config_req      (config_req),
    .config_word     (config_word),
    .config_ack_sync (config_ack_sync),
    .clk_ready_sync  (clk_ready_sync)
  );

  pfb_sync u_access_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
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
    .d     (clk_ready),
    .q     (clk_ready_sync)
  );

  // CLK DOMAIN
  pfb_sync u_access_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (access_req_sync)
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
    .scan_en          (scan_en),
    .clk_ready        (clk_ready),
    .access_req_sync  (access_req_sync),
    .access_we        (access_we),
    .access_reg       (access_reg),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .config_req_sync  (config_req_sync),
    .config_word      (config_word),
    .config_ack       (config_ack),
    .cfg_out_en       (cfg_out_en),
    .cfg_corr_en      (cfg_corr_en),
    .cfg_solver_en    (cfg_solver_en),
    .cfg_hold         (cfg_hold),
    .cfg_blank_frames (cfg_blank_frames),
    .cfg_accum_frames (cfg_accum_frames),
    .cfg_req_shift    (cfg_req_shift),
    .cfg_mu_shift     (cfg_mu_shift),
    .cfg_solver_min   (cfg_solver_min),
    .frame_error      (frame_error),
    .deadline_miss    (deadline_miss),
    .coef_saturated   (coef_saturated),
    .sol_busy         (sol_busy),
    .active_bank      (active_bank),
    .seq_held         (seq_held),
    .seq_stopped      (seq_stopped),
    .swap_pending     (swap_pending),
    .period_count     (period_count),
    .skip_count       (skip_count),
    .sat_count        (sat_count),
    .solve_latency    (solve_latency),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .sum_req          (sum_req),
    .sum_addr         (sum_addr),
    .sum_done         (sum_done),
    .sum_rdata        (sum_rdata),
    .swap_req         (swap_req)
  );

endmodule
