// Output stage: each channel pair leaves as X' then Y' on two consecutive clocks.
module pfb_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_en,

  input  logic        jon_valid,
  input  logic [31:0] jon_x,
  input  logic [31:0] jon_y,
  input  logic [5:0]  jon_chan,
  input  logic        jon_first,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_chan,
  output logic        out_frame
);

  // FRAME GATING
  // OUT_EN is taken at the first pair of each frame, so a frame is delivered
  // whole or not at all.
  logic frame_enable;
  logic deliver;

  assign deliver = jon_valid && (jon_first ? out_en : frame_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
    end else if (jon_valid && jon_first) begin
      frame_enable <= out_en;
    end
  end

  // OUTPUT REGISTERS
  // Pairs are at least two clocks apart, so the Y word never meets the next X word.
  logic        y_pending;
  logic [31:0] y_hold;

  always_ff @(posedge clk) begin
    if (deliver) begin
      y_hold <= jon_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pending <= 1'b0;
      out_valid <= 1'b0;
      out_data  <= 32'h0000_0000;
      out_chan  <= 6'd0;
      out_frame <= 1'b0;
    end else begin
      y_pending <= deliver;
      out_valid <= deliver || y_pending;
      if (deliver) begin
        out_data  <= jon_x;
        out_chan  <= jon_chan;
        out_frame <= jon_first;
      end else if (y_pending) begin
        out_data  <= y_hold;
        out_frame <= 1'b0;
      end else begin
        out_data  <= 32'h0000_0000;
        out_chan  <= 6'd0;
        out_frame <= 1'b0;
      end
    end
  end

endmodule
