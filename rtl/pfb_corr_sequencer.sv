// Noise-diode sequencer over the frames at the correlator input.
module pfb_corr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        corr_en,
  input  logic        hold,
  input  logic [7:0]  blank_frames,
  input  logic [15:0] accum_frames,
  input  logic [3:0]  req_shift,

  input  logic        frame_start,       // first pair of a frame at the correlator input
  input  logic        frame_end,         // last pair of a frame
  input  logic        frame_edge,        // a frame's first or last pair is at the input, valid or not
  input  logic        accum_enable,      // the frame in progress is accumulated
  input  logic        rmw_busy,          // sum writes still in flight

  input  logic        sol_busy,
  input  logic        swap_pending,
  input  logic        swap_done,
  input  logic        swap_from_csr,

  output logic        accum_frame_next,  // the frame that starts now is accumulated
  output logic        diode_on,
  output logic        sums_fresh,        // no frame of the period accumulated yet
  output logic [3:0]  shift_amount,
  output logic        period_done,
  output logic        seq_stopped,
  output logic        seq_held,
  output logic [15:0] period_count
);

  typedef enum logic [1:0] {
    SEQ_IDLE,   // no period, one starts at the next frame boundary when enabled
    SEQ_RUN,    // a period runs
    SEQ_WAIT,   // HOLD: waiting for the solve and the swap of the closed period
    SEQ_HELD    // HOLD: stopped
  } seq_state_t;

  seq_state_t  seq_state;
  logic        off_half;       // 0 in the on half, 1 in the off half
  logic        accumulating;   // the half has passed its blanked frames
  logic [15:0] frames_left;    // frames of the current phase still to come, this one included
  logic [7:0]  blank_length;
  logic [15:0] accum_length;
  logic        csr_swap_seen;  // a register swap took effect at the Jones input
  logic        idle_seen;      // the solver was idle and no swap pending in the last cycle

  // FRAME BOUNDARY
  // A register swap is applied at the boundary of the first frame that uses
  // the new bank. The period is dropped when an earlier frame of it was
  // accumulated with the old bank.
  logic accumulated_before;
  logic period_continues;
  logic period_starts;
  logic boundary;

  assign boundary           = frame_start && !restart;
  assign accumulated_before = accum_enable || !sums_fresh;
  assign period_continues   = (seq_state == SEQ_RUN) && corr_en && !(csr_swap_seen && accumulated_before);
  assign period_starts      = !period_continues && corr_en && (seq_state == SEQ_RUN || seq_state == SEQ_IDLE);
  assign accum_frame_next   = boundary && period_continues && accumulating;

  // FRAME END
  // A register swap that took effect during the period's last frame, or is
  // still pending at its last pair, lands on the next frame, so the period is
  // dropped there instead of closed. Its swap_done comes 5 cycles before the
  // last pair at the full input rate, and after it when the input pauses.
  // A pending swap counts as a register swap, because the solver's own swap
  // lands within the blanking that follows its period.
  logic phase_last;
  logic frame_counted;
  logic swap_next;
  logic period_closes;

  assign phase_last    = (frames_left == 16'd1);
  assign frame_counted = frame_end && !restart && (seq_state == SEQ_RUN) && (!accumulating || accum_enable);
  assign swap_next     = csr_swap_seen || (swap_done && swap_from_csr) || swap_pending;
  assign period_closes = frame_counted && accumulating && phase_last && off_half && !swap_next;

  // HOLD
  // The solver raises busy in the second cycle after the last pair and asks for
  // the swap in the cycle in which busy falls, so the wait ends only after two
  // cycles in a row without a solve or a pending swap.
  logic solve_idle;

  assign solve_idle = !sol_busy && !swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state     <= SEQ_IDLE;
      off_half      <= 1'b0;
      accumulating  <= 1'b0;
      shift_amount  <= 4'd0;
      diode_on      <= 1'b0;
      sums_fresh    <= 1'b0;
      csr_swap_seen <= 1'b0;
      idle_seen     <= 1'b0;
      period_done   <= 1'b0;
    end else begin
      period_done <= period_closes;
      idle_seen   <= (seq_state == SEQ_WAIT) && solve_idle;

      if (swap_done && swap_from_csr) begin
        csr_swap_seen <= 1'b1;
      end else if (frame_start || restart) begin
        csr_swap_seen <= 1'b0;
      end

      case (seq_state)
        SEQ_IDLE, SEQ_RUN: begin
          if (restart) begin
            seq_state <= SEQ_IDLE;
          end else if (boundary) begin
            if (period_continues) begin
              sums_fresh <= sums_fresh && !accum_enable;
              diode_on   <= !off_half;
            end else if (period_starts) begin
              seq_state    <= SEQ_RUN;
              off_half     <= 1'b0;
              accumulating <= 1'b0;
              shift_amount <= req_shift;
              sums_fresh   <= 1'b1;
              diode_on     <= 1'b1;
            end else begin
              seq_state <= SEQ_IDLE;
              diode_on  <= 1'b0;
            end
          end else if (frame_counted && phase_last) begin
            if (!accumulating) begin
              accumulating <= 1'b1;
            end else if (!off_half) begin
              off_half     <= 1'b1;
              accumulating <= 1'b0;
            end else if (swap_next) begin
              seq_state <= SEQ_IDLE;
            end else begin
              if (hold) begin
                seq_state <= SEQ_WAIT;
              end else begin
                seq_state <= SEQ_IDLE;
              end
            end
          end
        end
        SEQ_WAIT: begin
          if (!hold) begin
            seq_state <= SEQ_IDLE;
          end else if (idle_seen && solve_idle) begin
            seq_state <= SEQ_HELD;
          end
        end
        default: begin
          if (!hold) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // FRAME COUNTS
  // The counts and lengths load only at a boundary or at a frame's last pair,
  // so they run on a clock that frame_edge gates.
  logic count_clk;

  pfb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (frame_edge),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_left  <= 16'd0;
      blank_length <= 8'd0;
      accum_length <= 16'd0;
      period_count <= 16'd0;
    end else if (seq_state == SEQ_IDLE || seq_state == SEQ_RUN) begin
      if (boundary) begin
        if (!period_continues && period_starts) begin
          frames_left  <= 16'(blank_frames);
          blank_length <= blank_frames;
          accum_length <= accum_frames;
        end
      end else if (frame_counted) begin
        if (!phase_last) begin
          frames_left <= frames_left - 16'd1;
        end else if (!accumulating) begin
          frames_left <= accum_length;
        end else if (!off_half) begin
          frames_left <= 16'(blank_length);
        end else if (!swap_next) begin
          period_count <= period_count + 16'd1;
        end
      end
    end
  end

  assign seq_held    = (seq_state == SEQ_HELD);
  assign seq_stopped = (seq_held || (seq_state == SEQ_IDLE && !corr_en)) && !rmw_busy;

endmodule
