// Testbench of the Jones stage and the output stage, driven from a word stream and a command list.
module tb_jones;

  logic        clk = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        rst_n;
  logic        init_done;

  logic        fft_valid = 1'b0;
  logic [31:0] fft_data = 32'h0;
  logic [5:0]  fft_chan = 6'd0;
  logic        fft_pol = 1'b0;
  logic        fft_first = 1'b0;
  logic        out_en = 1'b0;

  logic        jon_valid;
  logic [31:0] jon_x;
  logic [31:0] jon_y;
  logic [5:0]  jon_chan;
  logic        jon_first;

  logic        sol_swap_req = 1'b0;
  logic        csr_swap_req = 1'b0;
  logic        sol_busy = 1'b0;
  logic        active_bank;
  logic        swap_pending;
  logic        swap_done;
  logic        swap_from_csr;

  logic        row_rd_req = 1'b0;
  logic [5:0]  row_rd_chan = 6'd0;
  logic        row_rd_ack;
  logic [63:0] row_rd_x;
  logic [63:0] row_rd_y;
  logic        row_wr_en = 1'b0;
  logic [5:0]  row_wr_chan = 6'd0;
  logic [63:0] row_wr_x = 64'h0;
  logic [63:0] row_wr_y = 64'h0;

  logic        coef_req = 1'b0;
  logic        coef_we = 1'b0;
  logic [8:0]  coef_addr = 9'd0;
  logic [31:0] coef_wdata = 32'h0;
  logic        coef_done;
  logic [31:0] coef_rdata;

  logic        out_valid;
  logic [31:0] out_data;
  logic [5:0]  out_chan;
  logic        out_frame;

  pfb_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  pfb_jones u_jones (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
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
    .rst_n     (rst_n),
    .out_en    (out_en),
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

  always #5 clk = ~clk;

  // COMMANDS
  localparam int MAX_COMMANDS = 8192;

  int          command_cycle [MAX_COMMANDS];
  int          command_kind [MAX_COMMANDS];
  logic [8:0]  command_addr [MAX_COMMANDS];
  logic [63:0] command_high [MAX_COMMANDS];
  logic [63:0] command_low [MAX_COMMANDS];
  int          command_count;
  int          command_next;
  int          waiting;        // 0 idle, 2 coefficient access, 3 row read
  int          issue_cycle;

  // STAND-IN SOLVER
  // A solve started in cycle s is busy from s + 1 for its length and asks for
  // its swap in the cycle in which busy falls.
  localparam int MAX_SOLVES = 64;

  int solve_start [MAX_SOLVES];
  int solve_length [MAX_SOLVES];
  int solve_count;
  int solve_next;
  int solve_left;

  string dir;
  int    stream;
  int    commands;
  int    solves;
  int    events;
  int    cycle;
  int    fields;
  int    line_reset;
  int    line_valid;
  int    line_pol;
  int    line_first;
  int    line_chan;
  int    line_data;
  int    line_out_en;
  int    file_cycle;
  int    file_kind;
  int    file_length;
  logic [8:0]  file_addr;
  logic [63:0] file_high;
  logic [63:0] file_low;
  logic        last_init_done;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    stream   = $fopen({dir, "/stream.txt"}, "r");
    commands = $fopen({dir, "/commands.txt"}, "r");
    solves   = $fopen({dir, "/solves.txt"}, "r");
    events   = $fopen({dir, "/events.log"}, "w");
    if (stream == 0 || commands == 0 || solves == 0) begin
      $fatal(1, "no stimulus in %s", dir);
    end
    command_count = 0;
    while ($fscanf(commands, "%d %d %h %h %h\n", file_cycle, file_kind, file_addr, file_high, file_low) == 5) begin
      command_cycle[command_count] = file_cycle;
      command_kind[command_count]  = file_kind;
      command_addr[command_count]  = file_addr;
      command_high[command_count]  = file_high;
      command_low[command_count]   = file_low;
      command_count++;
    end
    solve_count = 0;
    while ($fscanf(solves, "%d %d\n", file_cycle, file_length) == 2) begin
      solve_start[solve_count]  = file_cycle;
      solve_length[solve_count] = file_length;
      solve_count++;
    end
    solve_next = 0;
    solve_left = 0;
    command_next = 0;
    waiting = 0;
    cycle = 0;
    last_init_done = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      fields = $fscanf(stream, "%h %h %h %h %h %h %h\n", line_reset, line_valid, line_pol, line_first,
                       line_chan, line_data, line_out_en);
      if (fields != 7) begin
        $fclose(events);
        $finish;
      end
      port_rst_n = line_reset[0];
      fft_valid  = line_valid[0];
      fft_pol    = line_pol[0];
      fft_first  = line_first[0];
      fft_chan   = line_chan[5:0];
      fft_data   = line_data[31:0];
      out_en     = line_out_en[0];

      coef_req     = 1'b0;
      row_rd_req   = 1'b0;
      row_wr_en    = 1'b0;
      csr_swap_req = 1'b0;
      sol_swap_req = 1'b0;
      if (waiting == 0 && command_next < command_count && command_cycle[command_next] <= cycle) begin
        issue_cycle = cycle;
        case (command_kind[command_next])
          1, 2: begin
            coef_req   = 1'b1;
            coef_we    = (command_kind[command_next] == 1);
            coef_addr  = command_addr[command_next];
            coef_wdata = command_low[command_next][31:0];
            waiting    = 2;
          end
          3: begin
            row_rd_req  = 1'b1;
            row_rd_chan = command_addr[command_next][5:0];
            waiting     = 3;
          end
          4: begin
            row_wr_en   = 1'b1;
            row_wr_chan = command_addr[command_next][5:0];
            row_wr_x    = command_high[command_next];
            row_wr_y    = command_low[command_next];
            $fdisplay(events, "V %0d %0d %016x %016x", cycle, row_wr_chan, row_wr_x, row_wr_y);
            command_next++;
          end
          5: begin
            csr_swap_req = 1'b1;
            $fdisplay(events, "W %0d 1", cycle);
            command_next++;
          end
          default: begin
            sol_swap_req = 1'b1;
            $fdisplay(events, "W %0d 0", cycle);
            command_next++;
          end
        endcase
      end

      if (solve_left > 0) begin
        solve_left--;
        if (solve_left == 0) begin
          sol_busy     = 1'b0;
          sol_swap_req = 1'b1;
          $fdisplay(events, "B %0d 0", cycle);
          $fdisplay(events, "W %0d 0", cycle);
        end
      end else if (solve_next < solve_count && cycle == solve_start[solve_next] + 1) begin
        sol_busy   = 1'b1;
        solve_left = solve_length[solve_next];
        solve_next++;
        $fdisplay(events, "B %0d 1", cycle);
      end

      @(negedge clk);
      if (out_valid) begin
        $fdisplay(events, "O %0d %08x %0d %0d", cycle, out_data, out_chan, out_frame);
      end else if (out_data != 32'h0 || out_chan != 6'd0 || out_frame) begin
        $fdisplay(events, "Z %0d", cycle);
      end
      if (jon_valid) begin
        $fdisplay(events, "J %0d %0d %0d %08x %08x", cycle, jon_chan, jon_first, jon_x, jon_y);
      end
      if (swap_done) begin
        $fdisplay(events, "S %0d %0d %0d", cycle, swap_from_csr, active_bank);
      end
      if (init_done !== last_init_done) begin
        $fdisplay(events, "I %0d %0d", cycle, init_done);
        last_init_done = init_done;
      end
      if (waiting == 2 && coef_done) begin
        $fdisplay(events, "C %0d %0d %0d %03x %08x %08x", issue_cycle, cycle, coef_we, coef_addr, coef_wdata, coef_rdata);
        waiting = 0;
        command_next++;
      end else if (waiting == 3 && row_rd_ack) begin
        $fdisplay(events, "R %0d %0d %0d %016x %016x", issue_cycle, cycle, row_rd_chan, row_rd_x, row_rd_y);
        waiting = 0;
        command_next++;
      end else if (waiting != 0 && cycle - issue_cycle > 16) begin
        $fdisplay(events, "X %0d", cycle);
        waiting = 0;
        command_next++;
      end
      cycle++;
    end
  end

endmodule
