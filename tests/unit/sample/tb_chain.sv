// Testbench of the input stage, the FIR and the FFT in a chain, driven from a stimulus file.
module tb_chain #(
  parameter int TAPS = 3
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ready = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        in_frame = 1'b0;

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

  pfb_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready       (ready),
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
    .rst_n       (rst_n),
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
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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

  always #5 clk = ~clk;

  // Both ports of a two-port macro on one row in one cycle
  function automatic logic collision(input logic wr_en, input logic rd_en, input logic [7:0] wr_addr, input logic [7:0] rd_addr);
    return wr_en && rd_en && (wr_addr == rd_addr);
  endfunction

  string dir;
  int    stim;
  int    smp_log;
  int    err_log;
  int    fir_log;
  int    fft_log;
  int    collide_log;
  int    cycle;
  int    fields;
  int    line_ready;
  int    line_valid;
  int    line_frame;
  int    line_data;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    stim    = $fopen({dir, "/stim.txt"}, "r");
    smp_log = $fopen({dir, "/smp.log"}, "w");
    err_log = $fopen({dir, "/err.log"}, "w");
    fir_log = $fopen({dir, "/fir.log"}, "w");
    fft_log = $fopen({dir, "/fft.log"}, "w");
    collide_log = $fopen({dir, "/collide.log"}, "w");
    if (stim == 0) begin
      $fatal(1, "no stimulus in %s", dir);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    forever begin
      @(negedge clk);
      if (smp_valid) $fdisplay(smp_log, "%0d %02x %x %04x", cycle, smp_pos, smp_restart, smp_data);
      if (frame_error) $fdisplay(err_log, "%0d", cycle);
      if (fir_valid) $fdisplay(fir_log, "%0d %x %x %08x", cycle, fir_first, fir_restart, fir_data);
      if (fft_valid) $fdisplay(fft_log, "%0d %02x %x %x %08x", cycle, fft_chan, fft_pol, fft_first, fft_data);
      if (collision(u_fir.FIR_D1.wr_en, u_fir.FIR_D1.rd_en, u_fir.FIR_D1.wr_addr, u_fir.FIR_D1.rd_addr)) begin
        $fdisplay(collide_log, "%0d FIR_D1", cycle);
      end
      if (collision(u_fir.FIR_D23.wr_en, u_fir.FIR_D23.rd_en, u_fir.FIR_D23.wr_addr, u_fir.FIR_D23.rd_addr)) begin
        $fdisplay(collide_log, "%0d FIR_D23", cycle);
      end
      if (collision(u_fft.FFT_D64.wr_en, u_fft.FFT_D64.rd_en, u_fft.FFT_D64.wr_addr, u_fft.FFT_D64.rd_addr)) begin
        $fdisplay(collide_log, "%0d FFT_D64", cycle);
      end
      if (collision(u_fft.FFT_D32.wr_en, u_fft.FFT_D32.rd_en, u_fft.FFT_D32.wr_addr, u_fft.FFT_D32.rd_addr)) begin
        $fdisplay(collide_log, "%0d FFT_D32", cycle);
      end
      fields = $fscanf(stim, "%h %h %h %h\n", line_ready, line_valid, line_frame, line_data);
      if (fields != 4) begin
        $fclose(smp_log);
        $fclose(err_log);
        $fclose(fir_log);
        $fclose(fft_log);
        $fclose(collide_log);
        $finish;
      end
      ready    = line_ready[0];
      in_valid = line_valid[0];
      in_frame = line_frame[0];
      in_data  = line_data[15:0];
      cycle++;
    end
  end

endmodule
