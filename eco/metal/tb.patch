diff --git a/tb/bench.mk b/tb/bench.mk
index 11c6aaa..50bbcd1 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,9 +6,10 @@ BENCH_PERIOD  ?= 7.1428
 
 BENCH_TOP     := rangpur_pfb_tb
 BENCH_FILES   := tb/rangpur_pfb_tb.sv
-BENCH_INCLUDE := tb/tb_driver.svh tb/tb_checker.svh tb/tb_csr.svh tb/tb_tests.svh tb/tb_flags.svh
+BENCH_INCLUDE := tb/tb_driver.svh tb/tb_checker.svh tb/tb_csr.svh tb/tb_tests.svh tb/tb_flags.svh \
+                 tb/tb_ignore.svh
 BENCH_RUNS    := workload gaps framing clk_reset reg_reset min_reset collisions solver fft sums config flags
-BENCH_CASES   := $(sort $(wildcard tests/cases/*.hex) tests/cases/flags.hex)
+BENCH_CASES   := $(sort $(wildcard tests/cases/*.hex) tests/cases/flags.hex tests/cases/ignore.hex)
 
 KIT_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 KIT_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
@@ -31,6 +32,10 @@ cases:
 tests/cases/flags.hex: model/gen_cases.py model/pfb_model.py
 	python3 model/gen_cases.py flags
 
+# Only the metal-only revision's model can make the ignore case.
+tests/cases/ignore.hex: model/gen_cases.py model/pfb_model.py
+	python3 model/gen_cases.py ignore
+
 $(BENCH_BINARY): $(BENCH_FILES) $(BENCH_INCLUDE) $(BENCH_RTL)
 	mkdir -p $(BENCH_BUILD)
 	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
diff --git a/tb/rangpur_pfb_tb.sv b/tb/rangpur_pfb_tb.sv
index 5936c82..92f4a98 100644
--- a/tb/rangpur_pfb_tb.sv
+++ b/tb/rangpur_pfb_tb.sv
@@ -52,12 +52,13 @@ module rangpur_pfb_tb;
   localparam logic [7:0] A_SWAP          = 8'h14;
 
   localparam logic [31:0] ID_VALUE      = 32'h52504642;
-  localparam logic [31:0] VERSION_VALUE = 32'h00010001;
+  localparam logic [31:0] VERSION_VALUE = 32'h00010002;
 
   localparam int OUT_EN    = 1;
   localparam int CORR_EN   = 2;
   localparam int SOLVER_EN = 4;
   localparam int HOLD      = 8;
+  localparam int FLAG_IGNORE = 16;
 
   localparam int FRAME_ERROR    = 0;
   localparam int DEADLINE_MISS  = 1;
@@ -297,6 +298,7 @@ module rangpur_pfb_tb;
   `include "tb_csr.svh"
   `include "tb_tests.svh"
   `include "tb_flags.svh"
+  `include "tb_ignore.svh"
 
   // MAIN
   initial begin
diff --git a/tb/tb_csr.svh b/tb/tb_csr.svh
index 6b97941..bb104f3 100644
--- a/tb/tb_csr.svh
+++ b/tb/tb_csr.svh
@@ -56,7 +56,7 @@
   // Fields of the registers that read back what was written.
   function automatic logic [31:0] field_mask(logic [7:0] address);
     case (address)
-      A_CONTROL:    return 32'h0000_000F;
+      A_CONTROL:    return 32'h0000_001F;
       A_BLANK:      return 32'h0000_00FF;
       A_ACCUM:      return 32'h0000_FFFF;
       A_REQ_SHIFT:  return 32'h0000_000F;
diff --git a/tb/tb_flags.svh b/tb/tb_flags.svh
index fe656c4..9eb6133 100644
--- a/tb/tb_flags.svh
+++ b/tb/tb_flags.svh
@@ -18,12 +18,12 @@
   endfunction
 
   function automatic bit stream_flag(int e, int i);
-    return flags_from_case && sample_flagged[epoch_start(e) + i];
+    return trial_stream(e, i) || (flags_from_case && sample_flagged[epoch_start(e) + i]);
   endfunction
 
   // A sample presented at one edge is accepted at the next.
   function automatic bit junk_flag();
-    return flag_junk || flag_edge == cycle + 1;
+    return trial_junk() || flag_junk || flag_edge == cycle + 1;
   endfunction
 
   // EDGE RECORDS
diff --git a/tb/tb_ignore.svh b/tb/tb_ignore.svh
new file mode 100644
index 0000000..211cb67
--- /dev/null
+++ b/tb/tb_ignore.svh
@@ -0,0 +1,460 @@
+  // FLAG_IGNORE
+  localparam int  P_IGNORE_SUMS    = P_EVENT + 0;
+  localparam int  P_IGNORE_WRITES  = P_EVENT + 1;    // five writes: first frame with the value, and the value
+  localparam int  P_IGNORE_HOLD    = P_EVENT + 6;
+  localparam int  P_IGNORE_BANKS   = P_EVENT + 8;
+  localparam int  P_IGNORE_TRIALS  = P_EVENT + 11;   // four trials in the stream
+  localparam int  P_IGNORE_VERSION = P_EVENT + 15;
+  localparam int  P_IGNORE_RESETS  = P_EVENT + 16;
+  localparam int  P_IGNORE_EVERY   = P_EVENT + 25;
+  localparam int  P_IGNORE_COUNT   = P_EVENT + 26;
+  localparam int  P_IGNORE_HELD    = P_EVENT + 27;
+  localparam int  CAPTURE_CYCLES   = 16;             // reg_clk cycles from a write's acknowledge to its capture, at most
+  localparam int  CLK_RESET_LONG   = 1000;           // clk cycles of the long rst_n
+  localparam int  REG_RESET_LONG   = 100;            // reg_clk cycles of the long reg_rst_n
+
+  // START EDGES
+  // The correlator takes a frame's first pair on the edge that launches its
+  // X word at out_*, so a frame's start edge is the one before the edge that
+  // sees out_frame. Its distance from the strobe of the next input frame is
+  // fixed while the samples come at the full rate.
+  localparam int FIRST_TAKEN = 68;          // first edge after rst_n rises that takes a sample
+  localparam int START_AFTER_STROBE = 153;  // from the edge that takes a frame's strobe to its start edge
+
+  longint  strobe_edge = -1;     // edge that took the latest strobe
+  longint  start_edge = -1;      // start edge of the latest frame at the ports
+  realtime start_time = 0;
+  int      starts = 0;           // frames seen at the ports
+  int      start_distance = -1;  // from a strobe to the start edge of the frame before it
+  bit      first_armed = 0;      // record the next start edge in first_start_edge
+  longint  first_start_edge = -1;
+
+  // TRIAL FLAGS
+  // A trial flags one sample of the input frame after the frame whose start
+  // edge it aims at, so that its event comes a chosen number of edges after
+  // that start edge. The event sets FLAGGED two edges after the sample.
+  // After a reset the trial aims at the first frame that the input stage
+  // takes, so its flag goes into the junk frame after that one.
+  int     trial_sample = -1;       // stream sample, as its index in the input section
+  int     trial_junk_frame = -1;   // or junk frame and position
+  int     trial_junk_position = 0;
+  longint trial_after_edge = -1;   // the trial follows the first strobe taken from this edge on
+  longint trial_edge = -1;         // edge that took the trial's sample
+
+  always @(posedge clk) begin
+    if (rst_n && in_valid && in_frame) begin
+      strobe_edge = cycle;
+      if (trial_after_edge >= 0 && cycle >= trial_after_edge) begin
+        trial_junk_frame = junk_frame + 1;
+        trial_after_edge = -1;
+      end
+    end
+    if (rst_n && out_valid && out_frame) begin
+      start_edge = cycle - 1;
+      start_time = $realtime - clk_period_ns;
+      starts++;
+      if (first_armed) begin
+        first_start_edge = start_edge;
+        first_armed = 0;
+      end
+    end
+  end
+
+  function automatic bit trial_stream(int e, int i);
+    if (trial_sample < 0 || epoch_start(e) + i != trial_sample)
+      return 0;
+    trial_edge = cycle + 1;
+    return 1;
+  endfunction
+
+  function automatic bit trial_junk();
+    if (trial_junk_frame < 0 || junk_frame != trial_junk_frame || junk_position != trial_junk_position)
+      return 0;
+    trial_edge = cycle + 1;
+    return 1;
+  endfunction
+
+  function automatic int trial_position(int offset);
+    return start_distance + offset - 2;
+  endfunction
+
+  task automatic wait_started(int g, int limit_cycles);
+    int n;
+    n = 0;
+    while (!started[g]) begin
+      @(posedge clk);
+      n++;
+      if (n > limit_cycles) begin
+        fail($sformatf("frame %0d did not start at the ports", g));
+        return;
+      end
+    end
+    @(negedge clk);
+  endtask
+
+  task automatic wait_starts(int count, int limit_cycles);
+    int first;
+    int n;
+    first = starts;
+    n = 0;
+    while (starts < first + count) begin
+      @(posedge clk);
+      n++;
+      if (n > limit_cycles) begin
+        fail($sformatf("%0d frames did not start at the ports", count));
+        return;
+      end
+    end
+    @(negedge clk);
+  endtask
+
+  // Wait until the trial's event edge has passed.
+  task automatic trial_wait(string what);
+    int n;
+    n = 0;
+    while (trial_edge < 0 || cycle <= trial_edge + 2) begin
+      @(posedge clk);
+      n++;
+      if (n > 400) begin
+        fail($sformatf("%s: the trial's flagged sample was not taken", what));
+        break;
+      end
+    end
+    @(negedge clk);
+    trial_sample = -1;
+    trial_junk_frame = -1;
+  endtask
+
+  task automatic trial_check(longint start, int offset, string what);
+    if (trial_edge + 2 - start != longint'(offset))
+      fail($sformatf("%s: the flag's event came %0d edges after the start edge, the trial placed it at %0d",
+                     what, trial_edge + 2 - start, offset));
+  endtask
+
+  function automatic int write_frame(int index);
+    return param(P_IGNORE_WRITES + index) >> 1;
+  endfunction
+
+  // CONTROL WRITES IN THE STREAM
+  // The write follows the start edge of frame g - 1, and its acknowledge
+  // must come at least 16 reg_clk cycles before the start edge of frame g,
+  // so that the capture lands between the two. Frame g - 1 is then in
+  // progress at the correlator, and frame g is the first with the new value.
+  task automatic ignore_write(int index, logic [31:0] others, int trial, logic [31:0] want,
+                              logic [31:0] mask, string what);
+    realtime previous;
+    logic [31:0] control;
+    int g;
+    int trial_frame;
+    int offset;
+    int expected;
+    g = write_frame(index);
+    control = others | (((param(P_IGNORE_WRITES + index) & 1) != 0) ? FLAG_IGNORE : 0);
+    wait_started(g - 1, 40000);
+    previous = start_time;
+    if (start_edge != first_cycle[g - 1] - 1)
+      fail($sformatf("%s: frame %0d had started before the write that must land ahead of it", what, g));
+    if (trial >= 0) begin
+      trial_frame = param(trial) >> 8;
+      offset = (param(trial) >> 4) & 15;
+      expected = param(trial) & 1;
+      if (trial_frame != g + 1)
+        fail($sformatf("trial in input frame %0d for the start edge of frame %0d", trial_frame, g));
+      trial_sample = epoch_start(0) + 128 * (trial_frame - epoch_base(0)) + trial_position(offset);
+      trial_edge = -1;
+    end
+    reg_write(A_CONTROL, control);
+    wait_started(g, 40000);
+    if (start_time - ack_time < real'(CAPTURE_CYCLES) * reg_period_ns())
+      fail($sformatf("%s: frame %0d started %0.1f ns after the write's acknowledge, within its capture time",
+                     what, g, start_time - ack_time));
+    if (trace_on)
+      $display("trace: CONTROL %02h acknowledged %0.1f ns after the start edge of frame %0d and %0.1f ns before that of frame %0d",
+               control, ack_time - previous, g - 1, start_time - ack_time, g);
+    if (trial < 0)
+      return;
+    trial_wait(what);
+    trial_check(start_edge, offset, what);
+    expect_status((32'(expected) << FLAGGED) | want, (32'h1 << FLAGGED) | mask,
+                  $sformatf("%s, flag event %0d edges after the start edge of frame %0d", what, offset, g));
+  endtask
+
+  // RUN 12, SECOND PART: FLAG_IGNORE IN THE STREAM
+  // The sign-off command takes twelve runs, which the ECO revision fills, so
+  // this part follows the flags case in the same run. The frame records
+  // start again with the second case, and bring_up resets both domains.
+  task automatic next_case(string name);
+    junk_on = 0;
+    junk_framed = 0;
+    flag_junk = 0;
+    flags_from_case = 0;
+    repeat (400) @(posedge clk);
+    checker_init();
+    frame_open = 0;
+    expect_y = 0;
+    last_started = -1;
+    last_frame_cycle = -1000;
+    in_epoch = -1;
+    due_frame = -1;
+    frame_diode = 0;
+    feed_done = 0;
+    for (int e = 0; e < MAX_EPOCHS; e++)
+      epoch_done[e] = 0;
+    check_data = 1;
+    // A case that is missing leaves the memory alone, so clear it first.
+    for (int i = 0; i < CASE_WORDS; i++)
+      case_mem[i] = 32'h0;
+    load_case(name);
+    load_flags();
+  endtask
+
+  task automatic test_flag_ignore();
+    logic [31:0] control;
+    logic [31:0] status;
+    next_case("ignore");
+    bring_up();
+    expect_reg(A_VERSION, param(P_IGNORE_VERSION), 32'hFFFFFFFF, "VERSION of the metal-only revision");
+    reg_write(A_CONTROL, 32'hFFFF_FFF0 | param(P_CONTROL));
+    expect_reg(A_CONTROL, param(P_CONTROL) | FLAG_IGNORE, 32'hFFFFFFFF, "CONTROL after a write with bit 4 and the bits above it");
+    write_checked(A_CONTROL, param(P_CONTROL));
+    wait_reg_cycles(20);
+    control = param(P_CONTROL);
+    flags_from_case = 1;
+    start_traffic(100);
+    wait_starts(2, 40000);
+    start_distance = int'(start_edge - strobe_edge);
+    if (start_distance + 128 != START_AFTER_STROBE)
+      fail($sformatf("a frame's start edge came %0d edges after its strobe at the full rate, the specification gives %0d",
+                     start_distance + 128, START_AFTER_STROBE));
+
+    // set while a vetoed frame is in progress, then W1C with the bit set
+    ignore_write(0, control, -1, 0, 0, "set after a vetoed frame started");
+    expect_status(32'h1 << FLAGGED, 32'h1 << FLAGGED, "FLAGGED from a flag before FLAG_IGNORE took effect");
+    clear_sticky(32'h1 << FLAGGED);
+    expect_status(32'h0, 32'h1 << FLAGGED, "FLAGGED after its W1C with FLAG_IGNORE in effect");
+    wait_input(0, write_frame(0) + 4, 0, 40000);
+    expect_status(32'h0, 32'h1 << FLAGGED, "FLAGGED after flagged samples with FLAG_IGNORE in effect");
+
+    // cleared in the off half, with a flag taken while set still in reach
+    ignore_write(1, control, P_IGNORE_TRIALS + 0, 0, 0, "cleared in the off half");
+    wait_input(0, write_frame(1) + 5, 0, 40000);
+    expect_status(32'h1 << FLAGGED, 32'h1 << FLAGGED, "FLAGGED from a flag after the clear took effect");
+    clear_sticky(32'h1 << FLAGGED);
+
+    // set during a solve, which it leaves alone
+    wait_started(write_frame(2) - 3, 40000);
+    poll_status(SOLVER_BUSY, 1, 3, status);
+    ignore_write(2, control, P_IGNORE_TRIALS + 1,
+                 32'h1 << SOLVER_BUSY, 32'h1 << SOLVER_BUSY, "set during a solve");
+    clear_sticky(32'h1 << FLAGGED);
+    expect_status(32'h0, 32'h1 << FLAGGED, "FLAGGED after its W1C with FLAG_IGNORE in effect");
+    wait_switch(0, 40000);
+    check_solve(0, 1, param(P_IGNORE_BANKS + 0), 1, 1);
+
+    // the half's and the period's last frames carry flags, and the period closes on time
+    wait_switch(1, 40000);
+
+    // cleared while a frame with its veto bit set is in progress
+    ignore_write(3, control, P_IGNORE_TRIALS + 2, 0, 0, "cleared during an accumulated frame");
+    clear_sticky(32'h1 << FLAGGED);
+    check_solve(1, 2, param(P_IGNORE_BANKS + 1), 1, 1);
+
+    // HOLD, then set during the held period's solve
+    wait_started(param(P_IGNORE_HOLD) - 1, 40000);
+    reg_write(A_CONTROL, control | HOLD);
+    ignore_write(4, control | HOLD, P_IGNORE_TRIALS + 3,
+                 32'h1 << SOLVER_BUSY, 32'h1 << SOLVER_BUSY, "set during the held period's solve");
+    wait_switch(2, 40000);
+    check_solve(2, 3, param(P_IGNORE_BANKS + 2), 1, 1);
+    poll_status(HELD, 1, 40, status);
+    check_sums(param(P_IGNORE_SUMS), 0, 64, 4, "sums of the period cleared during an accumulated frame");
+    expect_status(32'h0, 32'h1 << ACCESS_REFUSED, "ACCESS_REFUSED after reads while held");
+    wait_fed(40000);
+    final_check(0);
+    flags_from_case = 0;
+    ignore_junk();
+  endtask
+
+  // RUN 12, THIRD PART: W1C AND RESETS IN FRAMED JUNK
+  // Junk frames run without a period, with outputs on so that the start
+  // edges show at the ports.
+  task automatic junk_restart();
+    check_data = 0;
+    junk_framed = 1;
+    junk_position = 0;
+    junk_frame = 0;
+    junk_gap_left = 0;
+    junk_on = 1;
+  endtask
+
+  // A pause before sample 5 of a frame leaves the distance from the later
+  // samples to the start edge as it was, which the reg_rst_n trials rely on.
+  task automatic pause_check();
+    int target;
+    target = junk_frame + 2;
+    junk_gap_frame = target;
+    junk_gap_position = 5;
+    junk_gap_left = 300;
+    trial_junk_frame = target;
+    trial_junk_position = trial_position(0);
+    trial_edge = -1;
+    wait_junk(target, 5, 40000);
+    wait_starts(1, 1000);
+    trial_wait("a flag after a pause before sample 5");
+    trial_check(start_edge, 0, "a flag after a pause before sample 5");
+  endtask
+
+  task automatic junk_flag_once();
+    flag_edge = cycle + 3;
+    repeat (8) @(posedge clk);
+    flag_edge = -1;
+  endtask
+
+  task automatic reset_trial(int index);
+    logic [31:0] value;
+    logic [31:0] rdata;
+    int kind;
+    bit long_reset;
+    int offset;
+    int expected;
+    int target;
+    int edges;
+    bit acked;
+    string what;
+    string reset_name;
+    kind = param(index) >> 8;
+    long_reset = param(index) >> 5;
+    offset = (param(index) >> 4) & 1;
+    expected = param(index) & 1;
+    if (kind == 0)
+      reset_name = "rst_n alone";
+    else if (kind == 1)
+      reset_name = "reg_rst_n alone";
+    else if (kind == 2)
+      reset_name = "both resets";
+    else
+      reset_name = "rst_n at the minimum length within a reg_rst_n held past the next start edge";
+    if (kind < 3)
+      reset_name = {reset_name, long_reset ? " held long" : " at the minimum length"};
+    what = $sformatf("%s, flag event %0d edges after the next start edge", reset_name, offset);
+
+    // FLAG_IGNORE in effect and FLAGGED clear
+    write_checked(A_CONTROL, OUT_EN | FLAG_IGNORE);
+    wait_starts(3, 2000);
+    clear_sticky(32'h1 << FLAGGED);
+    expect_status(32'h0, 32'h1 << FLAGGED, {what, ": FLAGGED before the reset"});
+
+    if (kind == 1) begin
+      // reg_rst_n while the input pauses, so that the capture of the reset
+      // configuration falls before the next start edge
+      target = junk_frame + 2;
+      junk_gap_frame = target;
+      junk_gap_position = 5;
+      junk_gap_left = -1;
+      wait_junk(target, 5, 40000);
+      #(1.7);
+      reg_rst_n = 1'b0;
+      #(real'(long_reset ? REG_RESET_LONG : 4) * reg_period_ns());
+      reg_rst_n = 1'b1;
+      csr_access(0, A_CONTROL, 32'h0, rdata, edges, acked, 6);
+      if (!acked || rdata != 32'h0)
+        fail($sformatf("%s: CONTROL raised right after the reset reads %08h (acknowledged %0d)", what, rdata, acked));
+      wait_reg_cycles(20);
+      trial_junk_frame = target;
+      trial_junk_position = trial_position(offset);
+      trial_edge = -1;
+      // OUT_EN is clear now, so the start edge is the one that the distance gives.
+      junk_gap_left = 0;
+      trial_wait(what);
+    end else begin
+      // rst_n in mid-traffic, with a flag on every sample while it is low
+      trial_edge = -1;
+      trial_junk_position = trial_position(offset);
+      flag_junk = 1;
+      @(negedge clk);
+      rst_n = 1'b0;
+      if (kind >= 2)
+        reg_rst_n = 1'b0;
+      first_start_edge = -1;
+      first_armed = 1;
+      fork
+        begin
+          #(real'(long_reset ? CLK_RESET_LONG : 4) * clk_period_ns);
+          rst_n = 1'b1;
+          mark_rst_rise();
+          repeat (20) @(posedge clk);
+          flag_junk = 0;
+          trial_after_edge = rst_rise_cycle + FIRST_TAKEN - 1;
+        end
+        begin
+          if (kind >= 2) begin
+            #(real'(kind == 3 ? REG_RESET_LONG : 4) * reg_period_ns());
+            reg_rst_n = 1'b1;
+            if (trace_on)
+              $display("trace: %s: reg_rst_n rises at edge %0d", what, cycle);
+          end
+        end
+      join
+      wait_ready();
+      expect_reg(A_CONTROL, kind == 0 ? OUT_EN | FLAG_IGNORE : 32'h0, 32'hFFFFFFFF, {what, ": CONTROL after the reset"});
+      trial_wait(what);
+      if (kind == 0)
+        trial_check(first_start_edge, offset, what);
+    end
+    if (trace_on)
+      $display("trace: %s: flagged sample taken at edge %0d", what, trial_edge);
+    expect_status(32'(expected) << FLAGGED, 32'h1 << FLAGGED, {what, ": FLAGGED"});
+
+    // later flags set FLAGGED only where FLAG_IGNORE reads 0
+    reg_read(A_CONTROL, value);
+    flag_junk = 1;
+    repeat (200) @(posedge clk);
+    flag_junk = 0;
+    expect_status(32'(expected || !value[4]) << FLAGGED, 32'h1 << FLAGGED, {what, ": FLAGGED after a frame of flags"});
+  endtask
+
+  task automatic ignore_junk();
+    junk_restart();
+    write_checked(A_CONTROL, OUT_EN | FLAG_IGNORE);
+    wait_starts(3, 2000);
+    start_distance = int'(start_edge - strobe_edge);
+    pause_check();
+
+    // W1C with the bit in effect and a flagged sample on every clock
+    write_checked(A_CONTROL, OUT_EN);
+    wait_starts(2, 2000);
+    junk_flag_once();
+    expect_status(32'h1 << FLAGGED, 32'h1 << FLAGGED, "FLAGGED from a flag with FLAG_IGNORE at 0");
+    write_checked(A_CONTROL, OUT_EN | FLAG_IGNORE);
+    wait_starts(2, 2000);
+    flag_junk = 1;
+    repeat (4) @(posedge clk);
+    clear_sticky(32'h1 << FLAGGED);
+    expect_status(32'(param(P_IGNORE_EVERY)) << FLAGGED, 32'h1 << FLAGGED,
+                  "FLAGGED after its W1C with FLAG_IGNORE in effect and a flagged sample on every clock");
+    repeat (300) @(posedge clk);
+    flag_junk = 0;
+    expect_status(32'(param(P_IGNORE_EVERY)) << FLAGGED, 32'h1 << FLAGGED,
+                  "FLAGGED after flagged samples on every clock with FLAG_IGNORE in effect");
+
+    // a restart keeps the copy and the in-effect register
+    clear_sticky(32'h1 << FRAME_ERROR);
+    junk_inject = 1;
+    while (junk_inject)
+      @(posedge clk);
+    flag_junk = 1;
+    repeat (100) @(posedge clk);
+    flag_junk = 0;
+    expect_status(32'h1 << FRAME_ERROR, (32'h1 << FRAME_ERROR) | (32'h1 << FLAGGED),
+                  "STATUS after flagged samples that follow a restart with FLAG_IGNORE in effect");
+    clear_sticky(32'h1 << FRAME_ERROR);
+    wait_starts(2, 2000);
+    junk_flag_once();
+    expect_status(32'h0, 32'h1 << FLAGGED, "FLAGGED from a flag two frames after the restart");
+
+    for (int i = 0; i < param(P_IGNORE_COUNT); i++)
+      reset_trial(P_IGNORE_RESETS + i);
+    reset_trial(P_IGNORE_HELD);
+    junk_on = 0;
+    junk_framed = 0;
+  endtask
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index 67f10aa..3a11574 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -1424,7 +1424,7 @@
     expect_reg(A_BLANK, param(P_EVENT + 14), 32'hFFFFFFFF, "BLANK_FRAMES after a write of 0");
     expect_status(32'h1 << RANGE_ERROR, 32'h1 << RANGE_ERROR, "RANGE_ERROR after BLANK_FRAMES 0");
     clear_sticky(32'h1 << RANGE_ERROR);
-    reg_write(A_CONTROL, 32'hFFFF_FFF0 | param(P_CONTROL));
+    reg_write(A_CONTROL, 32'hFFFF_FFE0 | param(P_CONTROL));
     expect_reg(A_CONTROL, param(P_CONTROL), 32'hFFFFFFFF, "CONTROL after a write with bits outside its fields");
     expect_status(32'h0, 32'h0000FFFF, "sticky bits after the on-half writes");
 
@@ -1505,7 +1505,10 @@
       "fft":        test_fft();
       "sums":       test_sums();
       "config":     test_config();
-      "flags":      test_flags();
+      "flags": begin
+        test_flags();
+        test_flag_ignore();
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
