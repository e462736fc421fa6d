// 64-point radix-2 squared single-path delay feedback FFT over both interleaved polarizations.
module pfb_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fir_valid,
  input  logic [31:0] fir_data,
  input  logic        fir_first,
  input  logic        fir_restart,
  output logic        fft_valid,
  output logic [31:0] fft_data,
  output logic [5:0]  fft_chan,
  output logic        fft_pol,
  output logic        fft_first
);

  // The whole datapath moves one place per accepted sample, so its registers run on
  // clocks gated by fir_valid and have no enables, and every latency counts samples.
  // A butterfly stage delays a word by its delay length and its output register.
  localparam int TWIDDLE_STEPS    = 3;
  localparam int OFFSET_STAGE2    = 1 + 64;
  localparam int OFFSET_TWIDDLE64 = OFFSET_STAGE2 + 32 + 1;
  localparam int OFFSET_STAGE3    = OFFSET_TWIDDLE64 + TWIDDLE_STEPS;
  localparam int OFFSET_STAGE4    = OFFSET_STAGE3 + 16 + 1;
  localparam int OFFSET_TWIDDLE16 = OFFSET_STAGE4 + 8 + 1;
  localparam int OFFSET_STAGE5    = OFFSET_TWIDDLE16 + TWIDDLE_STEPS;
  localparam int OFFSET_STAGE6    = OFFSET_STAGE5 + 4 + 1;
  localparam int LATENCY          = OFFSET_STAGE6 + 2 + 1;   // 138 samples from input word r to output word r

  // CLOCK GATES
  logic pipe_clk;     // pipeline registers and delay memory captures
  logic delay_clk;    // register delays of stages 3 to 6

  pfb_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (fir_valid),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  pfb_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (fir_valid),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  // POSITIONS
  // Each counter holds the frame position of the word that its point works on.
  logic [6:0] pos_stage1;
  logic [6:0] pos_stage2;
  logic [6:0] pos_twiddle64;
  logic [4:0] pos_stage3;
  logic [4:0] pos_stage4;
  logic [4:0] pos_twiddle16;
  logic [2:0] pos_stage5;
  logic [2:0] pos_stage6;
  logic [6:0] pos_out;

  pfb_fft_position #(.WIDTH(7), .OFFSET(0)) u_pos_stage1 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage1)
  );

  pfb_fft_position #(.WIDTH(7), .OFFSET(OFFSET_STAGE2)) u_pos_stage2 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage2)
  );

  pfb_fft_position #(.WIDTH(7), .OFFSET(OFFSET_TWIDDLE64)) u_pos_twiddle64 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_twiddle64)
  );

  pfb_fft_position #(.WIDTH(5), .OFFSET(OFFSET_STAGE3)) u_pos_stage3 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage3)
  );

  pfb_fft_position #(.WIDTH(5), .OFFSET(OFFSET_STAGE4)) u_pos_stage4 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage4)
  );

  pfb_fft_position #(.WIDTH(5), .OFFSET(OFFSET_TWIDDLE16)) u_pos_twiddle16 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_twiddle16)
  );

  pfb_fft_position #(.WIDTH(3), .OFFSET(OFFSET_STAGE5)) u_pos_stage5 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage5)
  );

  pfb_fft_position #(.WIDTH(3), .OFFSET(OFFSET_STAGE6)) u_pos_stage6 (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_stage6)
  );

  pfb_fft_position #(.WIDTH(7), .OFFSET(LATENCY)) u_pos_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (fir_valid),
    .first (fir_first),
    .pos   (pos_out)
  );

  // INPUT REGISTER
  logic [31:0] in_word;

  always_ff @(posedge pipe_clk) begin
    in_word <= fir_data;
  end

  // DELAY MEMORY RINGS
  // Both rings read two samples ahead, one for the read latency and one for the
  // capture register, and write the word of the previous sample, so the two ports
  // never meet on one address. The step count is never realigned, to keep the
  // rings continuous across a restart.
  logic [5:0] ring_step;
  logic [5:0] ring_read;
  logic [5:0] ring_write;
  logic       ring_write_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_step     <= 6'd0;
      ring_write_en <= 1'b0;
    end else begin
      ring_write_en <= fir_valid;
      if (fir_valid) begin
        ring_step <= ring_step + 6'd1;
      end
    end
  end

  assign ring_read  = ring_step + 6'd2;
  assign ring_write = ring_step - 6'd1;

  // STAGE 1: BUTTERFLY I OVER 64 SAMPLES IN FFT_D64
  logic [31:0] d64_read;
  logic [31:0] d64_early;
  logic [31:0] d64_next;
  logic [31:0] d64_write;
  logic [31:0] stage1_next;
  logic [31:0] stage1_word;

  pfb_sram_2p256x32 FFT_D64 (
    .clk     (clk),
    .wr_en   (ring_write_en),
    .wr_addr ({2'b00, ring_write}),
    .wr_data (d64_write),
    .rd_en   (fir_valid),
    .rd_addr ({2'b00, ring_read}),
    .rd_data (d64_read)
  );

  pfb_fft_butterfly u_stage1 (
    .early      (d64_early),
    .late       (in_word),
    .combine    (pos_stage1[6]),
    .rotate     (1'b0),
    .out_word   (stage1_next),
    .delay_word (d64_next)
  );

  always_ff @(posedge pipe_clk) begin
    d64_early   <= d64_read;
    d64_write   <= d64_next;
    stage1_word <= stage1_next;
  end

  // STAGE 2: BUTTERFLY II OVER 32 SAMPLES IN FFT_D32
  logic [31:0] d32_read;
  logic [31:0] d32_early;
  logic [31:0] d32_next;
  logic [31:0] d32_write;
  logic [31:0] stage2_next;
  logic [31:0] stage2_word;

  pfb_sram_2p256x32 FFT_D32 (
    .clk     (clk),
    .wr_en   (ring_write_en),
    .wr_addr ({3'b000, ring_write[4:0]}),
    .wr_data (d32_write),
    .rd_en   (fir_valid),
    .rd_addr ({3'b000, ring_read[4:0]}),
    .rd_data (d32_read)
  );

  pfb_fft_butterfly u_stage2 (
    .early      (d32_early),
    .late       (stage1_word),
    .combine    (pos_stage2[5]),
    .rotate     (pos_stage2[5] & pos_stage2[6]),
    .out_word   (stage2_next),
    .delay_word (d32_next)
  );

  always_ff @(posedge pipe_clk) begin
    d32_early   <= d32_read;
    d32_write   <= d32_next;
    stage2_word <= stage2_next;
  end

  // TWIDDLE W64
  logic [15:0] w64_real;
  logic [15:0] w64_diff;
  logic [15:0] w64_sum;
  logic [31:0] twiddle64_word;

  pfb_fft_twiddle64_rom u_rom64 (
    .index  (pos_twiddle64[6:1]),
    .w_real (w64_real),
    .w_diff (w64_diff),
    .w_sum  (w64_sum)
  );

  pfb_fft_twiddle u_twiddle64 (
    .clk    (pipe_clk),
    .x      (stage2_word),
    .w_real (w64_real),
    .w_diff (w64_diff),
    .w_sum  (w64_sum),
    .y      (twiddle64_word)
  );

  // STAGES 3 AND 4: BUTTERFLIES OVER 16 AND 8 SAMPLES
  logic [31:0] stage3_word;
  logic [31:0] stage4_word;

  pfb_fft_stage #(.DEPTH(16)) u_stage3 (
    .pipe_clk  (pipe_clk),
    .delay_clk (delay_clk),
    .late      (twiddle64_word),
    .combine   (pos_stage3[4]),
    .rotate    (1'b0),
    .out_word  (stage3_word)
  );

  pfb_fft_stage #(.DEPTH(8)) u_stage4 (
    .pipe_clk  (pipe_clk),
    .delay_clk (delay_clk),
    .late      (stage3_word),
    .combine   (pos_stage4[3]),
    .rotate    (pos_stage4[3] & pos_stage4[4]),
    .out_word  (stage4_word)
  );

  // TWIDDLE W16
  logic [15:0] w16_real;
  logic [15:0] w16_diff;
  logic [15:0] w16_sum;
  logic [31:0] twiddle16_word;

  pfb_fft_twiddle16_rom u_rom16 (
    .index  (pos_twiddle16[4:1]),
    .w_real (w16_real),
    .w_diff (w16_diff),
    .w_sum  (w16_sum)
  );

  pfb_fft_twiddle u_twiddle16 (
    .clk    (pipe_clk),
    .x      (stage4_word),
    .w_real (w16_real),
    .w_diff (w16_diff),
    .w_sum  (w16_sum),
    .y      (twiddle16_word)
  );

  // STAGES 5 AND 6: BUTTERFLIES OVER 4 AND 2 SAMPLES
  logic [31:0] stage5_word;

  pfb_fft_stage #(.DEPTH(4)) u_stage5 (
    .pipe_clk  (pipe_clk),
    .delay_clk (delay_clk),
    .late      (twiddle16_word),
    .combine   (pos_stage5[2]),
    .rotate    (1'b0),
    .out_word  (stage5_word)
  );

  pfb_fft_stage #(.DEPTH(2)) u_stage6 (
    .pipe_clk  (pipe_clk),
    .delay_clk (delay_clk),
    .late      (stage5_word),
    .combine   (pos_stage6[1]),
    .rotate    (pos_stage6[1] & pos_stage6[2]),
    .out_word  (fft_data)
  );

  // COMPLETE FRAMES
  // Word r of a frame leaves LATENCY samples after input sample r of the frame.
  // After a reset or a restart the output waits for word 0 of the new frame, so
  // the words still in the pipeline are dropped.
  logic       framed;         // a frame start has been seen since reset
  logic       restart_now;
  logic [7:0] fill_count;     // samples until the first word of the new frame
  logic       out_live;

  assign restart_now = fir_valid & fir_first & (fir_restart | ~framed);
  assign out_live    = framed & (fill_count == 8'd0) & ~restart_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed     <= 1'b0;
      fill_count <= 8'd0;
    end else if (fir_valid) begin
      if (restart_now) begin
        framed     <= 1'b1;
        fill_count <= 8'(LATENCY - 1);
      end else if (fill_count != 8'd0) begin
        fill_count <= fill_count - 8'd1;
      end
    end
  end

  // OUTPUT FLAGS
  // The word loaded at this step is position 0 when the output counter leaves 127,
  // since its reload value at a frame start is not 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end else begin
      fft_valid <= fir_valid & out_live;
      fft_first <= fir_valid & out_live & ~fir_first & (pos_out == 7'd127);
    end
  end

  // Channel of word r is bitreverse6(r)
  for (genvar i = 0; i < 6; i++) begin : g_channel
    assign fft_chan[i] = pos_out[6 - i];
  end

  assign fft_pol = pos_out[0];

endmodule
