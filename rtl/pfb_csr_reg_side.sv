// Register port and register file in the reg_clk domain.
module pfb_csr_reg_side #(
  parameter logic [66:0] CONFIG_RESET = '0
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        access_req,
  output logic        access_we,
  output logic [4:0]  access_reg,
  output logic [8:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack_sync,
  input  logic [31:0] access_rdata,

  output logic        config_req,
  output logic [66:0] config_word,
  input  logic        config_ack_sync,

  input  logic        clk_ready_sync
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_VERSION       = 8'h01;
  localparam logic [7:0] ADDR_CONTROL       = 8'h02;
  localparam logic [7:0] ADDR_STATUS        = 8'h03;
  localparam logic [7:0] ADDR_RESET_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_BLANK_FRAMES  = 8'h05;
  localparam logic [7:0] ADDR_ACCUM_FRAMES  = 8'h06;
  localparam logic [7:0] ADDR_REQ_SHIFT     = 8'h07;
  localparam logic [7:0] ADDR_MU_SHIFT      = 8'h08;
  localparam logic [7:0] ADDR_SOLVER_MIN    = 8'h09;
  localparam logic [7:0] ADDR_PERIOD_COUNT  = 8'h0A;
  localparam logic [7:0] ADDR_SOLVE_COUNTS  = 8'h0B;
  localparam logic [7:0] ADDR_SOLVE_LATENCY = 8'h0C;
  localparam logic [7:0] ADDR_COEF_ADDR     = 8'h10;
  localparam logic [7:0] ADDR_COEF_DATA     = 8'h11;
  localparam logic [7:0] ADDR_SUM_ADDR      = 8'h12;
  localparam logic [7:0] ADDR_SUM_DATA      = 8'h13;
  localparam logic [7:0] ADDR_SWAP          = 8'h14;

  localparam logic [31:0] ID_VALUE      = 32'h5250_4642;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // REGISTER FILE
  logic [3:0]  control;
  logic [7:0]  blank_frames;
  logic [15:0] accum_frames;
  logic [3:0]  req_shift;
  logic [3:0]  mu_shift;
  logic [30:0] solver_min;
  logic [8:0]  coef_addr;
  logic [7:0]  sum_addr;
  logic        range_error;

  // ADDRESS DECODE
  logic clk_access;
  logic status_access;
  logic config_access;

  assign status_access = csr_addr == ADDR_STATUS;

  assign clk_access = status_access
                    | (csr_addr == ADDR_COEF_DATA)
                    | (!csr_we & ((csr_addr == ADDR_PERIOD_COUNT)
                                | (csr_addr == ADDR_SOLVE_COUNTS)
                                | (csr_addr == ADDR_SOLVE_LATENCY)
                                | (csr_addr == ADDR_SUM_DATA)))
                    | (csr_we & (csr_addr == ADDR_SWAP));

  assign config_access = (csr_addr == ADDR_CONTROL)
                       | (csr_addr == ADDR_BLANK_FRAMES)
                       | (csr_addr == ADDR_ACCUM_FRAMES)
                       | (csr_addr == ADDR_REQ_SHIFT)
                       | (csr_addr == ADDR_MU_SHIFT)
                       | (csr_addr == ADDR_SOLVER_MIN);

  // SYNCHRONIZER SETTLING
  // The synchronizers restart from 0 with this domain's reset, so their outputs are true samples of
  // the clk side only from the second edge after release. No handshake starts before that.
  logic [1:0] sync_valid;
  logic       handshake_ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      sync_valid <= 2'b00;
    end else begin
      sync_valid <= {sync_valid[0], 1'b1};
    end
  end

  assign handshake_ready = sync_valid[1];

  // PORT SEQUENCE
  logic port_idle;
  logic local_take;
  logic local_write;
  logic access_start;
  logic access_end;
  logic port_release;

  assign port_idle    = !csr_ack && !access_req;
  assign local_take   = port_idle && csr_req && !clk_access;
  assign local_write  = local_take && csr_we;
  assign access_start = port_idle && csr_req && clk_access && handshake_ready && !access_ack_sync;
  assign access_end   = access_req && access_ack_sync;
  assign port_release = csr_ack && !csr_req;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_ack    <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (local_take || access_end) begin
        csr_ack <= 1'b1;
      end else if (port_release) begin
        csr_ack <= 1'b0;
      end

      if (access_start) begin
        access_req <= 1'b1;
      end else if (access_end) begin
        access_req <= 1'b0;
      end
    end
  end

  // HELD ACCESS
  // No reset here, so that a reg_rst_n during an access cannot change what the clk side takes.
  always_ff @(posedge reg_clk) begin
    if (access_start) begin
      access_we    <= csr_we;
      access_reg   <= csr_addr[4:0];
      access_wdata <= csr_wdata;
      if (csr_addr == ADDR_SUM_DATA) begin
        access_addr <= {1'b0, sum_addr};
      end else begin
        access_addr <= coef_addr;
      end
    end
  end

  // READ DATA
  logic [31:0] local_rdata;
  logic [31:0] clk_rdata;

  always_comb begin
    case (csr_addr)
      ADDR_ID:           local_rdata = ID_VALUE;
      ADDR_VERSION:      local_rdata = VERSION_VALUE;
      ADDR_CONTROL:      local_rdata = {28'h0, control};
      ADDR_RESET_STATUS: local_rdata = {31'h0, !clk_ready_sync};
      ADDR_BLANK_FRAMES: local_rdata = {24'h0, blank_frames};
      ADDR_ACCUM_FRAMES: local_rdata = {16'h0, accum_frames};
      ADDR_REQ_SHIFT:    local_rdata = {28'h0, req_shift};
      ADDR_MU_SHIFT:     local_rdata = {28'h0, mu_shift};
      ADDR_SOLVER_MIN:   local_rdata = {1'b0, solver_min};
      ADDR_COEF_ADDR:    local_rdata = {23'h0, coef_addr};
      ADDR_SUM_ADDR:     local_rdata = {24'h0, sum_addr};
      default:           local_rdata = 32'h0;
    endcase
  end

  // RANGE_ERROR lives here, so a STATUS read merges it into the word from the clk side.
  logic status_range_error;

  assign status_range_error = range_error && (access_reg == ADDR_STATUS[4:0]);
  assign clk_rdata          = {access_rdata[31:3],
                                access_rdata[2] || status_range_error,
                                access_rdata[1:0]};

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_rdata <= 32'h0;
    end else if (local_take) begin
      csr_rdata <= csr_we ? 32'h0 : local_rdata;
    end else if (access_end) begin
      csr_rdata <= access_we ? 32'h0 : clk_rdata;
    end else if (port_release) begin
      csr_rdata <= 32'h0;
    end
  end

  // REGISTER WRITES
  logic blank_ok;
  logic accum_ok;
  logic mu_ok;
  logic range_fail;
  logic range_clear;

  assign blank_ok = csr_wdata[7:4] != 4'h0;
  assign accum_ok = csr_wdata[15:0] != 16'h0;
  assign mu_ok    = csr_wdata[3:0] != 4'h0;

  assign range_fail = local_write && (((csr_addr == ADDR_BLANK_FRAMES) && !blank_ok)
                                    || ((csr_addr == ADDR_ACCUM_FRAMES) && !accum_ok)
                                    || ((csr_addr == ADDR_MU_SHIFT) && !mu_ok));

  assign range_clear = access_end && access_we && (access_reg == ADDR_STATUS[4:0]) && access_wdata[2];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      control      <= CONFIG_RESET[3:0];
      blank_frames <= CONFIG_RESET[11:4];
      accum_frames <= CONFIG_RESET[27:12];
      req_shift    <= CONFIG_RESET[31:28];
      mu_shift     <= CONFIG_RESET[35:32];
      solver_min   <= CONFIG_RESET[66:36];
      coef_addr    <= 9'h0;
      sum_addr     <= 8'h0;
      range_error  <= 1'b0;
    end else begin
      if (local_write) begin
        case (csr_addr)
          ADDR_CONTROL:      control <= csr_wdata[3:0];
          ADDR_BLANK_FRAMES: begin
            if (blank_ok) begin
              blank_frames <= csr_wdata[7:0];
            end
          end
          ADDR_ACCUM_FRAMES: begin
            if (accum_ok) begin
              accum_frames <= csr_wdata[15:0];
            end
          end
          ADDR_REQ_SHIFT:    req_shift <= csr_wdata[3:0];
          ADDR_MU_SHIFT: begin
            if (mu_ok) begin
              mu_shift <= csr_wdata[3:0];
            end
          end
          ADDR_SOLVER_MIN:   solver_min <= csr_wdata[30:0];
          ADDR_COEF_ADDR:    coef_addr <= csr_wdata[8:0];
          ADDR_SUM_ADDR:     sum_addr <= csr_wdata[7:0];
          default:           ;
        endcase
      end

      if (range_fail) begin
        range_error <= 1'b1;
      end else if (range_clear) begin
        range_error <= 1'b0;
      end
    end
  end

  // CONFIGURATION UPDATE
  // A round is owed after every configuration write and while the clk domain is in reset or this
  // domain has just left reset. The held word is loaded only with the handshake idle on both
  // sides, and stays until the clk side has acknowledged it.
  logic config_stale;
  logic config_start;

  assign config_start = config_stale && !config_req && !config_ack_sync && handshake_ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      config_stale <= 1'b1;
      config_req   <= 1'b0;
    end else begin
      if ((local_write && config_access) || !clk_ready_sync) begin
        config_stale <= 1'b1;
      end else if (config_start) begin
        config_stale <= 1'b0;
      end

      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // No reset, for the same reason as the held access.
  always_ff @(posedge reg_clk) begin
    if (config_start) begin
      config_word <= {solver_min, mu_shift, req_shift, accum_frames, blank_frames, control};
    end
  end

endmodule
