// Jones stage: coefficient banks, bank swap and the 2x2 complex matrix product.
module pfb_jones (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  input  logic [5:0]  fft_chan,
  input  logic        fft_pol,
  input  logic        fft_first,

  output logic        jon_valid,
  output logic [31:0] jon_x,
  output logic [31:0] jon_y,
  output logic [5:0]  jon_chan,
  output logic        jon_first,

  input  logic        sol_swap_req,
  input  logic        csr_swap_req,
  input  logic        sol_busy,
  output logic        active_bank,
  output logic        swap_pending,
  output logic        swap_done,
  output logic        swap_from_csr,

  input  logic        row_rd_req,
  input  logic [5:0]  row_rd_chan,
  output logic        row_rd_ack,
  output logic [63:0] row_rd_x,
  output logic [63:0] row_rd_y,
  input  logic        row_wr_en,
  input  logic [5:0]  row_wr_chan,
  input  logic [63:0] row_wr_x,
  input  logic [63:0] row_wr_y,

  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [8:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_done,
  output logic [31:0] coef_rdata
);

  localparam logic [63:0] IDENTITY_X = 64'h4000_0000_0000_0000;
  localparam logic [63:0] IDENTITY_Y = 64'h0000_0000_4000_0000;

  // IDENTITY LOAD
  // The count starts from 0 in the cycle in which the reset is released.
  // Counts 1 to 64 write rows 1 to 63 and then row 0, and init_done rises two
  // cycles after the last write, in the 68th cycle after rst_n rises at the port.
  logic [6:0] init_count;
  logic       init_write;
  logic [5:0] init_row;

  assign init_write = (init_count != 7'd0) && (init_count <= 7'd64);
  assign init_row   = init_count[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 7'd0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
      init_done  <= (init_count == 7'd65);
    end
  end

  // BANK SWAP
  // A request that arrives while a swap is pending, up to and including the
  // cycle in which the swap takes effect, joins that swap. A pending swap
  // waits while the solver is busy, because the solver reads the active rows
  // and writes the shadow rows until its own request, which then joins it.
  // A register request accepted just before busy rises is held this way.
  logic swap_now;
  logic swap_by_csr;     // a register request is among the pending causes

  assign swap_now = fft_valid && fft_first && swap_pending && !sol_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      swap_by_csr   <= 1'b0;
      swap_done     <= 1'b0;
      swap_from_csr <= 1'b0;
    end else begin
      swap_done     <= swap_now;
      swap_from_csr <= swap_now && (swap_by_csr || csr_swap_req);
      if (swap_now) begin
        active_bank  <= !active_bank;
        swap_pending <= 1'b0;
        swap_by_csr  <= 1'b0;
      end else begin
        swap_pending <= swap_pending || sol_swap_req || csr_swap_req;
        swap_by_csr  <= swap_by_csr || csr_swap_req;
      end
    end
  end

  // INPUT PIPELINE
  // Stage A takes the FFT word and reads the coefficients of an X word. The
  // read data is captured at stage C, where the X word waits for its Y word.
  logic        stage_a_valid;
  logic [31:0] stage_a_data;
  logic [5:0]  stage_a_chan;
  logic        stage_a_pol;
  logic        stage_a_first;
  logic        stage_b_valid;
  logic [31:0] stage_b_data;
  logic [5:0]  stage_b_chan;
  logic        stage_b_pol;
  logic        stage_b_first;
  logic        stage_c_valid;
  logic [31:0] stage_c_data;
  logic [5:0]  stage_c_chan;
  logic        stage_c_pol;
  logic        stage_c_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_a_valid <= fft_valid;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_data  <= fft_data;
    stage_a_chan  <= fft_chan;
    stage_a_pol   <= fft_pol;
    stage_a_first <= fft_first;
    stage_b_data  <= stage_a_data;
    stage_b_chan  <= stage_a_chan;
    stage_b_pol   <= stage_a_pol;
    stage_b_first <= stage_a_first;
    stage_c_data  <= stage_b_data;
    stage_c_chan  <= stage_b_chan;
    stage_c_pol   <= stage_b_pol;
    stage_c_first <= stage_b_first;
  end

  // SOLVER ROW WRITE
  // The solver sends its shadow write a cycle ahead from the middle of the die,
  // and the write is registered here beside the macros. The write enable and
  // every use of it below are the registered copy.
  logic        row_write;
  logic [5:0]  row_write_chan;
  logic [63:0] row_write_x;
  logic [63:0] row_write_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= row_wr_en;
    end
  end

  // The X row changes only after a row read, and the Y row only while the
  // solver is busy. Both enables are set while rst_n is low, so that these
  // registers follow the solver's rows through a reset as before.
  logic row_x_changed;
  logic row_y_changed;
  logic row_write_x_clk;
  logic row_write_y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_x_changed <= 1'b1;
      row_y_changed <= 1'b1;
    end else begin
      row_x_changed <= row_rd_ack;
      row_y_changed <= sol_busy;
    end
  end

  pfb_clock_gate u_row_write_x_gate (
    .clk         (clk),
    .enable      (row_x_changed),
    .test_enable (scan_en),
    .gclk        (row_write_x_clk)
  );

  pfb_clock_gate u_row_write_y_gate (
    .clk         (clk),
    .enable      (row_y_changed),
    .test_enable (scan_en),
    .gclk        (row_write_y_clk)
  );

  always_ff @(posedge clk) begin
    row_write_chan <= row_wr_chan;
  end

  always_ff @(posedge row_write_x_clk) begin
    row_write_x <= row_wr_x;
  end

  always_ff @(posedge row_write_y_clk) begin
    row_write_y <= row_wr_y;
  end

  // MEMORY REQUESTS
  // The Jones read of an X word always goes first. X words are at least two
  // clocks apart, so a waiting row or register read is served within a cycle.
  logic        jones_read;
  logic        row_pending;
  logic [5:0]  row_chan;
  logic        row_issue;
  logic        coef_pending;
  logic        coef_write;
  logic        coef_bank_active;
  logic        coef_row;
  logic        coef_column;
  logic [5:0]  coef_chan;
  logic [31:0] coef_data;
  logic        coef_read_issue;
  logic        coef_write_issue;

  assign jones_read = stage_a_valid && !stage_a_pol;
  assign row_issue  = row_pending && !jones_read;

  assign coef_read_issue  = coef_pending && !coef_write && !jones_read && !row_pending
                         && (coef_bank_active || !row_write);
  assign coef_write_issue = coef_pending && coef_write && !row_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending  <= 1'b0;
      coef_pending <= 1'b0;
    end else begin
      row_pending  <= row_rd_req || (row_pending && !row_issue);
      coef_pending <= coef_req || (coef_pending && !coef_read_issue && !coef_write_issue);
    end
  end

  logic coef_request_clk;

  pfb_clock_gate u_coef_request_gate (
    .clk         (clk),
    .enable      (coef_req),
    .test_enable (scan_en),
    .gclk        (coef_request_clk)
  );

  always_ff @(posedge clk) begin
    if (row_rd_req) begin
      row_chan <= row_rd_chan;
    end
  end

  always_ff @(posedge coef_request_clk) begin
    if (coef_req) begin
      coef_write       <= coef_we;
      coef_bank_active <= coef_addr[8];
      coef_row         <= coef_addr[7];
      coef_column      <= coef_addr[6];
      coef_chan        <= coef_addr[5:0];
      coef_data        <= coef_wdata;
    end
  end

  // Active bank: Jones, row and register reads.
  logic       active_en_x;
  logic       active_en_y;
  logic [5:0] active_addr;
  logic       coef_active_read;

  assign coef_active_read = coef_read_issue && coef_bank_active;
  assign active_en_x = jones_read || row_issue || (coef_active_read && !coef_row);
  assign active_en_y = jones_read || row_issue || (coef_active_read && coef_row);

  always_comb begin
    if (jones_read) begin
      active_addr = stage_a_chan;
    end else if (row_issue) begin
      active_addr = row_chan;
    end else begin
      active_addr = coef_chan;
    end
  end

  // Shadow bank: solver row writes, register writes and register reads.
  logic        coef_shadow_access;
  logic        shadow_en_x;
  logic        shadow_en_y;
  logic        shadow_we;
  logic [5:0]  shadow_addr;
  logic [63:0] shadow_wdata_x;
  logic [63:0] shadow_wdata_y;
  logic [63:0] shadow_wmask;

  assign coef_shadow_access = coef_write_issue || (coef_read_issue && !coef_bank_active);
  assign shadow_en_x = row_write || (coef_shadow_access && !coef_row);
  assign shadow_en_y = row_write || (coef_shadow_access && coef_row);
  assign shadow_we   = row_write || coef_write_issue;

  always_comb begin
    if (row_write) begin
      shadow_addr    = row_write_chan;
      shadow_wdata_x = row_write_x;
      shadow_wdata_y = row_write_y;
      shadow_wmask   = {64{1'b1}};
    end else begin
      shadow_addr    = coef_chan;
      shadow_wdata_x = {coef_data, coef_data};
      shadow_wdata_y = {coef_data, coef_data};
      shadow_wmask   = coef_column ? {32'h0000_0000, 32'hffff_ffff} : {32'hffff_ffff, 32'h0000_0000};
    end
  end

  // MACROS
  // Bank b is active while active_bank equals b. The identity load writes both
  // banks and comes before every other access.
  logic [1:0]       bank_en_x;
  logic [1:0]       bank_en_y;
  logic [1:0]       bank_we;
  logic [1:0][5:0]  bank_addr;
  logic [1:0][63:0] bank_wdata_x;
  logic [1:0][63:0] bank_wdata_y;
  logic [1:0][63:0] bank_wmask;
  logic [63:0]      rdata_x0;
  logic [63:0]      rdata_y0;
  logic [63:0]      rdata_x1;
  logic [63:0]      rdata_y1;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic is_active;

      is_active = (active_bank == 1'(bank));
      if (init_write) begin
        bank_en_x[bank]    = 1'b1;
        bank_en_y[bank]    = 1'b1;
        bank_we[bank]      = 1'b1;
        bank_addr[bank]    = init_row;
        bank_wdata_x[bank] = IDENTITY_X;
        bank_wdata_y[bank] = IDENTITY_Y;
        bank_wmask[bank]   = {64{1'b1}};
      end else begin
        bank_en_x[bank]    = is_active ? active_en_x : shadow_en_x;
        bank_en_y[bank]    = is_active ? active_en_y : shadow_en_y;
        bank_we[bank]      = !is_active && shadow_we;
        bank_addr[bank]    = is_active ? active_addr : shadow_addr;
        bank_wdata_x[bank] = shadow_wdata_x;
        bank_wdata_y[bank] = shadow_wdata_y;
        bank_wmask[bank]   = shadow_wmask;
      end
    end
  end

  pfb_sram_1p64x64 JONES_X0 (
    .clk   (clk),
    .en    (bank_en_x[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata_x[0]),
    .wmask (bank_wmask[0]),
    .rdata (rdata_x0)
  );

  pfb_sram_1p64x64 JONES_Y0 (
    .clk   (clk),
    .en    (bank_en_y[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata_y[0]),
    .wmask (bank_wmask[0]),
    .rdata (rdata_y0)
  );

  pfb_sram_1p64x64 JONES_X1 (
    .clk   (clk),
    .en    (bank_en_x[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata_x[1]),
    .wmask (bank_wmask[1]),
    .rdata (rdata_x1)
  );

  pfb_sram_1p64x64 JONES_Y1 (
    .clk   (clk),
    .en    (bank_en_y[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata_y[1]),
    .wmask (bank_wmask[1]),
    .rdata (rdata_y1)
  );

  // READ CAPTURE
  // At most one read is made a cycle, so one register pair at the macro pins
  // takes the read data of whichever bank was read.
  logic        read_bank;
  logic        read_bank_next;
  logic [63:0] capture_x;
  logic [63:0] capture_y;

  assign read_bank_next = (coef_read_issue && !coef_bank_active) ? !active_bank : active_bank;

  always_ff @(posedge clk) begin
    read_bank <= read_bank_next;
  end

  // The capture registers change only after a read or a change of read_bank.
  // The enable is set while rst_n is low, because the reset moves read_bank.
  logic capture_enable;
  logic capture_x_clk;
  logic capture_y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b1;
    end else begin
      capture_enable <= jones_read || row_issue || coef_read_issue || (read_bank_next != read_bank);
    end
  end

  pfb_clock_gate u_capture_x_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_x_clk)
  );

  pfb_clock_gate u_capture_y_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_y_clk)
  );

  always_ff @(posedge capture_x_clk) begin
    capture_x <= read_bank ? rdata_x1 : rdata_x0;
  end

  always_ff @(posedge capture_y_clk) begin
    capture_y <= read_bank ? rdata_y1 : rdata_y0;
  end

  // Row read acknowledge and register access completion.
  logic row_read_stage;
  logic coef_read_stage;
  logic coef_read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read_stage   <= 1'b0;
      row_rd_ack       <= 1'b0;
      coef_read_stage  <= 1'b0;
      coef_read_select <= 1'b0;
      coef_done        <= 1'b0;
    end else begin
      row_read_stage   <= row_issue;
      row_rd_ack       <= row_read_stage;
      coef_read_stage  <= coef_read_issue;
      coef_read_select <= coef_read_stage;
      coef_done        <= coef_read_select || coef_write_issue;
    end
  end

  assign row_rd_x = capture_x;
  assign row_rd_y = capture_y;

  // The register file lies across the die, so the selected word is
  // registered here and the read completes a cycle later.
  logic coef_read_clk;

  pfb_clock_gate u_coef_read_gate (
    .clk         (clk),
    .enable      (coef_read_select),
    .test_enable (scan_en),
    .gclk        (coef_read_clk)
  );

  always_ff @(posedge coef_read_clk) begin
    if (coef_read_select) begin
      case ({coef_row, coef_column})
        2'b00:   coef_rdata <= capture_x[63:32];
        2'b01:   coef_rdata <= capture_x[31:0];
        2'b10:   coef_rdata <= capture_y[63:32];
        default: coef_rdata <= capture_y[31:0];
      endcase
    end
  end

  // PAIRING
  // An X word waits at stage C in x_hold with its coefficients. The pair is
  // multiplied when its Y word reaches stage C.
  logic        x_held;
  logic [31:0] x_hold;
  logic [5:0]  x_chan;
  logic        x_first;
  logic [23:0] coef_11;
  logic [23:0] coef_12;
  logic [23:0] coef_21;
  logic [23:0] coef_22;
  logic        x_arrives;
  logic        pair_start;

  assign x_arrives  = stage_c_valid && !stage_c_pol;
  assign pair_start = stage_c_valid && stage_c_pol && x_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_held <= 1'b0;
    end else begin
      x_held <= x_arrives || (x_held && !pair_start);
    end
  end

  // The coefficient enable is x_arrives taken a stage early, and it is set
  // while rst_n is low like the other enables.
  logic x_arriving;
  logic coef_x_clk;
  logic coef_y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_arriving <= 1'b1;
    end else begin
      x_arriving <= stage_b_valid && !stage_b_pol;
    end
  end

  pfb_clock_gate u_coef_x_gate (
    .clk         (clk),
    .enable      (x_arriving),
    .test_enable (scan_en),
    .gclk        (coef_x_clk)
  );

  pfb_clock_gate u_coef_y_gate (
    .clk         (clk),
    .enable      (x_arriving),
    .test_enable (scan_en),
    .gclk        (coef_y_clk)
  );

  always_ff @(posedge clk) begin
    if (x_arrives) begin
      x_hold  <= stage_c_data;
      x_chan  <= stage_c_chan;
      x_first <= stage_c_first;
    end
  end

  // The multipliers take the upper 12 bits of each 16-bit part.
  always_ff @(posedge coef_x_clk) begin
    if (x_arrives) begin
      coef_11 <= {capture_x[63:52], capture_x[47:36]};
      coef_12 <= {capture_x[31:20], capture_x[15:4]};
    end
  end

  always_ff @(posedge coef_y_clk) begin
    if (x_arrives) begin
      coef_21 <= {capture_y[63:52], capture_y[47:36]};
      coef_22 <= {capture_y[31:20], capture_y[15:4]};
    end
  end

  // MULTIPLY
  // The product unit forms X' in the clock after the pair starts and Y' in the
  // clock after that, so one set of multipliers serves both rows.
  logic [2:0]  multiply_stage;   // X' in stage 1, X' in stage 2 and Y' in stage 1, Y' in stage 2
  logic [5:0]  pair_chan;
  logic        pair_first;
  logic [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_stage <= 3'b000;
    end else begin
      multiply_stage <= {multiply_stage[1:0], pair_start};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_chan  <= x_chan;
      pair_first <= x_first;
    end
  end

  pfb_jones_dot u_dot (
    .clk       (clk),
    .coef_x    (pair_start ? coef_11 : coef_21),
    .coef_y    (pair_start ? coef_12 : coef_22),
    .data_load (pair_start),
    .x         (x_hold),
    .y         (stage_c_data),
    .result    (product)
  );

  // OUTPUT
  // jon_x, jon_chan and jon_first load one clock ahead of jon_y and hold
  // through the cycle of jon_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jon_valid <= 1'b0;
    end else begin
      jon_valid <= multiply_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_stage[1]) begin
      jon_x     <= product;
      jon_chan  <= pair_chan;
      jon_first <= pair_first;
    end
    if (multiply_stage[2]) begin
      jon_y <= product;
    end
  end

endmodule
