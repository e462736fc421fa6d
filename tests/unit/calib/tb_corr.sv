// Testbench of the correlator, with a stand-in for the solver and for the bank swap.
module tb_corr;

  logic        clk = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        rst_n;

  logic        restart = 1'b0;
  logic        corr_en = 1'b0;
  logic        solver_en = 1'b0;
  logic        hold = 1'b0;
  logic [7:0]  blank_frames = 8'd16;
  logic [15:0] accum_frames = 16'd64;
  logic [3:0]  req_shift = 4'd6;

  logic        jon_valid = 1'b0;
  logic [31:0] jon_x = 32'h0;
  logic [31:0] jon_y = 32'h0;
  logic [5:0]  jon_chan = 6'd0;
  logic        jon_first = 1'b0;

  logic        sol_busy = 1'b0;
  logic        swap_pending = 1'b0;
  logic        swap_done = 1'b0;
  logic        swap_from_csr = 1'b0;

  logic        diode_on;
  logic        period_done;
  logic        seq_stopped;
  logic        seq_held;
  logic [15:0] period_count;

  logic        sum_rd_en = 1'b0;
  logic [5:0]  sum_rd_chan = 6'd0;
  logic        sum_rd_valid;
  logic [31:0] sum_xx;
  logic [31:0] sum_yy;
  logic [31:0] sum_xy_re;
  logic [31:0] sum_xy_im;

  logic        sum_req = 1'b0;
  logic [7:0]  sum_addr = 8'd0;
  logic        sum_done;
  logic [31:0] sum_rdata;

  pfb_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  pfb_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .corr_en       (corr_en),
    .solver_en     (solver_en),
    .hold          (hold),
    .blank_frames  (blank_frames),
    .accum_frames  (accum_frames),
    .req_shift     (req_shift),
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

  always #5 clk = ~clk;

  // STIMULUS
  // A line holds the pair at the correlator input and the configuration of one
  // cycle. The Jones input sees a frame's first word CORR_DELAY cycles before
  // the correlator sees its first pair.
  localparam int MAX_LINES   = 400000;
  localparam int CORR_DELAY  = 8;
  localparam int SOLVE_CYCLES = 300;

  logic [31:0] line_control [MAX_LINES];   // {dump, csr_swap, restart, solver_en, hold, corr_en, reset, first, valid, chan}
  logic [31:0] line_x [MAX_LINES];
  logic [31:0] line_y [MAX_LINES];
  logic [31:0] line_config [MAX_LINES];    // {shift, accum, blank}
  int          line_count;

  string dir;
  int    stream;
  int    events;
  int    cycle;
  int    fields;
  logic [31:0] file_control;
  logic [31:0] file_x;
  logic [31:0] file_y;
  logic [31:0] file_config;

  // Solver and swap stand-ins
  int   solve_start;
  int   solve_end;
  logic swap_by_csr;
  logic swap_now;
  logic swap_now_csr;
  logic swap_request;
  logic csr_request;
  logic frame_at_jones;

  // Register dump
  logic dump_wanted;
  int   dump_index;
  int   dump_issue;
  logic dump_waiting;

  logic last_diode;
  logic last_held;
  logic last_stopped;
  logic last_busy;
  logic last_pending;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    stream = $fopen({dir, "/stream.txt"}, "r");
    events = $fopen({dir, "/events.log"}, "w");
    if (stream == 0) begin
      $fatal(1, "no stimulus in %s", dir);
    end
    line_count = 0;
    while ($fscanf(stream, "%h %h %h %h\n", file_control, file_x, file_y, file_config) == 4) begin
      line_control[line_count] = file_control;
      line_x[line_count]       = file_x;
      line_y[line_count]       = file_y;
      line_config[line_count]  = file_config;
      line_count++;
    end

    solve_start = -1;
    solve_end = -1;
    swap_by_csr = 1'b0;
    swap_now = 1'b0;
    swap_now_csr = 1'b0;
    swap_request = 1'b0;
    csr_request = 1'b0;
    dump_wanted = 1'b0;
    dump_waiting = 1'b0;
    dump_index = 0;
    last_diode = 1'b0;
    last_held = 1'b0;
    last_stopped = 1'b0;
    last_busy = 1'b0;
    last_pending = 1'b0;
    cycle = 0;

    while (cycle < line_count) begin
      @(posedge clk);
      #1;
      port_rst_n    = line_control[cycle][8];
      jon_valid     = line_control[cycle][6];
      jon_first     = line_control[cycle][7];
      jon_chan      = line_control[cycle][5:0];
      jon_x         = line_x[cycle];
      jon_y         = line_y[cycle];
      corr_en       = line_control[cycle][9];
      hold          = line_control[cycle][10];
      solver_en     = line_control[cycle][11];
      restart       = line_control[cycle][12];
      blank_frames  = line_config[cycle][7:0];
      accum_frames  = line_config[cycle][23:8];
      req_shift     = line_config[cycle][27:24];

      // stand-in for the bank select of the Jones stage, registered at the edge
      swap_done     = swap_now;
      swap_from_csr = swap_now_csr;
      if (swap_now) begin
        swap_pending = 1'b0;
        swap_by_csr  = 1'b0;
      end else begin
        swap_pending = swap_pending || swap_request;
        swap_by_csr  = swap_by_csr || csr_request;
      end
      if (!port_rst_n) begin
        swap_pending = 1'b0;
        swap_by_csr  = 1'b0;
        solve_start  = -1;
        solve_end    = -1;
      end
      if (swap_done) begin
        $fdisplay(events, "W %0d %0d", cycle, swap_from_csr);
      end
      frame_at_jones = (cycle + CORR_DELAY < line_count) && line_control[cycle + CORR_DELAY][6]
                    && line_control[cycle + CORR_DELAY][7];
      csr_request  = line_control[cycle][13];
      swap_request = (cycle == solve_end) || csr_request;
      swap_now     = port_rst_n && frame_at_jones && swap_pending;
      swap_now_csr = swap_now && (swap_by_csr || csr_request);
      sol_busy = (solve_start >= 0) && (cycle >= solve_start) && (cycle < solve_end);

      // Solver sum reads, one channel every four cycles from T + 3, the first
      // cycle in which port B is free after the period's last pair.
      sum_rd_en = 1'b0;
      if (sol_busy && cycle > solve_start && (cycle - solve_start - 1) % 4 == 0
          && (cycle - solve_start - 1) / 4 < 64) begin
        sum_rd_en   = 1'b1;
        sum_rd_chan = 6'((cycle - solve_start - 1) / 4);
        $fdisplay(events, "E %0d %0d", cycle, sum_rd_chan);
      end

      // register reads of all 256 sums while stopped
      sum_req = 1'b0;
      if (line_control[cycle][14]) begin
        dump_wanted = 1'b1;
        dump_index  = 0;
      end
      if (dump_wanted && !dump_waiting && seq_stopped && !sol_busy) begin
        sum_req      = 1'b1;
        sum_addr     = 8'(dump_index);
        dump_issue   = cycle;
        dump_waiting = 1'b1;
      end

      @(negedge clk);
      if (diode_on !== last_diode) begin
        $fdisplay(events, "D %0d %0d", cycle, diode_on);
        last_diode = diode_on;
      end
      if (period_done) begin
        $fdisplay(events, "P %0d %0d", cycle, period_count);
        if (solver_en) begin
          solve_start = cycle + 1;
          solve_end   = cycle + 1 + SOLVE_CYCLES;
        end
      end
      if (seq_held !== last_held || seq_stopped !== last_stopped) begin
        $fdisplay(events, "H %0d %0d %0d", cycle, seq_held, seq_stopped);
        last_held = seq_held;
        last_stopped = seq_stopped;
      end
      if (sol_busy !== last_busy || swap_pending !== last_pending) begin
        $fdisplay(events, "B %0d %0d %0d", cycle, sol_busy, swap_pending);
        last_busy = sol_busy;
        last_pending = swap_pending;
      end
      if (sum_rd_valid) begin
        $fdisplay(events, "S %0d %08x %08x %08x %08x", cycle, sum_xx, sum_yy, sum_xy_re, sum_xy_im);
      end
      if (dump_waiting && sum_done) begin
        $fdisplay(events, "G %0d %0d %02x %08x", dump_issue, cycle, sum_addr, sum_rdata);
        dump_waiting = 1'b0;
        dump_index++;
        dump_wanted = (dump_index < 256);
      end else if (dump_waiting && cycle - dump_issue > 16) begin
        $fdisplay(events, "X %0d", cycle);
        dump_waiting = 1'b0;
        dump_wanted = 1'b0;
      end

      cycle++;
    end
    $fdisplay(events, "K %0d", period_count);
    $fclose(events);
    $finish;
  end

endmodule
