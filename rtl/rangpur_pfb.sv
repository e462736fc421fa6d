// Dual-polarization 64-channel polyphase channelizer with noise-diode calibration.
module rangpur_pfb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_frame,
  input  logic        in_flag,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_chan,
  output logic        out_frame,

  output logic        diode_on,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS = 3;

  // RESETS
  logic clk_rst_n;
  logic reg_rst_sync_n;

  pfb_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (clk_rst_n)
  );

  pfb_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // CONFIGURATION IN THE CLK DOMAIN
  logic        cfg_out_en;
  logic        cfg_corr_en;
  logic        cfg_solver_en;
  logic        cfg_hold;
  logic [7:0]  cfg_blank_frames;
  logic [15:0] cfg_accum_frames;
  logic [3:0]  cfg_req_shift;
  logic [3:0]  cfg_mu_shift;
  logic [30:0] cfg_solver_min;

  // SAMPLE PATH
  logic        clk_ready;
  logic        smp_valid;
  logic [15:0] smp_data;
  logic [6:0]  smp_pos;
  logic        smp_restart;
  logic        frame_error;

  logic        fir_valid;
  logic [31:0] fir_data;
  logic        fir_first;
  logic        fir_restart;

  logic        fft_valid;
  logic [31:0] fft_data;
  logic [5:0]  fft_chan;
  logic        fft_pol;
  logic        fft_first;

  logic        jon_valid;
  logic [31:0] jon_x;
  logic [31:0] jon_y;
  logic [5:0]  jon_chan;
  logic        jon_first;

  // BANK CONTROL AND ACCESS
  logic        sol_swap_req;
  logic        csr_swap_req;
  logic        active_bank;
  logic        swap_pending;
  logic        swap_done;
  logic        swap_from_csr;

  logic        row_rd_req;
  logic [5:0]  row_rd_chan;
  logic        row_rd_ack;
  logic [63:0] row_rd_x;
  logic [63:0] row_rd_y;
  logic        row_wr_en;
  logic [5:0]  row_wr_chan;
  logic [63:0] row_wr_x;
  logic [63:0] row_wr_y;

  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;

  // CORRELATOR AND SOLVER
  logic        period_done;
  logic        seq_stopped;
  logic        seq_held;
  logic [15:0] period_count;

  logic        sum_rd_en;
  logic [5:0]  sum_rd_chan;
  logic        sum_rd_valid;
  logic [31:0] sum_xx;
  logic [31:0] sum_yy;
  logic [31:0] sum_xy_re;
  logic [31:0] sum_xy_im;

  logic        sum_req;
  logic [7:0]  sum_addr;
  logic        sum_done;
  logic [31:0] sum_rdata;

  logic        sol_busy;
  logic [6:0]  skip_count;
  logic [6:0]  sat_count;
  logic        coef_saturated;
  logic [11:0] solve_latency;
  logic        deadline_miss;

  pfb_input u_input (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .ready       (clk_ready),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_frame    (in_frame),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_pos     (smp_pos),
    .smp_restart (smp_restart),
    .frame_error (frame_error)
  );

  pfb_fir #(.TAPS(TAPS)) u_fir (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_pos     (smp_pos),
    .smp_restart (smp_restart),
    .fir_valid   (fir_valid),
    .fir_data    (fir_data),
    .fir_first   (fir_first),
    .fir_restart (fir_restart)
  );

  pfb_fft u_fft (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .fir_valid   (fir_valid),
    .fir_data    (fir_data),
    .fir_first   (fir_first),
    .fir_restart (fir_restart),
    .fft_valid   (fft_valid),
    .fft_data    (fft_data),
    .fft_chan    (fft_chan),
    .fft_pol     (fft_pol),
    .fft_first   (fft_first)
  );

  pfb_jones u_jones (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .init_done     (clk_ready),
    .fft_valid     (fft_valid),
    .fft_data      (fft_data),
    .fft_chan      (fft_chan),
    .fft_pol       (fft_pol),
    .fft_first     (fft_first),
    .jon_valid     (jon_valid),
    .jon_x         (jon_x),
    .jon_y         (jon_y),
    .jon_chan      (jon_chan),
    .jon_first     (jon_first),
    .sol_swap_req  (sol_swap_req),
    .csr_swap_req  (csr_swap_req),
    .sol_busy      (sol_busy),
    .active_bank   (active_bank),
    .swap_pending  (swap_pending),
    .swap_done     (swap_done),
    .swap_from_csr (swap_from_csr),
    .row_rd_req    (row_rd_req),
    .row_rd_chan   (row_rd_chan),
    .row_rd_ack    (row_rd_ack),
    .row_rd_x      (row_rd_x),
    .row_rd_y      (row_rd_y),
    .row_wr_en     (row_wr_en),
    .row_wr_chan   (row_wr_chan),
    .row_wr_x      (row_wr_x),
    .row_wr_y      (row_wr_y),
    .coef_req      (coef_req),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata)
  );

  pfb_output u_output (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .out_en    (cfg_out_en),
    .jon_valid (jon_valid),
    .jon_x     (jon_x),
    .jon_y     (jon_y),
    .jon_chan  (jon_chan),
    .jon_first (jon_first),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_frame (out_frame)
  );

  pfb_corr u_corr (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .restart       (smp_restart),
    .corr_en       (cfg_corr_en),
    .solver_en     (cfg_solver_en),
    .hold          (cfg_hold),
    .blank_frames  (cfg_blank_frames),
    .accum_frames  (cfg_accum_frames),
    .req_shift     (cfg_req_shift),
    .jon_valid     (jon_valid),
    .jon_x         (jon_x),
    .jon_y         (jon_y),
    .jon_chan      (jon_chan),
    .jon_first     (jon_first),
    .sol_busy      (sol_busy),
    .swap_pending  (swap_pending),
    .swap_done     (swap_done),
    .swap_from_csr (swap_from_csr),
    .diode_on      (diode_on),
    .period_done   (period_done),
    .seq_stopped   (seq_stopped),
    .seq_held      (seq_held),
    .period_count  (period_count),
    .sum_rd_en     (sum_rd_en),
    .sum_rd_chan   (sum_rd_chan),
    .sum_rd_valid  (sum_rd_valid),
    .sum_xx        (sum_xx),
    .sum_yy        (sum_yy),
    .sum_xy_re     (sum_xy_re),
    .sum_xy_im     (sum_xy_im),
    .sum_req       (sum_req),
    .sum_addr      (sum_addr),
    .sum_done      (sum_done),
    .sum_rdata     (sum_rdata)
  );

  pfb_solver u_solver (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .start          (period_done),
    .solver_en      (cfg_solver_en),
    .mu_shift       (cfg_mu_shift),
    .solver_min     (cfg_solver_min),
    .busy           (sol_busy),
    .sum_rd_en      (sum_rd_en),
    .sum_rd_chan    (sum_rd_chan),
    .sum_rd_valid   (sum_rd_valid),
    .sum_xx         (sum_xx),
    .sum_yy         (sum_yy),
    .sum_xy_re      (sum_xy_re),
    .sum_xy_im      (sum_xy_im),
    .row_rd_req     (row_rd_req),
    .row_rd_chan    (row_rd_chan),
    .row_rd_ack     (row_rd_ack),
    .row_rd_x       (row_rd_x),
    .row_rd_y       (row_rd_y),
    .row_wr_en      (row_wr_en),
    .row_wr_chan    (row_wr_chan),
    .row_wr_x       (row_wr_x),
    .row_wr_y       (row_wr_y),
    .swap_req       (sol_swap_req),
    .swap_done      (swap_done),
    .swap_from_csr  (swap_from_csr),
    .skip_count     (skip_count),
    .sat_count      (sat_count),
    .coef_saturated (coef_saturated),
    .solve_latency  (solve_latency),
    .deadline_miss  (deadline_miss)
  );

  pfb_csr u_csr (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .clk_ready        (clk_ready),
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
    .swap_req         (csr_swap_req)
  );

  // Chains are stitched in the layout, so the RTL holds the scan outputs low.
  assign scan_out = 8'h00;

endmodule
