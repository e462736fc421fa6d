// Testbench of the FFT alone, driven with full-scale words from a stimulus file.
module tb_fft;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fir_valid = 1'b0;
  logic [31:0] fir_data = 32'h0;
  logic        fir_first = 1'b0;
  logic        fir_restart = 1'b0;
  logic        fft_valid;
  logic [31:0] fft_data;
  logic [5:0]  fft_chan;
  logic        fft_pol;
  logic        fft_first;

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

  string dir;
  int    stim;
  int    fft_log;
  int    cycle;
  int    fields;
  int    line_valid;
  int    line_first;
  int    line_restart;
  int    line_data;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    stim    = $fopen({dir, "/stim.txt"}, "r");
    fft_log = $fopen({dir, "/fft.log"}, "w");
    if (stim == 0) begin
      $fatal(1, "no stimulus in %s", dir);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    forever begin
      @(negedge clk);
      if (fft_valid) $fdisplay(fft_log, "%0d %02x %x %x %08x", cycle, fft_chan, fft_pol, fft_first, fft_data);
      fields = $fscanf(stim, "%h %h %h %h\n", line_valid, line_first, line_restart, line_data);
      if (fields != 4) begin
        $fclose(fft_log);
        $finish;
      end
      fir_valid   = line_valid[0];
      fir_first   = line_first[0];
      fir_restart = line_restart[0];
      fir_data    = line_data;
      cycle++;
    end
  end

endmodule
