// Configuration copy, status and register access service in the clk domain.
module pfb_csr_clk_side #(
  parameter logic [66:0] CONFIG_RESET = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_ready,

  input  logic        access_req_sync,
  input  logic        access_we,
  input  logic [4:0]  access_reg,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  input  logic        config_req_sync,
  input  logic [66:0] config_word,
  output logic        config_ack,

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

  localparam logic [4:0] REG_STATUS        = 5'h03;
  localparam logic [4:0] REG_PERIOD_COUNT  = 5'h0A;
  localparam logic [4:0] REG_SOLVE_COUNTS  = 5'h0B;
  localparam logic [4:0] REG_SOLVE_LATENCY = 5'h0C;
  localparam logic [4:0] REG_COEF_DATA     = 5'h11;
  localparam logic [4:0] REG_SUM_DATA      = 5'h13;
  localparam logic [4:0] REG_SWAP          = 5'h14;

  // CLOCK GATES
  // Both enables come from the synchronized request levels and the service
  // state, which are high in every cycle that can take a word. Both gates
  // also open while rst_n is low, so that their registers see clock edges
  // during a reset as they did before.
  logic serve_decide;
  logic serve_wait;
  logic reset_open;
  logic config_enable;
  logic config_clk;
  logic access_enable;
  logic access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  assign config_enable = config_req_sync || reset_open;

  pfb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  assign access_enable = access_req_sync || serve_decide || serve_wait || reset_open;

  pfb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // CONFIGURATION CAPTURE
  logic config_take;

  assign config_take = clk_ready && config_req_sync && !config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      {cfg_solver_min, cfg_mu_shift, cfg_req_shift, cfg_accum_frames, cfg_blank_frames,
       cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en} <= CONFIG_RESET;
    end else if (config_take) begin
      {cfg_solver_min, cfg_mu_shift, cfg_req_shift, cfg_accum_frames, cfg_blank_frames,
       cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en} <= config_word;
    end
  end

  // ACCESS SEQUENCE
  // take, decide, wait for the unit when one is asked, acknowledge
  logic access_take;

  assign access_take = clk_ready && access_req_sync && !serve_decide && !serve_wait && !access_ack;

  // REQUEST CAPTURE
  logic       request_we;
  logic [4:0] request_reg;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_we  <= 1'b0;
      request_reg <= 5'h0;
    end else if (access_take) begin
      request_we  <= access_we;
      request_reg <= access_reg;
    end
  end

  // Address and data are datapath and keep no reset.
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge access_clk) begin
    if (access_take) begin
      request_addr  <= access_addr;
      request_wdata <= access_wdata;
    end
  end

  assign coef_we    = request_we;
  assign coef_addr  = request_addr;
  assign coef_wdata = request_wdata;
  assign sum_addr   = request_addr[7:0];

  // PERMISSION
  logic is_status;
  logic is_coef;
  logic is_sum;
  logic is_swap;
  logic coef_refused;
  logic sum_refused;
  logic swap_refused;
  logic refused;
  logic coef_go;
  logic sum_go;
  logic swap_go;
  logic unit_go;

  assign is_status = request_reg == REG_STATUS;
  assign is_coef   = request_reg == REG_COEF_DATA;
  assign is_sum    = request_reg == REG_SUM_DATA;
  assign is_swap   = request_reg == REG_SWAP;

  assign coef_refused = is_coef && (sol_busy || (request_we && request_addr[8]));
  assign sum_refused  = is_sum && !(seq_stopped && !sol_busy);
  assign swap_refused = is_swap && request_wdata[0] && sol_busy;
  assign refused      = serve_decide && (coef_refused || sum_refused || swap_refused);

  assign coef_go = serve_decide && is_coef && !coef_refused;
  assign sum_go  = serve_decide && is_sum && !sum_refused;
  assign swap_go = serve_decide && is_swap && request_wdata[0] && !sol_busy;
  assign unit_go = coef_go || sum_go;

  // A request that falls during service was withdrawn by reg_rst_n. The service completes without
  // an acknowledge, so that a later request is never answered with this one's result.
  logic serve_end;
  logic serve_dropped;

  assign serve_end = (serve_decide && !unit_go) || (serve_wait && (coef_done || sum_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_decide  <= 1'b0;
      serve_wait    <= 1'b0;
      serve_dropped <= 1'b0;
      access_ack    <= 1'b0;
      coef_req      <= 1'b0;
      sum_req       <= 1'b0;
      swap_req      <= 1'b0;
    end else begin
      serve_decide <= access_take;
      coef_req     <= coef_go;
      sum_req      <= sum_go;
      swap_req     <= swap_go;

      if (unit_go) begin
        serve_wait <= 1'b1;
      end else if (coef_done || sum_done) begin
        serve_wait <= 1'b0;
      end

      if (serve_end) begin
        serve_dropped <= 1'b0;
      end else if ((serve_decide || serve_wait) && !access_req_sync) begin
        serve_dropped <= 1'b1;
      end

      if (serve_end && access_req_sync && !serve_dropped) begin
        access_ack <= 1'b1;
      end else if (!access_req_sync) begin
        access_ack <= 1'b0;
      end
    end
  end

  // STATUS
  logic       status_frame_error;
  logic       status_deadline_miss;
  logic       status_access_refused;
  logic       status_coef_saturated;
  logic       status_write;
  logic       clear_frame_error;
  logic       clear_deadline_miss;
  logic       clear_access_refused;
  logic       clear_coef_saturated;

  assign status_write         = serve_decide && is_status && request_we;
  assign clear_frame_error    = status_write && request_wdata[0];
  assign clear_deadline_miss  = status_write && request_wdata[1];
  assign clear_access_refused = status_write && request_wdata[3];
  assign clear_coef_saturated = status_write && request_wdata[4];

  // A sticky event in the cycle of its clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_frame_error    <= 1'b0;
      status_deadline_miss  <= 1'b0;
      status_access_refused <= 1'b0;
      status_coef_saturated <= 1'b0;
    end else begin
      status_frame_error    <= frame_error || (status_frame_error && !clear_frame_error);
      status_deadline_miss  <= deadline_miss || (status_deadline_miss && !clear_deadline_miss);
      status_access_refused <= refused || (status_access_refused && !clear_access_refused);
      status_coef_saturated <= coef_saturated || (status_coef_saturated && !clear_coef_saturated);
    end
  end

  // READ DATA
  // Bit 2 (RANGE_ERROR) is merged on the reg_clk side. Bit 5 is reserved and has no flop.
  logic [31:0] read_value;

  always_comb begin
    case (request_reg)
      REG_STATUS:        read_value = {12'h0, swap_pending, seq_held, active_bank, sol_busy, 10'h0,
                                       1'b0, status_coef_saturated, status_access_refused, 1'b0,
                                       status_deadline_miss, status_frame_error};
      REG_PERIOD_COUNT:  read_value = {16'h0, period_count};
      REG_SOLVE_COUNTS:  read_value = {9'h0, sat_count, 9'h0, skip_count};
      REG_SOLVE_LATENCY: read_value = {20'h0, solve_latency};
      default:           read_value = 32'h0;
    endcase
  end

  // No reset, so that a rst_n cannot change the word while the reg_clk side takes it.
  always_ff @(posedge access_clk) begin
    if (serve_decide && !unit_go) begin
      access_rdata <= read_value;
    end else if (serve_wait && coef_done) begin
      access_rdata <= coef_rdata;
    end else if (serve_wait && sum_done) begin
      access_rdata <= sum_rdata;
    end
  end

endmodule
