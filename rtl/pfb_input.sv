// Input registers, frame alignment and sample positions.
module pfb_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_frame,
  output logic        smp_valid,
  output logic [15:0] smp_data,
  output logic [6:0]  smp_pos,
  output logic        smp_restart,
  output logic        frame_error
);

  // PORT REGISTERS
  logic        port_valid;
  logic        port_frame;
  logic [15:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_frame <= in_frame;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // FRAME ALIGNMENT
  logic       aligned;      // a strobe has fixed the frame position
  logic [6:0] next_pos;     // position expected for the next sample
  logic       accepted;
  logic       at_start;
  logic       keep;
  logic       restart;
  logic       error;
  logic [6:0] position;

  assign accepted = port_valid & ready;
  assign at_start = (next_pos == 7'd0);
  assign keep     = accepted & (port_frame | (aligned & ~at_start));
  assign restart  = accepted & port_frame & (~aligned | ~at_start);
  assign error    = accepted & aligned & (port_frame ^ at_start);
  assign position = port_frame ? 7'd0 : next_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned  <= 1'b0;
      next_pos <= 7'd0;
    end else begin
      if (accepted) begin
        aligned <= port_frame | (aligned & ~at_start);
      end
      if (keep) begin
        next_pos <= position + 7'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_pos     <= 7'd0;
      smp_restart <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      smp_valid   <= keep;
      smp_pos     <= position;
      smp_restart <= restart;
      frame_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= port_data;
  end

endmodule
