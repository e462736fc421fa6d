`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD     = 7.1428;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real REG_CLK_OFFSET = 5.3;     // reg_clk is unrelated to clk
  localparam int  RESET_CYCLES   = 4;       // minimum low time of either reset
  localparam int  READY_EDGE     = 68;      // first clk edge at which a sample is accepted
  localparam int  RUN_EDGES      = 640;     // clk edges after rst_n rises
  localparam int  ACK_LIMIT      = 40;      // reg_clk edges, a clk-domain access included
  localparam int  FAULT_EDGE     = 300;

  localparam logic [7:0]  A_CONTROL    = 8'h02;
  localparam logic [7:0]  A_STATUS     = 8'h03;
  localparam logic [31:0] CONTROL_WORD = 32'h0000_0003;   // OUT_EN and CORR_EN

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        in_frame = 1'b0;
  logic        in_flag = 1'b0;
  wire         out_valid;
  wire  [31:0] out_data;
  wire  [5:0]  out_chan;
  wire         out_frame;
  wire         diode_on;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = 8'h00;
  logic [31:0] csr_wdata = 32'h0000_0000;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire  [7:0]  scan_out;

  rangpur_pfb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_frame  (in_frame),
    .in_flag   (in_flag),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_frame (out_frame),
    .diode_on  (diode_on),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // CLOCKS AND RESETS
  // Both resets are low from time zero and rise after exactly their minimum
  // length, away from their clock's rising edge.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
  initial #(RESET_CYCLES * REG_CLK_PERIOD) reg_rst_n = 1'b1;

  int clk_edge = 0;       // rising edges of clk since rst_n rose
  int reg_edge = 0;       // rising edges of reg_clk since reg_rst_n rose

  always @(posedge clk) if (rst_n) clk_edge <= clk_edge + 1;
  always @(posedge reg_clk) if (reg_rst_n) reg_edge <= reg_edge + 1;

  // SAMPLE STREAM
  // One known sample at every edge from edge 1 on, with the frame strobe
  // placed so that frame 0 starts at the first edge that accepts samples.
  // The samples before it are dropped.
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk) begin
    if (rst_n) begin
      in_valid <= 1'b1;
      in_data  <= lfsr;
      in_frame <= (((clk_edge + 1 - READY_EDGE) % 128 + 128) % 128) == 0;
      lfsr     <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // REGISTER PORT
  int failures = 0;
  int accesses_done = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) $display("FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] wdata);
    int edges;
    @(negedge reg_clk);
    csr_we    = we;
    csr_addr  = address;
    csr_wdata = wdata;
    csr_req   = 1'b1;
    edges = 0;
    while (csr_ack !== 1'b1 && edges < ACK_LIMIT) begin
      @(negedge reg_clk);
      edges++;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %02h within %0d reg_clk cycles", address, ACK_LIMIT));
    end else begin
      accesses_done++;
      $display("%s of address %02h acknowledged after %0d reg_clk cycles, csr_rdata %08h",
               we ? "write" : "read", address, edges, csr_rdata);
    end
    csr_req = 1'b0;
    edges = 0;
    while (csr_ack !== 1'b0 && edges < ACK_LIMIT) begin
      @(negedge reg_clk);
      edges++;
    end
    csr_we    = 1'b0;
    csr_addr  = 8'h00;
    csr_wdata = 32'h0;
  endtask

  // The write enables the output and the correlator, and the status read
  // crosses to the clk domain, where it waits for the identity load.
  initial begin
    wait (reg_edge == 2);
    access(1'b1, A_CONTROL, CONTROL_WORD);
    access(1'b0, A_STATUS, 32'h0);
  end

  // PLANTED FAULT
  // +plant_x makes diode_on unknown for one cycle, which the check must catch.
  initial begin
    if ($test$plusargs("plant_x")) begin
      wait (clk_edge == FAULT_EDGE);
      @(posedge clk);
      force dut.diode_on = 1'bx;
      @(posedge clk);
      release dut.diode_on;
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, from the first
  // rising edge after their reset rises. out_data and csr_rdata carry data,
  // and they are checked too, since both are 0 whenever they are not valid.
  localparam int OUT_VALID = 0;
  localparam int OUT_FRAME = 1;
  localparam int OUT_CHAN  = 2;
  localparam int DIODE_ON  = 3;
  localparam int OUT_DATA  = 4;
  localparam int CSR_ACK   = 5;
  localparam int CSR_RDATA = 6;
  localparam int OUTPUTS   = 7;

  int          clk_checked = 0;
  int          reg_checked = 0;
  int          unknown_cycles [OUTPUTS];
  int          valid_words = 0;
  int          frames_out = 0;
  int          diode_rises = 0;
  logic        diode_last = 1'b0;
  logic [31:0] signature = 32'hFFFF_FFFF;

  function automatic string output_name(input int index);
    case (index)
      OUT_VALID: return "out_valid";
      OUT_FRAME: return "out_frame";
      OUT_CHAN:  return "out_chan";
      DIODE_ON:  return "diode_on";
      OUT_DATA:  return "out_data";
      CSR_ACK:   return "csr_ack";
      default:   return "csr_rdata";
    endcase
  endfunction

  task automatic judge(input int index, input logic known);
    if (!known) begin
      if (unknown_cycles[index] == 0) fail($sformatf("%s is unknown", output_name(index)));
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && clk_edge >= 1) begin
      clk_checked++;
      judge(OUT_VALID, !$isunknown(out_valid));
      judge(OUT_FRAME, !$isunknown(out_frame));
      judge(OUT_CHAN, !$isunknown(out_chan));
      judge(DIODE_ON, !$isunknown(diode_on));
      judge(OUT_DATA, !$isunknown(out_data));
      if (out_valid === 1'b1) valid_words++;
      if (out_frame === 1'b1) frames_out++;
      if (diode_on === 1'b1 && diode_last === 1'b0) diode_rises++;
      diode_last = diode_on;
      signature = {signature[30:0], 1'b0} ^ (signature[31] ? 32'h04C1_1DB7 : 32'h0)
                ^ out_data ^ {out_valid, out_frame, diode_on, out_chan, 23'h0};
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n && reg_edge >= 1) begin
      reg_checked++;
      judge(CSR_ACK, !$isunknown(csr_ack));
      judge(CSR_RDATA, !$isunknown(csr_rdata));
    end
  end

  // RESULT
  initial begin
    wait (clk_edge == RUN_EDGES);
    @(negedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-10s unknown in %0d cycles", output_name(index), unknown_cycles[index]);
    end
    $display("%0d clk and %0d reg_clk cycles checked, %0d valid words, %0d frames, diode_on rose %0d times",
             clk_checked, reg_checked, valid_words, frames_out, diode_rises);
    $display("output signature %08h", signature);
    if (accesses_done != 2) fail("the register write and read did not both complete");
    if (frames_out == 0) fail("no frame reached the output, so the check saw no traffic");
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
