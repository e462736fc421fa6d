diff --git a/rtl/pfb_corr.sv b/rtl/pfb_corr.sv
index b546ff6..0c041a4 100644
--- a/rtl/pfb_corr.sv
+++ b/rtl/pfb_corr.sv
@@ -11,6 +11,7 @@ module pfb_corr (
   input  logic [15:0] accum_frames,
   input  logic [3:0]  req_shift,
   input  logic        frame_veto,
+  input  logic        flag_ignore,
 
   input  logic        jon_valid,
   input  logic [31:0] jon_x,
@@ -28,6 +29,7 @@ module pfb_corr (
   output logic        seq_stopped,
   output logic        seq_held,
   output logic [15:0] period_count,
+  output logic        flag_ignore_active,
 
   input  logic        sum_rd_en,
   input  logic [5:0]  sum_rd_chan,
@@ -56,6 +58,7 @@ module pfb_corr (
   logic       rmw_busy;
   logic       accum_enable;
   logic       frame_vetoed;       // a flag reaches the frame at the correlator input
+  logic       veto_applied;
   logic       accum_frame_taken;
 
   assign frame_start = jon_valid && jon_first;
@@ -101,7 +104,8 @@ module pfb_corr (
   logic [31:0] stage0_x;
   logic [31:0] stage0_y;
 
-  assign accum_frame_taken = accum_frame_next && !frame_vetoed;
+  assign veto_applied      = frame_vetoed && !flag_ignore;
+  assign accum_frame_taken = accum_frame_next && !veto_applied;
   assign pair_accumulated  = jon_valid && (jon_first ? accum_frame_taken : accum_enable);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -218,6 +222,17 @@ module pfb_corr (
     end
   end
 
+  // FLAG_IGNORE IN EFFECT
+  // Loaded at the edge that decides the frame's veto, so FLAGGED stops and
+  // resumes at the same frame boundaries as the veto.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_ignore_active <= 1'b0;
+    end else if (frame_start) begin
+      flag_ignore_active <= flag_ignore;
+    end
+  end
+
   // STAGE 2 AND 3: READ-MODIFY-WRITE
   // Stage 2 updates row 2k and stage 3 row 2k+1 of both macros. A period's
   // first accumulated frame writes its products, later frames add them with
diff --git a/rtl/pfb_csr.sv b/rtl/pfb_csr.sv
index 2d7916d..85ac332 100644
--- a/rtl/pfb_csr.sv
+++ b/rtl/pfb_csr.sv
@@ -23,9 +23,11 @@ module pfb_csr (
   output logic [3:0]  cfg_req_shift,
   output logic [3:0]  cfg_mu_shift,
   output logic [30:0] cfg_solver_min,
+  output logic        cfg_flag_ignore,
 
   input  logic        frame_error,
   input  logic        flag_event,
+  input  logic        flag_ignore_active,
   input  logic        deadline_miss,
   input  logic        coef_saturated,
   input  logic        sol_busy,
@@ -54,7 +56,8 @@ module pfb_csr (
 );
 
   // Configuration word, low bits first: CONTROL[3:0], BLANK_FRAMES, ACCUM_FRAMES, REQ_SHIFT,
-  // MU_SHIFT, SOLVER_MIN.
+  // MU_SHIFT, SOLVER_MIN, then FLAG_IGNORE (CONTROL[4]) in bit 67, whose reset of 0 is outside
+  // this parameter.
   localparam logic [66:0] CONFIG_RESET = {31'd1, 4'd3, 4'd6, 16'd64, 8'd16, 4'd0};
 
   // CROSSING SIGNALS
@@ -70,7 +73,7 @@ module pfb_csr (
 
   logic        config_req;       // reg_clk flop
   logic        config_req_sync;
-  logic [66:0] config_word;      // held by reg_clk
+  logic [67:0] config_word;      // held by reg_clk
   logic        config_ack;       // clk flop
   logic        config_ack_sync;
 
@@ -159,8 +162,10 @@ module pfb_csr (
     .cfg_req_shift    (cfg_req_shift),
     .cfg_mu_shift     (cfg_mu_shift),
     .cfg_solver_min   (cfg_solver_min),
+    .cfg_flag_ignore  (cfg_flag_ignore),
     .frame_error      (frame_error),
     .flag_event       (flag_event),
+    .flag_ignore_active (flag_ignore_active),
     .deadline_miss    (deadline_miss),
     .coef_saturated   (coef_saturated),
     .sol_busy         (sol_busy),
diff --git a/rtl/pfb_csr_clk_side.sv b/rtl/pfb_csr_clk_side.sv
index 319b875..4ba4908 100644
--- a/rtl/pfb_csr_clk_side.sv
+++ b/rtl/pfb_csr_clk_side.sv
@@ -16,7 +16,7 @@ module pfb_csr_clk_side #(
   output logic [31:0] access_rdata,
 
   input  logic        config_req_sync,
-  input  logic [66:0] config_word,
+  input  logic [67:0] config_word,
   output logic        config_ack,
 
   output logic        cfg_out_en,
@@ -28,9 +28,11 @@ module pfb_csr_clk_side #(
   output logic [3:0]  cfg_req_shift,
   output logic [3:0]  cfg_mu_shift,
   output logic [30:0] cfg_solver_min,
+  output logic        cfg_flag_ignore,
 
   input  logic        frame_error,
   input  logic        flag_event,
+  input  logic        flag_ignore_active,
   input  logic        deadline_miss,
   input  logic        coef_saturated,
   input  logic        sol_busy,
@@ -126,7 +128,17 @@ module pfb_csr_clk_side #(
        cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en} <= CONFIG_RESET;
     end else if (config_take) begin
       {cfg_solver_min, cfg_mu_shift, cfg_req_shift, cfg_accum_frames, cfg_blank_frames,
-       cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en} <= config_word;
+       cfg_hold, cfg_solver_en, cfg_corr_en, cfg_out_en} <= config_word[66:0];
+    end
+  end
+
+  // FLAG_IGNORE stays on the free clock with the capture as its enable,
+  // because a metal-only change cannot add a sink to the gate's tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_flag_ignore <= 1'b0;
+    end else if (config_take) begin
+      cfg_flag_ignore <= config_word[67];
     end
   end
 
@@ -270,7 +282,7 @@ module pfb_csr_clk_side #(
       status_deadline_miss  <= deadline_miss || (status_deadline_miss && !clear_deadline_miss);
       status_access_refused <= refused || (status_access_refused && !clear_access_refused);
       status_coef_saturated <= coef_saturated || (status_coef_saturated && !clear_coef_saturated);
-      status_flagged        <= flag_event || (status_flagged && !clear_flagged);
+      status_flagged        <= (flag_event && !flag_ignore_active) || (status_flagged && !clear_flagged);
     end
   end
 
diff --git a/rtl/pfb_csr_reg_side.sv b/rtl/pfb_csr_reg_side.sv
index c3109fc..43063b3 100644
--- a/rtl/pfb_csr_reg_side.sv
+++ b/rtl/pfb_csr_reg_side.sv
@@ -21,7 +21,7 @@ module pfb_csr_reg_side #(
   input  logic [31:0] access_rdata,
 
   output logic        config_req,
-  output logic [66:0] config_word,
+  output logic [67:0] config_word,
   input  logic        config_ack_sync,
 
   input  logic        clk_ready_sync
@@ -47,10 +47,11 @@ module pfb_csr_reg_side #(
   localparam logic [7:0] ADDR_SWAP          = 8'h14;
 
   localparam logic [31:0] ID_VALUE      = 32'h5250_4642;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;
 
   // REGISTER FILE
   logic [3:0]  control;
+  logic        flag_ignore;    // CONTROL[4]
   logic [7:0]  blank_frames;
   logic [15:0] accum_frames;
   logic [3:0]  req_shift;
@@ -155,7 +156,7 @@ module pfb_csr_reg_side #(
     case (csr_addr)
       ADDR_ID:           local_rdata = ID_VALUE;
       ADDR_VERSION:      local_rdata = VERSION_VALUE;
-      ADDR_CONTROL:      local_rdata = {28'h0, control};
+      ADDR_CONTROL:      local_rdata = {27'h0, flag_ignore, control};
       ADDR_RESET_STATUS: local_rdata = {31'h0, !clk_ready_sync};
       ADDR_BLANK_FRAMES: local_rdata = {24'h0, blank_frames};
       ADDR_ACCUM_FRAMES: local_rdata = {16'h0, accum_frames};
@@ -208,6 +209,7 @@ module pfb_csr_reg_side #(
   always_ff @(posedge reg_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       control      <= CONFIG_RESET[3:0];
+      flag_ignore  <= 1'b0;
       blank_frames <= CONFIG_RESET[11:4];
       accum_frames <= CONFIG_RESET[27:12];
       req_shift    <= CONFIG_RESET[31:28];
@@ -219,7 +221,10 @@ module pfb_csr_reg_side #(
     end else begin
       if (local_write) begin
         case (csr_addr)
-          ADDR_CONTROL:      control <= csr_wdata[3:0];
+          ADDR_CONTROL: begin
+            control     <= csr_wdata[3:0];
+            flag_ignore <= csr_wdata[4];
+          end
           ADDR_BLANK_FRAMES: begin
             if (blank_ok) begin
               blank_frames <= csr_wdata[7:0];
@@ -282,7 +287,7 @@ module pfb_csr_reg_side #(
   // No reset, for the same reason as the held access.
   always_ff @(posedge reg_clk) begin
     if (config_start) begin
-      config_word <= {solver_min, mu_shift, req_shift, accum_frames, blank_frames, control};
+      config_word <= {flag_ignore, solver_min, mu_shift, req_shift, accum_frames, blank_frames, control};
     end
   end
 
diff --git a/rtl/rangpur_pfb.sv b/rtl/rangpur_pfb.sv
index d29aba8..6e8d634 100644
--- a/rtl/rangpur_pfb.sv
+++ b/rtl/rangpur_pfb.sv
@@ -60,6 +60,7 @@ module rangpur_pfb (
   logic [3:0]  cfg_req_shift;
   logic [3:0]  cfg_mu_shift;
   logic [30:0] cfg_solver_min;
+  logic        cfg_flag_ignore;
 
   // SAMPLE PATH
   logic        clk_ready;
@@ -70,6 +71,7 @@ module rangpur_pfb (
   logic        frame_error;
   logic        frame_veto;
   logic        flag_event;
+  logic        flag_ignore_active;
 
   logic        fir_valid;
   logic [31:0] fir_data;
@@ -250,6 +252,7 @@ module rangpur_pfb (
     .accum_frames  (cfg_accum_frames),
     .req_shift     (cfg_req_shift),
     .frame_veto    (frame_veto),
+    .flag_ignore   (cfg_flag_ignore),
     .jon_valid     (jon_valid),
     .jon_x         (jon_x),
     .jon_y         (jon_y),
@@ -264,6 +267,7 @@ module rangpur_pfb (
     .seq_stopped   (seq_stopped),
     .seq_held      (seq_held),
     .period_count  (period_count),
+    .flag_ignore_active (flag_ignore_active),
     .sum_rd_en     (sum_rd_en),
     .sum_rd_chan   (sum_rd_chan),
     .sum_rd_valid  (sum_rd_valid),
@@ -334,8 +338,10 @@ module rangpur_pfb (
     .cfg_req_shift    (cfg_req_shift),
     .cfg_mu_shift     (cfg_mu_shift),
     .cfg_solver_min   (cfg_solver_min),
+    .cfg_flag_ignore  (cfg_flag_ignore),
     .frame_error      (frame_error),
     .flag_event       (flag_event),
+    .flag_ignore_active (flag_ignore_active),
     .deadline_miss    (deadline_miss),
     .coef_saturated   (coef_saturated),
     .sol_busy         (sol_busy),
