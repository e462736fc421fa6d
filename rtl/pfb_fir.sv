// Polyphase FIR with the delayed taps of every sample position in two SRAMs.
module pfb_fir #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic [6:0]  smp_pos,
  input  logic        smp_restart,
  output logic        fir_valid,
  output logic [31:0] fir_data,
  output logic        fir_first,
  output logic        fir_restart
);

  // FRAMES SINCE THE LAST RESTART
  // Tap t is used once t frames have passed since the restart, so older history reads as zero.
  logic [1:0] frame_count;    // of the last accepted sample, held at 3
  logic [1:0] sample_count;   // of the sample at the input
  logic       frame_start;

  assign frame_start = (smp_pos == 7'd0);

  always_comb begin
    if (smp_restart) begin
      sample_count = 2'd0;
    end else if (frame_start && frame_count != 2'd3) begin
      sample_count = frame_count + 2'd1;
    end else begin
      sample_count = frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
    end else if (smp_valid) begin
      frame_count <= sample_count;
    end
  end

  // STAGE A: DELAYED TAPS READ
  // The first frame after a restart has no history, so it skips the read. This also keeps
  // the read port off a row that is still being written after a strobe at position 2.
  logic        history_read;
  logic [31:0] d23_read;
  logic [15:0] d1_read;

  assign history_read = smp_valid & (sample_count != 2'd0);

  logic        a_valid;
  logic        a_first;
  logic        a_restart;
  logic [6:0]  a_pos;
  logic [1:0]  a_count;
  logic [15:0] a_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_first   <= 1'b0;
      a_restart <= 1'b0;
    end else begin
      a_valid   <= smp_valid;
      a_first   <= smp_valid & frame_start;
      a_restart <= smp_valid & smp_restart;
    end
  end

  always_ff @(posedge clk) begin
    a_pos    <= smp_pos;
    a_count  <= sample_count;
    a_sample <= smp_data;
  end

  // STAGE B: CAPTURE AT THE MACROS AND WINDOW LOOKUP
  logic [11:0] window_coef [4];

  pfb_fir_window #(.TAPS(TAPS)) u_window (
    .index (a_pos[6:1]),
    .coef0 (window_coef[0]),
    .coef1 (window_coef[1]),
    .coef2 (window_coef[2]),
    .coef3 (window_coef[3])
  );

  logic        b_valid;
  logic        b_first;
  logic        b_restart;
  logic [6:0]  b_pos;
  logic [1:0]  b_count;
  logic [15:0] b_tap [4];     // {I, Q} of the frames 0 to 3 back
  logic [11:0] b_coef [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_first   <= 1'b0;
      b_restart <= 1'b0;
    end else begin
      b_valid   <= a_valid;
      b_first   <= a_first;
      b_restart <= a_restart;
    end
  end

  always_ff @(posedge clk) begin
    b_pos    <= a_pos;
    b_count  <= a_count;
    b_tap[0] <= a_sample;
    b_tap[1] <= d1_read;
    b_tap[2] <= d23_read[31:16];
    b_tap[3] <= d23_read[15:0];
    for (int t = 0; t < 4; t++) begin
      b_coef[t] <= window_coef[t];
    end
  end

  // DELAY MEMORIES
  // Each position keeps its previous frame in FIR_D1 and the two before it in FIR_D23.
  logic [31:0] d23_write;

  if (TAPS == 4) begin : g_four_taps
    assign d23_write = {b_tap[1], b_tap[2]};
  end else begin : g_three_taps
    assign d23_write = {b_tap[1], 16'h0000};
  end

  pfb_sram_2p256x16 FIR_D1 (
    .clk     (clk),
    .wr_en   (b_valid),
    .wr_addr ({1'b0, b_pos}),
    .wr_data (b_tap[0]),
    .rd_en   (history_read),
    .rd_addr ({1'b0, smp_pos}),
    .rd_data (d1_read)
  );

  pfb_sram_2p256x32 FIR_D23 (
    .clk     (clk),
    .wr_en   (b_valid),
    .wr_addr ({1'b0, b_pos}),
    .wr_data (d23_write),
    .rd_en   (history_read),
    .rd_addr ({1'b0, smp_pos}),
    .rd_data (d23_read)
  );

  // STAGE C: PRODUCTS
  logic               c_valid;
  logic               c_first;
  logic               c_restart;
  logic signed [19:0] c_product_i [TAPS];
  logic signed [19:0] c_product_q [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid   <= 1'b0;
      c_first   <= 1'b0;
      c_restart <= 1'b0;
    end else begin
      c_valid   <= b_valid;
      c_first   <= b_first;
      c_restart <= b_restart;
    end
  end

  // History older than the restart is cleared at the multiplier input, not by a zero
  // coefficient, because an unwritten row reads as unknown in a four-state simulation
  // and an unknown times zero stays unknown.
  logic [15:0] b_used [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      b_used[t] = (t <= int'(b_count)) ? b_tap[t] : 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      c_product_i[t] <= $signed(b_used[t][15:8]) * $signed(b_coef[t]);
      c_product_q[t] <= $signed(b_used[t][7:0]) * $signed(b_coef[t]);
    end
  end

  // OUTPUT: ROUNDED SUM
  // The window keeps the sum within 16 bits after the shift, so no saturation is needed.
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  always_comb begin
    sum_i = 22'sd8;
    sum_q = 22'sd8;
    for (int t = 0; t < TAPS; t++) begin
      sum_i = sum_i + 22'(c_product_i[t]);
      sum_q = sum_q + 22'(c_product_q[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid   <= 1'b0;
      fir_first   <= 1'b0;
      fir_restart <= 1'b0;
    end else begin
      fir_valid   <= c_valid;
      fir_first   <= c_first;
      fir_restart <= c_restart;
    end
  end

  always_ff @(posedge clk) begin
    fir_data <= {sum_i[19:4], sum_q[19:4]};
  end

endmodule
