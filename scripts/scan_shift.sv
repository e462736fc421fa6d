// Shift test of every scan chain in the layout netlist, each output checked a chain length after its input.
`timescale 1ns/1ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 200;       // compared beyond the longest chain

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rangpur_pfb dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   (16'h0000),
    .in_frame  (1'b0),
    .in_flag   (1'b0),
    .out_valid (),
    .out_data  (),
    .out_chan  (),
    .out_frame (),
    .diode_on  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .csr_req   (1'b0),
    .csr_we    (1'b0),
    .csr_addr  (8'h00),
    .csr_wdata (32'h0000_0000),
    .csr_ack   (),
    .csr_rdata (),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both shift at 25 MHz. reg_clk runs 7 ns behind clk, since the two are
  // unrelated.
  always #20 clk = ~clk;

  initial begin
    #7;
    forever #20 reg_clk = ~reg_clk;
  end

  // CHAINS
  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int finished;

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) pattern[chain][bit_index] = 1'($urandom);
    end
  end

  // Each chain takes a new bit on the falling edge of its clock. The bit sent
  // at falling edge n is shifted in at the next rising edge and reaches the
  // scan output after the length-th rising edge, where falling edge
  // n + length samples it.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == 7) ? reg_clk : clk;
    int edge_count = 0;
    logic bit_in = 1'b0;

    assign scan_in[chain] = bit_in;

    always @(negedge shift_clock) begin
      if (edge_count < cycles) begin
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d expected %0b, scan_out %0b", chain, edge_count - length[chain],
                       pattern[chain][edge_count - length[chain]], scan_out[chain]);
            end
            mismatches[chain]++;
          end
        end
        bit_in <= pattern[chain][edge_count];
        edge_count++;
        if (edge_count == cycles) finished++;
      end
    end
  end

  // RESULT
  initial begin
    int failed = 0;
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != cycles - length[chain]) failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// The library clock gate, which Yosys does not model from the Liberty: the
// enable passes a latch that is open while the clock is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
