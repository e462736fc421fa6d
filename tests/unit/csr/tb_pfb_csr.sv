// Unit testbench of pfb_csr with both clocks, both reset synchronizers and stand-ins for the units.
`timescale 1ns / 1fs

module tb_pfb_csr;

  // CLOCKS
  // +clk_period=NS runs the clk domain at another rate to show that the handshakes do not rely on
  // the clock ratio. The access and capture times are then scaled instead of held to the limits.
  localparam real CLK_NOMINAL = 7.1428;

  real clk_period = CLK_NOMINAL;
  int  scale      = 1;

  initial begin
    if ($value$plusargs("clk_period=%f", clk_period)) begin
      scale = int'($ceil(clk_period / CLK_NOMINAL));
    end
  end

  // reg_clk runs at 40 ns stretched by an irrational fraction ((sqrt(5) - 1) / 2000), so the phase
  // between the clocks drifts through every value instead of repeating every five cycles.
  real reg_period;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    reg_period = 40.0 * (1.0 + ($sqrt(5.0) - 1.0) / 2000.0);
  end

  initial begin
    #($urandom_range(0, 7142) / 1000.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #($urandom_range(0, 40000) / 1000.0);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // RESETS
  logic rst_n_port     = 1'b0;
  logic reg_rst_n_port = 1'b0;
  logic clk_rst_n;
  logic reg_rst_sync_n;

  pfb_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (clk_rst_n)
  );

  pfb_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  // Identity load stand-in: clk_ready is 1 from edge 68 after rst_n_port rises.
  logic [6:0] load_count;
  logic       clk_ready;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      load_count <= 7'd0;
    end else if (load_count != 7'd66) begin
      load_count <= load_count + 7'd1;
    end
  end

  assign clk_ready = load_count == 7'd66;

  // DEVICE UNDER TEST
  logic        csr_req   = 1'b0;
  logic        csr_we    = 1'b0;
  logic [7:0]  csr_addr  = 8'h00;
  logic [31:0] csr_wdata = 32'h0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        cfg_out_en;
  logic        cfg_corr_en;
  logic        cfg_solver_en;
  logic        cfg_hold;
  logic [7:0]  cfg_blank_frames;
  logic [15:0] cfg_accum_frames;
  logic [3:0]  cfg_req_shift;
  logic [3:0]  cfg_mu_shift;
  logic [30:0] cfg_solver_min;

  logic        frame_error;
  logic        deadline_miss;
  logic        coef_saturated;
  logic        sol_busy;
  logic        active_bank;
  logic        seq_held;
  logic        seq_stopped;
  logic        swap_pending;
  logic [15:0] period_count;
  logic [6:0]  skip_count;
  logic [6:0]  sat_count;
  logic [11:0] solve_latency;

  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        sum_req;
  logic [7:0]  sum_addr;
  logic        sum_done;
  logic [31:0] sum_rdata;
  logic        swap_req;

  pfb_csr dut (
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
    .swap_req         (swap_req)
  );

  // REGISTER MAP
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

  localparam logic [66:0] CONFIG_RESET = {31'd1, 4'd3, 4'd6, 16'd64, 8'd16, 4'd0};
  localparam logic [31:0] IDENTITY     = 32'h4000_0000;

  localparam int REG_LIMIT    = 3;
  localparam int CLK_LIMIT    = 16;
  localparam int CONFIG_LIMIT = 16;

  function automatic int clk_limit();
    return CLK_LIMIT * scale;
  endfunction

  function automatic int config_limit();
    return CONFIG_LIMIT * scale;
  endfunction

  function automatic bit is_clk_access(input bit we, input logic [7:0] addr);
    case (addr)
      ADDR_STATUS, ADDR_COEF_DATA: return 1'b1;
      ADDR_PERIOD_COUNT, ADDR_SOLVE_COUNTS, ADDR_SOLVE_LATENCY, ADDR_SUM_DATA: return !we;
      ADDR_SWAP: return we;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_writable(input logic [7:0] addr);
    case (addr)
      ADDR_CONTROL, ADDR_STATUS, ADDR_BLANK_FRAMES, ADDR_ACCUM_FRAMES, ADDR_REQ_SHIFT, ADDR_MU_SHIFT,
      ADDR_SOLVER_MIN, ADDR_COEF_ADDR, ADDR_COEF_DATA, ADDR_SUM_ADDR, ADDR_SWAP: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // ERRORS
  int    errors = 0;
  string test_name = "power_up";
  bit    checks_on = 1'b0;  // off until the first reset has cleared the random start state

  task automatic fail(input string message);
    if (!checks_on) return;
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endtask

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endtask

  // STAND-INS IN THE CLK DOMAIN
  // Targets set by the tests; the stand-in registers return to the reset state with clk_rst_n.
  logic        want_sol_busy     = 1'b0;
  logic        want_seq_stopped  = 1'b1;
  logic        want_seq_held     = 1'b0;
  logic [15:0] want_period_count = 16'h0;
  logic [6:0]  want_skip_count   = 7'h0;
  logic [6:0]  want_sat_count    = 7'h0;
  logic [11:0] want_latency      = 12'h0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sol_busy      <= 1'b0;
      seq_stopped   <= 1'b1;
      seq_held      <= 1'b0;
      period_count  <= 16'h0;
      skip_count    <= 7'h0;
      sat_count     <= 7'h0;
      solve_latency <= 12'h0;
    end else begin
      sol_busy      <= want_sol_busy;
      seq_stopped   <= want_seq_stopped;
      seq_held      <= want_seq_held;
      period_count  <= want_period_count;
      skip_count    <= want_skip_count;
      sat_count     <= want_sat_count;
      solve_latency <= want_latency;
    end
  end

  task automatic reset_targets();
    want_sol_busy     = 1'b0;
    want_seq_stopped  = 1'b1;
    want_seq_held     = 1'b0;
    want_period_count = 16'h0;
    want_skip_count   = 7'h0;
    want_sat_count    = 7'h0;
    want_latency      = 12'h0;
  endtask

  // Sticky events: a one-cycle pulse, or a pulse in the cycle in which the clk side applies a
  // STATUS clear (same_cycle selects the bits).
  logic [4:0] event_pulse = 5'h0;
  logic [4:0] same_cycle  = 5'h0;
  logic       clear_cycle;

  assign clear_cycle    = dut.u_clk_side.status_write;
  assign frame_error    = event_pulse[0] || (same_cycle[0] && clear_cycle);
  assign deadline_miss  = event_pulse[1] || (same_cycle[1] && clear_cycle);
  assign coef_saturated = event_pulse[4] || (same_cycle[4] && clear_cycle);

  task automatic pulse_events(input logic [4:0] bits);
    @(posedge clk);
    event_pulse <= bits;
    @(posedge clk);
    event_pulse <= 5'h0;
  endtask

  // Values seen by the clk side in the cycle before each unit request (its decision cycle).
  logic busy_before;
  logic stopped_before;

  always_ff @(posedge clk) begin
    busy_before    <= sol_busy;
    stopped_before <= seq_stopped;
  end

  // Jones stand-in: coefficient store by physical bank, register access, swap at a frame boundary.
  logic [31:0] coef_mem [0:511];
  logic        coef_busy;
  int          coef_wait;
  logic        coef_we_q;
  logic [8:0]  coef_addr_q;
  logic [31:0] coef_wdata_q;
  int          coef_reads  = 0;
  int          coef_writes = 0;
  int          swaps       = 0;
  int          frame_count;
  logic        frames_on = 1'b1;

  function automatic logic [31:0] identity_word(input int index);
    // index = {bank, row, col, chan}; J11 and J22 are 1.0, J12 and J21 are 0
    logic row;
    logic col;
    row = index[7];
    col = index[6];
    return (row == col) ? IDENTITY : 32'h0;
  endfunction

  function automatic int physical(input logic [8:0] addr, input logic bank);
    logic phys_bank;
    phys_bank = addr[8] ? bank : !bank;
    return {phys_bank, addr[7:0]};
  endfunction

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      for (int i = 0; i < 512; i++) begin
        coef_mem[i] <= identity_word(i);
      end
      coef_busy    <= 1'b0;
      coef_done    <= 1'b0;
      coef_rdata   <= 32'h0;
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
      frame_count  <= 0;
    end else begin
      coef_done <= 1'b0;
      if (coef_req) begin
        if (coef_busy) fail("coef_req while a coefficient access is outstanding");
        if (busy_before) fail("coef_req while the solver is busy");
        if (coef_we && coef_addr[8]) fail("coefficient write to the active bank reached the Jones stage");
        coef_busy    <= 1'b1;
        coef_wait    <= $urandom_range(0, 6);
        coef_we_q    <= coef_we;
        coef_addr_q  <= coef_addr;
        coef_wdata_q <= coef_wdata;
      end else if (coef_busy) begin
        if (coef_wait == 0) begin
          coef_busy <= 1'b0;
          coef_done <= 1'b1;
          if (coef_we_q) begin
            coef_mem[physical(coef_addr_q, active_bank)] <= coef_wdata_q;
            coef_writes <= coef_writes + 1;
            coef_rdata  <= 32'hDEAD_BEEF;
          end else begin
            coef_rdata <= coef_mem[physical(coef_addr_q, active_bank)];
            coef_reads <= coef_reads + 1;
          end
        end else begin
          coef_wait <= coef_wait - 1;
        end
      end

      if (swap_req) begin
        if (busy_before) fail("swap_req while the solver is busy");
        swap_pending <= 1'b1;
        swaps        <= swaps + 1;
      end

      // A frame boundary every 100 cycles, never during a coefficient access.
      frame_count <= (frame_count == 99) ? 0 : frame_count + 1;
      if ((frame_count == 99) && frames_on && swap_pending && !coef_busy && !coef_req) begin
        active_bank  <= !active_bank;
        swap_pending <= 1'b0;
      end
    end
  end

  // Correlator stand-in: sums are SRAM contents and keep no reset.
  logic [31:0] sum_mem [0:255];
  logic        sum_busy;
  int          sum_wait;
  logic [7:0]  sum_addr_q;
  int          sum_reads = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      sum_mem[i] = $urandom();
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sum_busy  <= 1'b0;
      sum_done  <= 1'b0;
      sum_rdata <= 32'h0;
    end else begin
      sum_done <= 1'b0;
      if (sum_req) begin
        if (sum_busy) fail("sum_req while a sum access is outstanding");
        if (!(stopped_before && !busy_before)) fail("sum_req while the sequencer runs or the solver is busy");
        sum_busy   <= 1'b1;
        sum_wait   <= $urandom_range(0, 6);
        sum_addr_q <= sum_addr;
      end else if (sum_busy) begin
        if (sum_wait == 0) begin
          sum_busy  <= 1'b0;
          sum_done  <= 1'b1;
          sum_rdata <= sum_mem[sum_addr_q];
          sum_reads <= sum_reads + 1;
        end else begin
          sum_wait <= sum_wait - 1;
        end
      end
    end
  end

  // Request pulses last one cycle.
  logic coef_req_q;
  logic sum_req_q;
  logic swap_req_q;

  always_ff @(posedge clk) begin
    coef_req_q <= coef_req;
    sum_req_q  <= sum_req;
    swap_req_q <= swap_req;
    if (coef_req && coef_req_q) fail("coef_req longer than one cycle");
    if (sum_req && sum_req_q) fail("sum_req longer than one cycle");
    if (swap_req && swap_req_q) fail("swap_req longer than one cycle");
  end

  // Accesses performed by the clk side (one decision cycle each).
  int decisions = 0;

  always @(posedge clk) begin
    if (dut.u_clk_side.serve_decide) begin
      decisions++;
    end
  end

  real clk_ready_rise_time = 0.0;

  always @(posedge clk_ready) begin
    clk_ready_rise_time = $realtime;
  end

  // REGISTER MODEL
  logic [3:0]  model_control;
  logic [7:0]  model_blank;
  logic [15:0] model_accum;
  logic [3:0]  model_req_shift;
  logic [3:0]  model_mu;
  logic [30:0] model_solver_min;
  logic [8:0]  model_coef_addr;
  logic [7:0]  model_sum_addr;
  logic        model_range_error;

  function automatic logic [66:0] model_config();
    return {model_solver_min, model_mu, model_req_shift, model_accum, model_blank, model_control};
  endfunction

  function automatic logic [66:0] cfg_word();
    return {cfg_solver_min, cfg_mu_shift, cfg_req_shift, cfg_accum_frames, cfg_blank_frames,
            cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en};
  endfunction

  task automatic model_reset();
    {model_solver_min, model_mu, model_req_shift, model_accum, model_blank, model_control} = CONFIG_RESET;
    model_coef_addr   = 9'h0;
    model_sum_addr    = 8'h0;
    model_range_error = 1'b0;
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] addr);
    case (addr)
      ADDR_ID:           return 32'h5250_4642;
      ADDR_VERSION:      return 32'h0001_0000;
      ADDR_CONTROL:      return {28'h0, model_control};
      ADDR_BLANK_FRAMES: return {24'h0, model_blank};
      ADDR_ACCUM_FRAMES: return {16'h0, model_accum};
      ADDR_REQ_SHIFT:    return {28'h0, model_req_shift};
      ADDR_MU_SHIFT:     return {28'h0, model_mu};
      ADDR_SOLVER_MIN:   return {1'b0, model_solver_min};
      ADDR_COEF_ADDR:    return {23'h0, model_coef_addr};
      ADDR_SUM_ADDR:     return {24'h0, model_sum_addr};
      default:           return 32'h0;
    endcase
  endfunction

  // CONFIGURATION LOG
  // Every value that the register file held since the last reg_clk reset, with the edge at which it
  // was acknowledged. The clk copy must always be one of them (never a mixture), and every entry
  // must be reached (or passed) within CONFIG_LIMIT reg_clk cycles.
  typedef struct {
    int          edge_index;
    logic [66:0] value;
  } config_entry_t;

  config_entry_t config_log [$];
  int            config_first_pending = 0;
  bit            config_seen [logic [66:0]];
  int            config_latency_max = 0;

  initial begin
    config_seen[CONFIG_RESET] = 1'b1;
  end

  task automatic config_log_push(input int edge_index);
    config_entry_t entry;
    entry.edge_index = edge_index;
    entry.value      = model_config();
    config_log.push_back(entry);
    config_seen[entry.value] = 1'b1;
  endtask

  task automatic config_log_restart(input int edge_index);
    config_log.delete();
    config_first_pending = 0;
    config_log_push(edge_index);
  endtask

  // PORT MONITOR
  int  reg_edge = 0;
  bit  reg_active_before = 1'b0;
  bit  req_before = 1'b0;
  bit  ack_before = 1'b0;
  int  access_state = 0;  // 0 idle, 1 waiting for csr_ack, 2 acknowledged
  int  access_start_edge;
  bit  access_clk;
  bit  access_clean;
  int  reg_access_max = 0;
  int  clk_access_max = 0;
  bit  clk_ready_seen = 1'b0;
  bit  config_checking = 1'b0;

  always @(posedge reg_clk) begin
    #(0.5);
    reg_edge++;

    // csr_rdata is 0 whenever csr_ack is low, and for writes
    if (!csr_ack && (csr_rdata != 32'h0)) fail("csr_rdata not 0 while csr_ack is low");
    if (csr_ack && csr_we && (csr_rdata != 32'h0)) fail("csr_rdata not 0 for a write");
    if (csr_ack && !ack_before && !req_before && !csr_req) fail("csr_ack rose without a request");
    if (!csr_ack && ack_before && csr_req && reg_rst_sync_n) fail("csr_ack fell while csr_req was high");

    // access start and time to acknowledge; the domain is active at an edge when its reset was
    // released before that edge
    if (!reg_rst_sync_n) begin
      access_state = 0;
    end
    if (access_state == 2 && !csr_ack) begin
      access_state = 0;
    end
    if (access_state == 0 && csr_req && reg_active_before) begin
      access_state      = 1;
      access_start_edge = reg_edge;
      access_clk        = is_clk_access(csr_we, csr_addr);
      access_clean      = clk_ready && rst_n_port;
    end
    if (!(clk_ready && rst_n_port)) access_clean = 1'b0;

    if (access_state == 1 && csr_ack) begin
      int cycles;
      cycles = reg_edge - access_start_edge + 1;
      if (!access_clk) begin
        if (cycles > reg_access_max) reg_access_max = cycles;
        if (cycles > REG_LIMIT) fail($sformatf("reg_clk register 0x%02h acknowledged after %0d cycles", csr_addr, cycles));
      end else if (access_clean) begin
        if (cycles > clk_access_max) clk_access_max = cycles;
        if (cycles > clk_limit()) fail($sformatf("clk register 0x%02h acknowledged after %0d cycles", csr_addr, cycles));
      end

      // register model, written at the acknowledge
      if (csr_we && !access_clk) begin
        model_write(csr_addr, csr_wdata);
      end
      if (csr_we && (csr_addr == ADDR_STATUS) && csr_wdata[2]) begin
        model_range_error = 1'b0;
      end
      access_state = 2;
    end

    // configuration capture deadline
    if (!clk_ready || !rst_n_port) begin
      clk_ready_seen = 1'b0;
    end else if (!clk_ready_seen) begin
      clk_ready_seen = 1'b1;
      if (config_checking) begin
        // leaving clk reset counts as a write of the current contents
        config_log_push(reg_edge);
        config_first_pending = config_log.size() - 1;
      end
    end
    if (config_checking && clk_ready_seen && reg_rst_sync_n) begin
      config_check(reg_edge);
    end

    reg_active_before = reg_rst_sync_n;
    req_before        = csr_req;
    ack_before        = csr_ack;
  end

  task automatic model_write(input logic [7:0] addr, input logic [31:0] wdata);
    bit config_changed;
    config_changed = 1'b1;
    case (addr)
      ADDR_CONTROL:      model_control = wdata[3:0];
      ADDR_BLANK_FRAMES: begin
        if (wdata[7:0] >= 16) model_blank = wdata[7:0];
        else model_range_error = 1'b1;
      end
      ADDR_ACCUM_FRAMES: begin
        if (wdata[15:0] != 0) model_accum = wdata[15:0];
        else model_range_error = 1'b1;
      end
      ADDR_REQ_SHIFT:    model_req_shift = wdata[3:0];
      ADDR_MU_SHIFT:     begin
        if (wdata[3:0] != 0) model_mu = wdata[3:0];
        else model_range_error = 1'b1;
      end
      ADDR_SOLVER_MIN:   model_solver_min = wdata[30:0];
      ADDR_COEF_ADDR:    begin
        model_coef_addr = wdata[8:0];
        config_changed  = 1'b0;
      end
      ADDR_SUM_ADDR:     begin
        model_sum_addr = wdata[7:0];
        config_changed = 1'b0;
      end
      default:           config_changed = 1'b0;
    endcase
    if (config_changed && config_checking) begin
      config_log_push(reg_edge);
    end
  endtask

  task automatic config_check(input int edge_index);
    logic [66:0] now_value;
    int          newest;
    now_value = cfg_word();
    if (!config_seen.exists(now_value)) begin
      fail($sformatf("clk copy 0x%017h is no value the register file held", now_value));
    end
    newest = -1;
    for (int i = config_log.size() - 1; i >= config_first_pending; i--) begin
      if (config_log[i].value == now_value) begin
        newest = i;
        break;
      end
    end
    if (newest >= 0) begin
      for (int i = config_first_pending; i <= newest; i++) begin
        int latency;
        latency = edge_index - config_log[i].edge_index;
        if (latency > config_latency_max) config_latency_max = latency;
      end
      config_first_pending = newest + 1;
    end
    if (config_first_pending < config_log.size()) begin
      if (edge_index - config_log[config_first_pending].edge_index > config_limit()) begin
        fail($sformatf("configuration 0x%017h written at edge %0d not captured after %0d cycles",
                       config_log[config_first_pending].value, config_log[config_first_pending].edge_index,
                       edge_index - config_log[config_first_pending].edge_index));
        config_first_pending++;
      end
    end
  endtask

  always @(negedge reg_rst_sync_n) begin
    model_reset();
  end

  always @(posedge reg_rst_sync_n) begin
    if (config_checking) begin
      #(0.6);
      config_log_restart(reg_edge);
    end
  end

  // HELD DATA STABILITY
  // A held word must not change within one period of the capturing clock around its capture.
  real config_change_time = -1000.0;
  real config_take_time   = -1000.0;
  real request_change_time = -1000.0;
  real request_take_time   = -1000.0;
  real rdata_change_time   = -1000.0;
  real rdata_take_time     = -1000.0;

  always @(dut.config_word) begin
    config_change_time = $realtime;
    if ($realtime - config_take_time < clk_period) fail("held configuration changed right after its capture");
  end

  always @(posedge clk) begin
    if (!clk_ready && (cfg_word() !== CONFIG_RESET)) fail("clk copy of the configuration left its reset state before the load ended");
    if (dut.u_clk_side.config_take) begin
      config_take_time = $realtime;
      if ($realtime - config_change_time < clk_period) fail("configuration captured within a clk period of a change");
    end
    if (dut.u_clk_side.access_take) begin
      request_take_time = $realtime;
      if ($realtime - request_change_time < clk_period) fail("access captured within a clk period of a change");
    end
  end

  always @(dut.access_we or dut.access_reg or dut.access_addr or dut.access_wdata) begin
    request_change_time = $realtime;
    if ($realtime - request_take_time < clk_period) fail("held access changed right after its capture");
  end

  always @(dut.access_rdata) begin
    rdata_change_time = $realtime;
    if ($realtime - rdata_take_time < reg_period) fail("held read data changed right after its capture");
  end

  always @(posedge reg_clk) begin
    if (dut.u_reg_side.access_end) begin
      rdata_take_time = $realtime;
      if ($realtime - rdata_change_time < reg_period) fail("read data captured within a reg_clk period of a change");
    end
  end

  // HOST
  task automatic host_step();
    @(posedge reg_clk);
    #(1.0);
  endtask

  real host_ack_time;
  bit  host_acked;
  bit  abort_ok = 1'b0;

  // One four-phase access. aborted is set when reg_rst_n_port falls before the acknowledge.
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit aborted);
    aborted    = 1'b0;
    rdata      = 32'h0;
    host_acked = 1'b0;
    host_step();
    while (csr_ack || !reg_rst_n_port) begin
      host_step();
    end
    csr_req   = 1'b1;
    csr_we    = we;
    csr_addr  = addr;
    csr_wdata = wdata;
    forever begin
      host_step();
      if (!reg_rst_n_port) begin
        aborted = 1'b1;
        break;
      end
      if (csr_ack) break;
    end
    host_ack_time = $realtime;
    host_acked    = 1'b1;
    if (!aborted) begin
      rdata = csr_rdata;
    end
    csr_req   = 1'b0;
    csr_we    = $urandom_range(0, 1);
    csr_addr  = $urandom();
    csr_wdata = $urandom();
    while (csr_ack && !aborted) begin
      host_step();
      if (!reg_rst_n_port) begin
        aborted = 1'b1;
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          aborted;
    access(1'b1, addr, wdata, rdata, aborted);
    if (aborted && !abort_ok) fail("write aborted");
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    bit aborted;
    access(1'b0, addr, 32'h0, rdata, aborted);
    if (aborted && !abort_ok) fail("read aborted");
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check32($sformatf("register 0x%02h", addr), rdata, want);
  endtask

  // RESET PULSES
  task automatic pulse_clk_reset(input int cycles);
    rst_n_port = 1'b0;
    #(cycles * clk_period);
    rst_n_port = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    reg_rst_n_port = 1'b0;
    #(cycles * reg_period);
    reg_rst_n_port = 1'b1;
  endtask

  task automatic wait_clk_ready();
    while (!clk_ready || !rst_n_port) begin
      @(posedge clk);
    end
    repeat (2) host_step();
  endtask

  task automatic wait_reg_cycles(input int cycles);
    repeat (cycles) host_step();
  endtask

  // Both domains from reset at their minimum length, with random start points.
  task automatic fresh_start(input string name);
    test_name = name;
    reset_targets();
    same_cycle = 5'h0;
    fork
      begin
        #($urandom_range(0, 40000) / 1000.0);
        pulse_clk_reset(4);
      end
      begin
        #($urandom_range(0, 40000) / 1000.0);
        pulse_reg_reset(4);
      end
    join
    wait_clk_ready();
    wait_reg_cycles(20);
    checks_on       = 1'b1;
    config_checking = 1'b1;
    config_log_restart(reg_edge);
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [31:0] rdata;
    fresh_start("reset_values");

    if (cfg_word() !== CONFIG_RESET) fail("clk copy of the configuration is not the reset value");
    expect_reg(ADDR_ID, 32'h5250_4642);
    expect_reg(ADDR_VERSION, 32'h0001_0000);
    expect_reg(ADDR_CONTROL, 32'h0);
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_RESET_STATUS, 32'h0);
    expect_reg(ADDR_BLANK_FRAMES, 32'd16);
    expect_reg(ADDR_ACCUM_FRAMES, 32'd64);
    expect_reg(ADDR_REQ_SHIFT, 32'd6);
    expect_reg(ADDR_MU_SHIFT, 32'd3);
    expect_reg(ADDR_SOLVER_MIN, 32'd1);
    expect_reg(ADDR_PERIOD_COUNT, 32'h0);
    expect_reg(ADDR_SOLVE_COUNTS, 32'h0);
    expect_reg(ADDR_SOLVE_LATENCY, 32'h0);
    expect_reg(ADDR_COEF_ADDR, 32'h0);
    expect_reg(ADDR_COEF_DATA, IDENTITY);
    expect_reg(ADDR_SUM_ADDR, 32'h0);
    expect_reg(ADDR_SUM_DATA, sum_mem[0]);
    expect_reg(ADDR_SWAP, 32'h0);

    // RESET_STATUS is 1 while the clk domain is in reset or loading, and right after reg_rst_n
    fork
      pulse_clk_reset(4);
    join_none
    wait_reg_cycles(4);
    expect_reg(ADDR_RESET_STATUS, 32'h1);
    wait_clk_ready();
    wait_reg_cycles(3);
    expect_reg(ADDR_RESET_STATUS, 32'h0);
    pulse_reg_reset(4);
    host_step();
    read_reg(ADDR_RESET_STATUS, rdata);
    check32("RESET_STATUS right after reg_rst_n", rdata, 32'h1);
    wait_reg_cycles(4);
    expect_reg(ADDR_RESET_STATUS, 32'h0);

    // unmapped addresses read 0 and ignore writes
    for (int addr = 0; addr < 256; addr++) begin
      if (addr > ADDR_SWAP || (addr >= 8'h0D && addr <= 8'h0F)) begin
        expect_reg(addr[7:0], 32'h0);
      end
    end
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    int          coef_before;
    int          decisions_before;
    fresh_start("read_write");

    repeat (40) begin
      value = $urandom();
      write_reg(ADDR_CONTROL, value);
      expect_reg(ADDR_CONTROL, {28'h0, value[3:0]});
      value = $urandom();
      value[7:4] = value[7:4] | 4'h1;
      write_reg(ADDR_BLANK_FRAMES, value);
      expect_reg(ADDR_BLANK_FRAMES, {24'h0, value[7:0]});
      value = $urandom() | 32'h1;
      write_reg(ADDR_ACCUM_FRAMES, value);
      expect_reg(ADDR_ACCUM_FRAMES, {16'h0, value[15:0]});
      value = $urandom();
      write_reg(ADDR_REQ_SHIFT, value);
      expect_reg(ADDR_REQ_SHIFT, {28'h0, value[3:0]});
      value = $urandom() | 32'h1;
      write_reg(ADDR_MU_SHIFT, value);
      expect_reg(ADDR_MU_SHIFT, {28'h0, value[3:0]});
      value = $urandom();
      write_reg(ADDR_SOLVER_MIN, value);
      expect_reg(ADDR_SOLVER_MIN, {1'b0, value[30:0]});
      value = $urandom();
      write_reg(ADDR_COEF_ADDR, value);
      expect_reg(ADDR_COEF_ADDR, {23'h0, value[8:0]});
      value = $urandom();
      write_reg(ADDR_SUM_ADDR, value);
      expect_reg(ADDR_SUM_ADDR, {24'h0, value[7:0]});
      wait_reg_cycles(config_limit());
      if (cfg_word() !== model_config()) fail("clk copy differs from the register file");
    end

    // writes to read-only and unmapped registers are ignored and never reach the clk side
    decisions_before = decisions;
    coef_before = coef_reads + coef_writes + sum_reads + swaps;
    for (int addr = 0; addr < 256; addr++) begin
      if (!is_writable(addr[7:0])) begin
        write_reg(addr[7:0], $urandom());
      end
    end
    if (decisions != decisions_before) fail("a read-only or unmapped write reached the clk side");
    if (coef_reads + coef_writes + sum_reads + swaps != coef_before) fail("a read-only write reached a unit");
    for (int addr = 0; addr < 8'h15; addr++) begin
      if (!is_clk_access(1'b0, addr[7:0]) && addr != ADDR_RESET_STATUS) begin
        expect_reg(addr[7:0], model_read(addr[7:0]));
      end
    end
  endtask

  task automatic test_range();
    logic [31:0] rdata;
    fresh_start("range");

    write_reg(ADDR_BLANK_FRAMES, 32'd16);
    write_reg(ADDR_ACCUM_FRAMES, 32'd1);
    write_reg(ADDR_MU_SHIFT, 32'd1);
    expect_reg(ADDR_STATUS, 32'h0);

    // each refused value leaves the register and sets RANGE_ERROR until a W1C of bit 2
    for (int value = 0; value < 16; value++) begin
      write_reg(ADDR_BLANK_FRAMES, value | 32'h0000_FF00);
      expect_reg(ADDR_BLANK_FRAMES, 32'd16);
      expect_reg(ADDR_STATUS, 32'h4);
      write_reg(ADDR_STATUS, 32'hFFFF_FFFB);
      expect_reg(ADDR_STATUS, 32'h4);
      write_reg(ADDR_STATUS, 32'h4);
      expect_reg(ADDR_STATUS, 32'h0);
    end
    write_reg(ADDR_BLANK_FRAMES, 32'd255);
    expect_reg(ADDR_BLANK_FRAMES, 32'd255);
    write_reg(ADDR_ACCUM_FRAMES, 32'hFFFF_0000);
    expect_reg(ADDR_ACCUM_FRAMES, 32'd1);
    expect_reg(ADDR_STATUS, 32'h4);
    write_reg(ADDR_STATUS, 32'h4);
    write_reg(ADDR_ACCUM_FRAMES, 32'd65535);
    expect_reg(ADDR_ACCUM_FRAMES, 32'd65535);
    write_reg(ADDR_MU_SHIFT, 32'hFFFF_FFF0);
    expect_reg(ADDR_MU_SHIFT, 32'd1);
    expect_reg(ADDR_STATUS, 32'h4);
    write_reg(ADDR_STATUS, 32'h4);
    write_reg(ADDR_MU_SHIFT, 32'd15);
    expect_reg(ADDR_MU_SHIFT, 32'd15);
    expect_reg(ADDR_STATUS, 32'h0);
    write_reg(ADDR_BLANK_FRAMES, 32'd15);
    wait_reg_cycles(config_limit());
    if (cfg_blank_frames !== 8'd255) fail("refused BLANK_FRAMES reached the clk side");
    read_reg(ADDR_STATUS, rdata);
    check32("STATUS after a refused write", rdata, 32'h4);
  endtask

  task automatic test_status();
    logic [31:0] rdata;
    logic [4:0]  bits [4];
    fresh_start("status");
    bits = '{5'h01, 5'h02, 5'h08, 5'h10};

    // sticky set, clear by W1C of that bit only, event in the clear cycle wins
    pulse_events(5'h13);
    wait_reg_cycles(2);
    expect_reg(ADDR_STATUS, 32'h13);
    write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h13);
    write_reg(ADDR_STATUS, 32'h01);
    expect_reg(ADDR_STATUS, 32'h12);
    write_reg(ADDR_STATUS, 32'h02);
    expect_reg(ADDR_STATUS, 32'h10);
    write_reg(ADDR_STATUS, 32'h10);
    expect_reg(ADDR_STATUS, 32'h00);

    foreach (bits[i]) begin
      if (bits[i] == 5'h08) continue;
      pulse_events(bits[i]);
      wait_reg_cycles(2);
      same_cycle = bits[i];
      write_reg(ADDR_STATUS, {27'h0, bits[i]});
      same_cycle = 5'h0;
      expect_reg(ADDR_STATUS, {27'h0, bits[i]});
      write_reg(ADDR_STATUS, {27'h0, bits[i]});
      expect_reg(ADDR_STATUS, 32'h0);
      // an event in the clear cycle sets the bit even when it was clear
      same_cycle = bits[i];
      write_reg(ADDR_STATUS, 32'h3F);
      same_cycle = 5'h0;
      expect_reg(ADDR_STATUS, {27'h0, bits[i]});
      write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_reg(ADDR_STATUS, 32'h0);
    end

    // ACCESS_REFUSED from a refused access, cleared alone
    want_seq_stopped = 1'b0;
    wait_reg_cycles(2);
    expect_reg(ADDR_SUM_DATA, 32'h0);
    expect_reg(ADDR_STATUS, 32'h08);
    write_reg(ADDR_STATUS, 32'h37);
    expect_reg(ADDR_STATUS, 32'h08);
    write_reg(ADDR_STATUS, 32'h08);
    expect_reg(ADDR_STATUS, 32'h00);
    want_seq_stopped = 1'b1;

    // reserved bit 5 stays 0 whatever is written; fields outside bits [5:0] and [19:16] read 0
    pulse_events(5'h13);
    write_reg(ADDR_STATUS, 32'hFFFF_FFC0);
    read_reg(ADDR_STATUS, rdata);
    check32("STATUS with reserved bit written", rdata, 32'h13);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);

    // live bits, with the bank and the pending flag set through the Jones stand-in
    for (int k = 0; k < 16; k++) begin
      want_sol_busy = 1'b0;
      frames_on     = 1'b1;
      wait_reg_cycles(1);
      while (swap_pending) host_step();
      if (active_bank != k[1]) begin
        write_reg(ADDR_SWAP, 32'h1);
        while (swap_pending) host_step();
      end
      if (k[3]) begin
        frames_on = 1'b0;
        write_reg(ADDR_SWAP, 32'h1);
      end
      want_sol_busy = k[0];
      want_seq_held = k[2];
      wait_reg_cycles(1);
      read_reg(ADDR_STATUS, rdata);
      check32("STATUS live bits", rdata, {12'h0, k[3:0], 16'h0});
    end
    want_sol_busy = 1'b0;
    want_seq_held = 1'b0;
    frames_on     = 1'b1;
  endtask

  task automatic test_counters();
    logic [31:0] rdata;
    fresh_start("counters");
    repeat (20) begin
      want_period_count = $urandom();
      want_skip_count   = $urandom();
      want_sat_count    = $urandom();
      want_latency      = $urandom();
      wait_reg_cycles(1);
      expect_reg(ADDR_PERIOD_COUNT, {16'h0, want_period_count});
      expect_reg(ADDR_SOLVE_COUNTS, {9'h0, want_sat_count, 9'h0, want_skip_count});
      expect_reg(ADDR_SOLVE_LATENCY, {20'h0, want_latency});
      write_reg(ADDR_PERIOD_COUNT, 32'hFFFF_FFFF);
      write_reg(ADDR_SOLVE_COUNTS, 32'hFFFF_FFFF);
      write_reg(ADDR_SOLVE_LATENCY, 32'hFFFF_FFFF);
      write_reg(ADDR_SUM_DATA, 32'hFFFF_FFFF);
      expect_reg(ADDR_PERIOD_COUNT, {16'h0, want_period_count});
    end
  endtask

  task automatic test_coefficients();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [8:0]  addr;
    int          writes_before;
    int          reads_before;
    int          swaps_before;
    fresh_start("coefficients");

    // shadow writes leave the rest of the row, reads by role
    repeat (60) begin
      addr  = $urandom();
      addr[8] = 1'b0;
      value = $urandom();
      write_reg(ADDR_COEF_ADDR, {23'h0, addr});
      write_reg(ADDR_COEF_DATA, value);
      expect_reg(ADDR_COEF_DATA, value);
      if (coef_mem[physical(addr, active_bank)] !== value) fail("shadow write missed the stand-in");
      write_reg(ADDR_COEF_ADDR, {23'h0, 1'b1, addr[7:0]});
      expect_reg(ADDR_COEF_DATA, coef_mem[physical({1'b1, addr[7:0]}, active_bank)]);
    end

    // a swap makes the shadow bank active: the written word is now read with the bank bit set
    addr  = 9'h0A5;
    value = 32'h1234_5678;
    write_reg(ADDR_COEF_ADDR, {23'h0, addr});
    write_reg(ADDR_COEF_DATA, value);
    swaps_before = swaps;
    write_reg(ADDR_SWAP, 32'h0000_0002);
    if (swaps != swaps_before) fail("SWAP without bit 0 requested a swap");
    write_reg(ADDR_SWAP, 32'h1);
    wait_reg_cycles(2);
    if (swaps != swaps_before + 1) fail("SWAP did not request exactly one swap");
    while (swap_pending) host_step();
    write_reg(ADDR_COEF_ADDR, {23'h0, 1'b1, addr[7:0]});
    expect_reg(ADDR_COEF_DATA, value);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0010, 16'h0});

    // refusals: write with the bank bit, any coefficient access and a swap while the solver is busy
    writes_before = coef_writes;
    reads_before  = coef_reads;
    swaps_before  = swaps;
    write_reg(ADDR_COEF_ADDR, {23'h0, 9'h1C3});
    write_reg(ADDR_COEF_DATA, 32'hCAFE_0001);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0010, 16'h0008});
    write_reg(ADDR_STATUS, 32'h8);
    want_sol_busy = 1'b1;
    wait_reg_cycles(1);
    write_reg(ADDR_COEF_ADDR, {23'h0, 9'h0C3});
    write_reg(ADDR_COEF_DATA, 32'hCAFE_0002);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0011, 16'h0008});
    write_reg(ADDR_STATUS, 32'h8);
    expect_reg(ADDR_COEF_DATA, 32'h0);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0011, 16'h0008});
    write_reg(ADDR_STATUS, 32'h8);
    write_reg(ADDR_COEF_ADDR, {23'h0, 9'h1C3});
    expect_reg(ADDR_COEF_DATA, 32'h0);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0011, 16'h0008});
    write_reg(ADDR_STATUS, 32'h8);
    write_reg(ADDR_SWAP, 32'h1);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0011, 16'h0008});
    write_reg(ADDR_STATUS, 32'h8);
    want_sol_busy = 1'b0;
    wait_reg_cycles(1);
    if (coef_writes != writes_before || coef_reads != reads_before || swaps != swaps_before) begin
      fail("a refused access reached the Jones stage");
    end
    write_reg(ADDR_COEF_ADDR, {23'h0, 9'h0C3});
    expect_reg(ADDR_COEF_DATA, coef_mem[physical(9'h0C3, active_bank)]);
    expect_reg(ADDR_STATUS, {12'h0, 4'b0010, 16'h0000});
  endtask

  task automatic test_sums();
    int reads_before;
    fresh_start("sums");

    for (int i = 0; i < 256; i += 7) begin
      write_reg(ADDR_SUM_ADDR, i);
      expect_reg(ADDR_SUM_DATA, sum_mem[i]);
    end
    expect_reg(ADDR_STATUS, 32'h0);

    // refused while the sequencer runs, and while the solver is busy after CORR_EN was cleared
    reads_before = sum_reads;
    want_seq_stopped = 1'b0;
    wait_reg_cycles(1);
    expect_reg(ADDR_SUM_DATA, 32'h0);
    expect_reg(ADDR_STATUS, 32'h8);
    write_reg(ADDR_STATUS, 32'h8);
    want_seq_stopped = 1'b1;
    want_sol_busy    = 1'b1;
    wait_reg_cycles(1);
    expect_reg(ADDR_SUM_DATA, 32'h0);
    expect_reg(ADDR_STATUS, 32'h0001_0008);
    write_reg(ADDR_STATUS, 32'h8);
    want_sol_busy = 1'b0;
    want_seq_held = 1'b1;
    wait_reg_cycles(1);
    if (sum_reads != reads_before) fail("a refused sum access reached the correlator");
    write_reg(ADDR_SUM_ADDR, 32'hC5);
    expect_reg(ADDR_SUM_DATA, sum_mem[8'hC5]);
    expect_reg(ADDR_STATUS, 32'h0004_0000);
    want_seq_held = 1'b0;
  endtask

  // A random configuration value, mostly in range.
  task automatic random_config_write();
    logic [7:0]  addr;
    logic [31:0] value;
    case ($urandom_range(0, 5))
      0: addr = ADDR_CONTROL;
      1: addr = ADDR_BLANK_FRAMES;
      2: addr = ADDR_ACCUM_FRAMES;
      3: addr = ADDR_REQ_SHIFT;
      4: addr = ADDR_MU_SHIFT;
      default: addr = ADDR_SOLVER_MIN;
    endcase
    value = $urandom();
    if ($urandom_range(0, 15) == 0) value = 32'h0;
    write_reg(addr, value);
  endtask

  task automatic test_config_stress();
    fresh_start("config_stress");
    repeat (400) begin
      random_config_write();
      if ($urandom_range(0, 7) == 0) wait_reg_cycles($urandom_range(1, 20));
    end
    wait_reg_cycles(config_limit() + 1);
    if (cfg_word() !== model_config()) fail("clk copy differs from the register file after the writes");
  endtask

  // One clk-domain access of a random kind, with what a completed access must show.
  typedef enum int {KIND_STATUS_READ, KIND_STATUS_CLEAR, KIND_PERIOD, KIND_COEF_READ, KIND_COEF_WRITE,
                    KIND_SUM_READ, KIND_SWAP} kind_t;

  task automatic kind_access(input kind_t kind, input logic [31:0] wdata, output bit we, output logic [7:0] addr);
    we = (kind == KIND_STATUS_CLEAR) || (kind == KIND_COEF_WRITE) || (kind == KIND_SWAP);
    case (kind)
      KIND_STATUS_READ, KIND_STATUS_CLEAR: addr = ADDR_STATUS;
      KIND_PERIOD:                         addr = ADDR_PERIOD_COUNT;
      KIND_COEF_READ, KIND_COEF_WRITE:     addr = ADDR_COEF_DATA;
      KIND_SUM_READ:                       addr = ADDR_SUM_DATA;
      default:                             addr = ADDR_SWAP;
    endcase
  endtask

  function automatic int effects();
    return coef_reads + coef_writes + sum_reads + swaps;
  endfunction

  task automatic test_clk_reset_mid_access();
    kind_t       kind;
    bit          we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          aborted;
    real         delay;
    real         ready_time;
    real         reset_time;
    real         window = 0.0;
    bit          in_flight;
    bit          ack_at_reset;
    int          decisions_at_ready;
    int          effects_at_ready;
    int          redone = 0;
    int          finished = 0;
    fresh_start("reset_clk");
    write_reg(ADDR_CONTROL, 32'hF);
    write_reg(ADDR_BLANK_FRAMES, 32'd200);
    write_reg(ADDR_SOLVER_MIN, 32'h1234_5678);
    write_reg(ADDR_COEF_ADDR, 32'h0C5);
    write_reg(ADDR_SUM_ADDR, 32'h33);

    repeat (300) begin
      kind  = kind_t'($urandom_range(0, 6));
      wdata = (kind == KIND_SWAP) ? 32'h1 : $urandom();
      kind_access(kind, wdata, we, addr);
      want_period_count = 16'hA5A5;
      pulse_events(5'h01);
      wait_reg_cycles(2);
      delay = $urandom_range(0, 10000) / 1000.0 * reg_period * scale;
      fork
        begin
          access(we, addr, wdata, rdata, aborted);
        end
        begin
          #(1.5 + delay);
          in_flight    = !host_acked;
          reset_time   = $realtime;
          ack_at_reset = dut.u_clk_side.access_ack;
          fork
            pulse_clk_reset(4);
          join_none
          want_period_count = 16'h0;
          @(posedge clk_ready);
          ready_time         = $realtime;
          decisions_at_ready = decisions;
          effects_at_ready   = effects();
        end
      join
      while (!clk_ready) @(posedge clk);
      if (aborted) fail("host access aborted");
      if (!in_flight) begin
        if (decisions != decisions_at_ready) fail("an access completed before rst_n was served again");
      end else begin
        if (host_ack_time < ready_time) begin
          // acknowledged by the clk side before the reset: complete, and not served again
          finished++;
          if ((host_ack_time - reset_time) / reg_period > window) window = (host_ack_time - reset_time) / reg_period;
          if (!ack_at_reset) fail("access acknowledged during clk reset without a clk-side acknowledge");
          if (decisions != decisions_at_ready) fail("access completed before the reset was served again");
        end else begin
          redone++;
          if (decisions - decisions_at_ready != 1) begin
            fail($sformatf("access waiting across rst_n served %0d times after the load", decisions - decisions_at_ready));
          end
          case (kind)
            KIND_STATUS_READ: check32("STATUS read on the reset state", rdata, 32'h0);
            KIND_PERIOD:      check32("PERIOD_COUNT read on the reset state", rdata, 32'h0);
            KIND_COEF_READ:   check32("coefficient read on the reset state", rdata, identity_word(9'h0C5));
            KIND_SUM_READ:    check32("sum read on the reset state", rdata, sum_mem[8'h33]);
            KIND_COEF_WRITE:  begin
              if (coef_mem[physical(9'h0C5, 1'b0)] !== wdata) fail("coefficient write not applied after the load");
              if (effects() - effects_at_ready != 1) fail("coefficient write not performed exactly once");
            end
            KIND_SWAP:        begin
              if (effects() - effects_at_ready != 1) fail("swap not requested exactly once");
            end
            default:          ;
          endcase
        end
      end
      reset_targets();
      wait_reg_cycles(config_limit() + 2);
      if (cfg_word() !== model_config()) fail("configuration not captured again after rst_n");
      expect_reg(ADDR_CONTROL, 32'hF);
      write_reg(ADDR_STATUS, 32'hFF);
    end
    $display("  reset_clk: %0d accesses served again after the load, %0d completed before the reset", redone, finished);
    $display("FIGURE reset_clk_ack_window_cycles %0.2f", window);
  endtask

  task automatic test_reg_reset_mid_access();
    kind_t       kind;
    bit          we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          aborted;
    real         delay;
    int          decisions_before;
    int          effects_before;
    bit          raised;
    int          extra;
    int          performed = 0;
    int          dropped = 0;
    int          after = 0;
    fresh_start("reset_reg");
    abort_ok        = 1'b1;

    repeat (300) begin
      write_reg(ADDR_CONTROL, 32'h5);
      write_reg(ADDR_COEF_ADDR, 32'h041);
      write_reg(ADDR_SUM_ADDR, 32'h10);
      kind  = kind_t'($urandom_range(0, 6));
      wdata = (kind == KIND_SWAP) ? 32'h1 : $urandom();
      kind_access(kind, wdata, we, addr);
      decisions_before = decisions;
      effects_before   = effects();
      delay = $urandom_range(0, 8000) / 1000.0 * reg_period * scale;
      fork
        begin
          access(we, addr, wdata, rdata, aborted);
        end
        begin
          #(1.5 + delay);
          raised = csr_req && !host_acked;
          pulse_reg_reset(4);
        end
      join

      // A request right after the reset must be answered by its own result, even while the clk
      // side still serves the interrupted one.
      extra = $urandom_range(0, 1);
      if (extra) begin
        read_reg(ADDR_STATUS, rdata);
        if ((rdata & 32'hFFF0_FFFF) != 32'h0) fail($sformatf("STATUS right after reg_rst_n read 0x%08h", rdata));
      end

      wait_reg_cycles(20 * scale);
      if (csr_ack) fail("csr_ack high after reg_rst_n");
      if (dut.access_req || dut.access_ack || dut.access_ack_sync || dut.access_req_sync) fail("access handshake not idle after reg_rst_n");
      if (dut.config_req || dut.config_ack) fail("configuration handshake not idle after reg_rst_n");
      if (decisions - decisions_before - extra > 1) begin
        fail($sformatf("access performed %0d times around reg_rst_n", decisions - decisions_before - extra));
      end
      if (effects() - effects_before > 1) fail("unit request repeated around reg_rst_n");
      if (!raised) after++;
      else if (decisions - extra != decisions_before) performed++;
      else dropped++;
      if (cfg_word() !== CONFIG_RESET) fail("clk copy did not return to the reset values after reg_rst_n");
      expect_reg(ADDR_CONTROL, 32'h0);
      expect_reg(ADDR_COEF_ADDR, 32'h0);
      // a write taken before the reset used 0x041, one taken after it the reset value 0
      if (kind == KIND_COEF_WRITE && decisions - extra != decisions_before) begin
        if (coef_wdata_q !== wdata) fail("coefficient write carried other data");
        if (coef_addr_q !== 9'h041 && coef_addr_q !== 9'h000) fail("coefficient write went to a mixed address");
        write_reg(ADDR_COEF_ADDR, {23'h0, coef_addr_q});
        expect_reg(ADDR_COEF_DATA, wdata);
      end else begin
        write_reg(ADDR_COEF_ADDR, 32'h041);
        expect_reg(ADDR_COEF_DATA, coef_mem[physical(9'h041, active_bank)]);
      end
      write_reg(ADDR_STATUS, 32'hFF);
      while (swap_pending) host_step();
    end
    $display("  reset_reg: %0d interrupted accesses performed once, %0d not performed, %0d others", performed, dropped, after);
    abort_ok        = 1'b0;
  endtask

  task automatic test_first_cycle();
    logic [31:0] rdata;
    bit          aborted;
    int          decisions_before;
    fresh_start("first_cycle");

    repeat (20) begin
      // reg_clk domain: a request raised in the first cycle after reg_rst_n rises
      write_reg(ADDR_CONTROL, 32'h3);
      @(posedge reg_clk);
      #($urandom_range(1000, 30000) / 1000.0);
      pulse_reg_reset(4);
      fork
        begin
          access(1'b0, ADDR_ID, 32'h0, rdata, aborted);
          check32("ID in the first cycle after reg_rst_n", rdata, 32'h5250_4642);
        end
      join
      expect_reg(ADDR_CONTROL, 32'h0);
      @(posedge reg_clk);
      #($urandom_range(1000, 30000) / 1000.0);
      pulse_reg_reset(4);
      access(1'b0, ADDR_STATUS, 32'h0, rdata, aborted);
      check32("STATUS in the first cycle after reg_rst_n", rdata, 32'h0);
      @(posedge reg_clk);
      #($urandom_range(1000, 30000) / 1000.0);
      pulse_reg_reset(4);
      access(1'b1, ADDR_BLANK_FRAMES, 32'd99, rdata, aborted);
      expect_reg(ADDR_BLANK_FRAMES, 32'd99);
      wait_reg_cycles(config_limit());
      if (cfg_blank_frames !== 8'd99) fail("write in the first cycle after reg_rst_n did not reach clk");

      // clk domain: an access raised in the first reg_clk cycle after rst_n rises waits for the load
      write_reg(ADDR_COEF_ADDR, 32'h002);
      decisions_before = decisions;
      pulse_clk_reset(4);
      access(1'b1, ADDR_COEF_DATA, 32'h7777_0001, rdata, aborted);
      if (decisions - decisions_before != 1) fail("access after rst_n not served exactly once");
      if (host_ack_time < clk_ready_rise_time) fail("access after rst_n acknowledged before the load ended");
      expect_reg(ADDR_COEF_DATA, 32'h7777_0001);
      pulse_clk_reset(4);
      access(1'b0, ADDR_CONTROL, 32'h0, rdata, aborted);
      check32("CONTROL during the load", rdata, 32'h0);
      wait_clk_ready();
    end
  endtask

  // Random traffic with resets of either or both domains at their minimum length.
  task automatic test_random_resets();
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          we;
    bit          aborted;
    bit          traffic_stop;
    int          resets_clk = 0;
    int          resets_reg = 0;
    int          resets_both = 0;
    fresh_start("random_resets");
    abort_ok        = 1'b1;

    repeat (60) begin
      traffic_stop = 1'b0;
      fork
        begin
          while (!traffic_stop) begin
            case ($urandom_range(0, 9))
              0, 1, 2: begin
                random_config_write();
              end
              3: begin
                addr = ADDR_COEF_ADDR;
                wdata = $urandom() & 32'h0FF;
                access(1'b1, addr, wdata, rdata, aborted);
              end
              4: begin
                access(1'b1, ADDR_COEF_DATA, $urandom(), rdata, aborted);
              end
              5: begin
                access(1'b0, ADDR_COEF_DATA, 32'h0, rdata, aborted);
              end
              6: begin
                access(1'b0, ADDR_SUM_DATA, 32'h0, rdata, aborted);
              end
              7: begin
                access(1'b1, ADDR_STATUS, 32'hFF, rdata, aborted);
              end
              default: begin
                addr = $urandom_range(0, 8'h15);
                we   = $urandom_range(0, 1);
                if (we && addr == ADDR_SWAP) we = 1'b0;
                access(we, addr, $urandom(), rdata, aborted);
                if (!aborted && !we && !is_clk_access(we, addr) && addr != ADDR_RESET_STATUS) begin
                  check32($sformatf("register 0x%02h under traffic", addr), rdata, model_read(addr));
                end
                if (!aborted && !we && addr == ADDR_STATUS) begin
                  if (rdata[2] !== model_range_error) fail("RANGE_ERROR differs from the model under traffic");
                  if ((rdata & 32'hFFF0_FFE0) != 32'h0) fail($sformatf("STATUS reserved bits set under traffic: 0x%08h", rdata));
                end
              end
            endcase
          end
        end
        begin
          wait_reg_cycles($urandom_range(2, 30));
          #($urandom_range(0, 40000) / 1000.0);
          case ($urandom_range(0, 2))
            0: begin
              resets_clk++;
              pulse_clk_reset(4);
            end
            1: begin
              resets_reg++;
              pulse_reg_reset(4);
            end
            default: begin
              resets_both++;
              fork
                begin
                  #($urandom_range(0, 80000) / 1000.0);
                  pulse_clk_reset(4);
                end
                begin
                  #($urandom_range(0, 80000) / 1000.0);
                  pulse_reg_reset(4);
                end
              join
            end
          endcase
          wait_reg_cycles($urandom_range(0, 8));
          traffic_stop = 1'b1;
        end
      join
      wait_clk_ready();
      wait_reg_cycles(config_limit() + 2);
      if (dut.access_req || dut.access_ack || dut.config_req || dut.config_ack) fail("handshake not idle after traffic stopped");
      if (cfg_word() !== model_config()) fail("clk copy differs from the register file after the resets");
      for (int a = 0; a < 8'h15; a++) begin
        if (!is_clk_access(1'b0, a[7:0]) && a != ADDR_RESET_STATUS) begin
          expect_reg(a[7:0], model_read(a[7:0]));
        end
      end
      expect_reg(ADDR_RESET_STATUS, 32'h0);
    end
    $display("  random_resets: %0d rst_n, %0d reg_rst_n, %0d both", resets_clk, resets_reg, resets_both);
    abort_ok        = 1'b0;
  endtask

  // SEQUENCE
  string only;

  function automatic bit selected(input string name);
    return (only == "all") || (only == name);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", only)) only = "all";
    model_reset();
    $display("reg_clk period %0.4f ns, clk period %0.4f ns", reg_period, clk_period);

    if (selected("reset_values"))  test_reset_values();
    if (selected("read_write"))    test_read_write();
    if (selected("range"))         test_range();
    if (selected("status"))        test_status();
    if (selected("counters"))      test_counters();
    if (selected("coefficients"))  test_coefficients();
    if (selected("sums"))          test_sums();
    if (selected("config_stress")) test_config_stress();
    if (selected("reset_clk"))     test_clk_reset_mid_access();
    if (selected("reset_reg"))     test_reg_reset_mid_access();
    if (selected("first_cycle"))   test_first_cycle();
    if (selected("random_resets")) test_random_resets();

    $display("FIGURE reg_access_cycles_max %0d", reg_access_max);
    $display("FIGURE clk_access_cycles_max %0d", clk_access_max);
    $display("FIGURE config_capture_cycles_max %0d", config_latency_max);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
  end

  initial begin
    #(50_000_000.0);
    $fatal(1, "FAIL: time-out");
  end

endmodule
