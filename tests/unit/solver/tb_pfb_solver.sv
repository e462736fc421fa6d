// Self-checking testbench of the solver against the reference model, cycle by cycle.
module tb_pfb_solver;

  localparam int CHANNELS   = 64;
  localparam int SLOT       = 28;
  localparam int TRACE      = CHANNELS * SLOT;
  localparam int MAX_SOLVES = 200;
  localparam int SETTINGS   = 7;
  localparam int WRITE      = 43;    // shadow write of channel k at S + 28k + 43
  localparam int WRITE_PORT = 42;    // row_wr_en leaves a cycle ahead, the Jones stage registers it
  localparam int SOLVE_END  = 1808;  // swap request at S + 1808
  localparam int REPORTS    = 10;    // mismatches printed for each solve

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        solver_en = 1'b0;
  logic [3:0]  mu_shift = '0;
  logic [30:0] solver_min = '0;
  logic        busy;
  logic        sum_rd_en;
  logic [5:0]  sum_rd_chan;
  logic        sum_rd_valid = 1'b0;
  logic [31:0] sum_xx = '0;
  logic [31:0] sum_yy = '0;
  logic [31:0] sum_xy_re = '0;
  logic [31:0] sum_xy_im = '0;
  logic        row_rd_req;
  logic [5:0]  row_rd_chan;
  logic        row_rd_ack = 1'b0;
  logic [63:0] row_rd_x = '0;
  logic [63:0] row_rd_y = '0;
  logic        row_wr_en;
  logic [5:0]  row_wr_chan;
  logic [63:0] row_wr_x;
  logic [63:0] row_wr_y;
  logic        swap_req;
  logic        swap_done = 1'b0;
  logic        swap_from_csr = 1'b0;
  logic [6:0]  skip_count;
  logic [6:0]  sat_count;
  logic        coef_saturated;
  logic [11:0] solve_latency;
  logic        deadline_miss;

  pfb_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .solver_en      (solver_en),
    .mu_shift       (mu_shift),
    .solver_min     (solver_min),
    .busy           (busy),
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
    .swap_req       (swap_req),
    .swap_done      (swap_done),
    .swap_from_csr  (swap_from_csr),
    .skip_count     (skip_count),
    .sat_count      (sat_count),
    .coef_saturated (coef_saturated),
    .solve_latency  (solve_latency),
    .deadline_miss  (deadline_miss)
  );

  always #5 clk = ~clk;

  // CASES FROM THE MODEL
  logic [31:0] count_word [1];
  logic [31:0] settings [MAX_SOLVES * SETTINGS];
  logic [31:0] sums [MAX_SOLVES * CHANNELS * 4];
  logic [63:0] rows [MAX_SOLVES * CHANNELS * 2];
  logic [3:0]  delays [MAX_SOLVES * CHANNELS];
  logic [59:0] trace [MAX_SOLVES * TRACE];
  logic [63:0] writes [MAX_SOLVES * CHANNELS * 2];
  logic [63:0] results [MAX_SOLVES * 3];

  // STATE OF THE RUN
  int cycle = 0;
  int current = 0;         // solve in progress
  int solves = 0;
  bit solving = 1'b0;       // a solve's window is open
  int t_last = 0;           // T, the cycle of the period's last pair
  int s_first = 0;          // S = T + 8
  int d_swap = 0;           // cycle of the swap_done that answers the swap request
  int d_early = 0;          // cycle of a swap_done from another cause during the solve
  int disabled_at = -1;     // cycle of a start with SOLVER_EN clear
  int errors = 0;           // mismatches in the current solve
  int passed = 0;
  int failed = 0;
  int checks = 0;
  int latency_seen = 0;
  int sum_read_at [CHANNELS];
  int row_read_at [CHANNELS];
  int sum_reply_chan [8];
  int row_reply_chan [8];

  function automatic int setting(int index);
    return int'(settings[current * SETTINGS + index]);
  endfunction

  task automatic mismatch(string what);
    errors++;
    if (errors <= REPORTS) begin
      $display("solve %0d cycle %0d (S + %0d): %s", current, cycle, cycle - s_first, what);
    end
  endtask

  task automatic expect_bit(string name, logic actual, logic expected);
    checks++;
    if (actual !== expected) begin
      mismatch($sformatf("%s is %b, expected %b", name, actual, expected));
    end
  endtask

  // OBSERVE, after the edge that starts the cycle
  task automatic observe();
    int relative;
    int slot;
    int k;
    logic [59:0] want;
    relative = cycle - s_first;

    if (!solving) begin
      expect_bit("busy", busy, 1'b0);
      expect_bit("sum_rd_en", sum_rd_en, 1'b0);
      expect_bit("row_rd_req", row_rd_req, 1'b0);
      expect_bit("row_wr_en", row_wr_en, 1'b0);
      expect_bit("swap_req", swap_req, 1'b0);
      expect_bit("deadline_miss", deadline_miss, 1'b0);
      return;
    end

    expect_bit("busy", busy, cycle >= t_last + 2 && relative <= SOLVE_END - 1);
    expect_bit("swap_req", swap_req, relative == SOLVE_END);

    // Sum reads: channel 0 from T+2, channel k during channel k-1's slot, and
    // always in time for the data to arrive before the channel's slot.
    if (sum_rd_en) begin
      k = int'(sum_rd_chan);
      checks++;
      if (sum_read_at[k] >= 0) begin
        mismatch($sformatf("sums of channel %0d read twice", k));
      end
      if (cycle < (k == 0 ? t_last + 2 : s_first + SLOT * (k - 1)) || cycle > s_first + SLOT * k - 4) begin
        mismatch($sformatf("sums of channel %0d read outside their window", k));
      end
      sum_read_at[k] = cycle;
      sum_reply_chan[(cycle + 3) % 8] = k;
    end

    // Row reads while busy, once a channel
    if (row_rd_req) begin
      k = int'(row_rd_chan);
      checks++;
      if (!busy || row_read_at[k] >= 0) begin
        mismatch($sformatf("row read of channel %0d unexpected", k));
      end
      if (row_reply_chan[(cycle + int'(delays[current * CHANNELS + k])) % 8] >= 0) begin
        mismatch("two row reads answered in one cycle");
      end
      row_read_at[k] = cycle;
      row_reply_chan[(cycle + int'(delays[current * CHANNELS + k])) % 8] = k;
    end

    // Saturation with the shadow write
    slot = relative - WRITE;
    k = slot / SLOT;
    if (slot >= 0 && slot % SLOT == 0 && k < CHANNELS) begin
      expect_bit("coef_saturated", coef_saturated, results[current * 3 + 2][k]);
    end else begin
      expect_bit("coef_saturated", coef_saturated, 1'b0);
    end

    // Shadow writes at the port
    slot = relative - WRITE_PORT;
    k = slot / SLOT;
    if (slot >= 0 && slot % SLOT == 0 && k < CHANNELS) begin
      expect_bit("row_wr_en", row_wr_en, 1'b1);
      checks++;
      if (row_wr_chan != 6'(k)) begin
        mismatch($sformatf("row_wr_chan is %0d, expected %0d", row_wr_chan, k));
      end
      if (row_wr_x !== writes[(current * CHANNELS + k) * 2] || row_wr_y !== writes[(current * CHANNELS + k) * 2 + 1]) begin
        mismatch($sformatf("channel %0d rows %016x %016x, expected %016x %016x", k, row_wr_x, row_wr_y,
                           writes[(current * CHANNELS + k) * 2], writes[(current * CHANNELS + k) * 2 + 1]));
      end
    end else begin
      expect_bit("row_wr_en", row_wr_en, 1'b0);
    end

    // CORDIC registers hold trace[t] in cycle S + t + 1
    if (relative >= 1 && relative <= TRACE) begin
      want = trace[current * TRACE + relative - 1];
      checks++;
      if ({dut.cordic_x, dut.cordic_y, dut.cordic_z} !== want) begin
        mismatch($sformatf("channel %0d slot cycle %0d: cordic (%05x, %05x, %05x), expected (%05x, %05x, %05x)",
                           (relative - 1) / SLOT, (relative - 1) % SLOT, dut.cordic_x, dut.cordic_y, dut.cordic_z,
                           want[59:40], want[39:20], want[19:0]));
      end
    end

    // Counts are cleared at the start and complete with the last write
    if (cycle == t_last + 2 || relative >= SOLVE_END) begin
      checks++;
      if (skip_count != 7'(cycle == t_last + 2 ? 0 : results[current * 3])
          || sat_count != 7'(cycle == t_last + 2 ? 0 : results[current * 3 + 1])) begin
        mismatch($sformatf("counts skipped %0d saturated %0d", skip_count, sat_count));
      end
    end

    // Latency of the solver's own swap, held at 4,095
    if (cycle == d_swap + 1) begin
      latency_seen = d_swap - 1 - t_last > 4095 ? 4095 : d_swap - 1 - t_last;
      checks++;
      if (int'(solve_latency) != latency_seen) begin
        mismatch($sformatf("solve_latency %0d, expected %0d", solve_latency, latency_seen));
      end
      expect_bit("deadline_miss", deadline_miss, latency_seen > 2048);
    end else begin
      expect_bit("deadline_miss", deadline_miss, 1'b0);
    end
  endtask

  // DRIVE, for the cycle that has just begun
  task automatic drive();
    int k;
    start      = solving && cycle == t_last + 1 || cycle == disabled_at;
    solver_en  = cycle == disabled_at ? 1'b0 : 1'(($urandom % 4) != 0 || start);
    mu_shift   = solving && cycle == t_last + 1 ? 4'(setting(0)) : 4'($urandom);
    solver_min = solving && cycle == t_last + 1 ? 31'(setting(1)) : 31'($urandom);
    if (start && cycle != disabled_at) begin
      solver_en = 1'b1;
    end

    k = sum_reply_chan[cycle % 8];
    sum_reply_chan[cycle % 8] = -1;
    sum_rd_valid = k >= 0;
    if (k >= 0) begin
      sum_xx    = sums[(current * CHANNELS + k) * 4];
      sum_yy    = sums[(current * CHANNELS + k) * 4 + 1];
      sum_xy_re = sums[(current * CHANNELS + k) * 4 + 2];
      sum_xy_im = sums[(current * CHANNELS + k) * 4 + 3];
    end else begin
      sum_xx    = $urandom;
      sum_yy    = $urandom;
      sum_xy_re = $urandom;
      sum_xy_im = $urandom;
    end

    k = row_reply_chan[cycle % 8];
    row_reply_chan[cycle % 8] = -1;
    row_rd_ack = k >= 0;
    if (k >= 0) begin
      row_rd_x = rows[(current * CHANNELS + k) * 2];
      row_rd_y = rows[(current * CHANNELS + k) * 2 + 1];
    end else begin
      row_rd_x = {$urandom, $urandom};
      row_rd_y = {$urandom, $urandom};
    end

    swap_done     = solving && (cycle == d_swap || cycle == d_early);
    swap_from_csr = 1'($urandom);
  endtask

  task automatic clock_cycle();
    @(posedge clk);
    cycle++;
    #1;
    observe();
    drive();
  endtask

  // RUN
  string directory;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "give the case directory with +cases=DIR");
    end
    $readmemh({directory, "/count.hex"}, count_word);
    solves = int'(count_word[0]);
    if (solves > MAX_SOLVES) begin
      $fatal(1, "%0d solves, at most %0d", solves, MAX_SOLVES);
    end
    $readmemh({directory, "/settings.hex"}, settings, 0, solves * SETTINGS - 1);
    $readmemh({directory, "/sums.hex"}, sums, 0, solves * CHANNELS * 4 - 1);
    $readmemh({directory, "/rows.hex"}, rows, 0, solves * CHANNELS * 2 - 1);
    $readmemh({directory, "/delays.hex"}, delays, 0, solves * CHANNELS - 1);
    $readmemh({directory, "/trace.hex"}, trace, 0, solves * TRACE - 1);
    $readmemh({directory, "/writes.hex"}, writes, 0, solves * CHANNELS * 2 - 1);
    $readmemh({directory, "/results.hex"}, results, 0, solves * 3 - 1);

    for (int i = 0; i < 8; i++) begin
      sum_reply_chan[i] = -1;
      row_reply_chan[i] = -1;
    end

    // Reset for four cycles
    repeat (4) clock_cycle();
    rst_n = 1'b1;

    for (current = 0; current < solves; current++) begin
      errors = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        sum_read_at[k] = -1;
        row_read_at[k] = -1;
      end

      // Idle, and a start that SOLVER_EN keeps from running
      repeat (setting(2)) clock_cycle();
      if (setting(4) != 0) begin
        disabled_at = cycle + 1;
        repeat (40) clock_cycle();
        disabled_at = -1;
      end

      t_last  = cycle + 1;
      s_first = t_last + 8;
      d_swap  = s_first + SOLVE_END + setting(3);
      d_early = setting(5) != 0 ? t_last + setting(5) : -1;
      solving = 1'b1;
      if (setting(6) != 0) begin
        // A reset in the middle of the solve ends it. The next solve must still
        // match the model, although the datapath registers are not reset.
        while (cycle < t_last + setting(6)) begin
          clock_cycle();
        end
        solving = 1'b0;
        rst_n   = 1'b0;
        #1;
        expect_bit("busy in reset", busy, 1'b0);
        repeat (4) clock_cycle();
        rst_n = 1'b1;
        for (int i = 0; i < 8; i++) begin
          sum_reply_chan[i] = -1;
          row_reply_chan[i] = -1;
        end
        repeat (8) begin
          clock_cycle();
          checks++;
          if (skip_count != 0 || sat_count != 0 || solve_latency != 0) begin
            mismatch("counts or latency not cleared by the reset");
          end
        end
      end else begin
        while (cycle < d_swap + 2) begin
          clock_cycle();
        end
        solving = 1'b0;
        for (int k = 0; k < CHANNELS; k++) begin
          if (sum_read_at[k] < 0 || row_read_at[k] < 0) begin
            mismatch($sformatf("channel %0d not read", k));
          end
        end
      end
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
        $display("solve %0d (MU_SHIFT %0d, SOLVER_MIN %0d, reset at T + %0d): %0d mismatches", current, setting(0),
                 setting(1), setting(6), errors);
      end
    end

    $display("%0d checks over %0d solves of %0d channels", checks, solves, CHANNELS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
