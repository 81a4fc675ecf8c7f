diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-24 17:27:31.337415872 +0000
+++ b/tb/bench.mk	2026-12-24 17:28:58.721712325 +0000
@@ -82,9 +82,12 @@
 
 # the steering bench: each run is named by its plusargs, with commas between them
 BENCH_STEER_RUNS := test=lock,ppm=200 test=lock,ppm=-100 test=past,ppm=800 test=source,ppm=100 \
-	test=lost,ppm=-150 test=hold,ppm=100 test=registers,ppm=50
+	test=lost,ppm=-150 test=hold,ppm=100 test=unlocked,ppm=150 test=settling,ppm=-200 test=registers,ppm=50
 BENCH_STEER_TB := tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_steer_tb.sv
-BENCH_STEER_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_STEER_TB)
+# The held-frequency reference reads the rate loop by hierarchical name, so it is bound into
+# the bench here only and stays out of the file list that sign-off builds.
+BENCH_STEER_CHECK := tb/spc_held_check.sv
+BENCH_STEER_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_STEER_TB) $(BENCH_STEER_CHECK)
 BENCH_STEER_BINARY := $(BENCH_DIR)/steer/verilated/Vspc_steer_tb
 
 $(BENCH_DIR)/steer/files.f: $(BENCH_STEER_FILES)
diff -ruN a/tb/spc_held_check.sv b/tb/spc_held_check.sv
--- a/tb/spc_held_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/spc_held_check.sv	2026-12-24 17:28:56.248844768 +0000
@@ -0,0 +1,138 @@
+module spc_held_check;
+
+  timeunit 1ns;
+  timeprecision 1fs;
+
+  import spc_tb_pkg::*;
+
+  localparam int WINDOW_BITS = 21;
+  localparam int FAST_WINDOW_BITS = 13;
+  localparam int MESSAGES = 4;
+
+  // The loop's signals are sampled on the falling edge and applied on the next rising one,
+  // so the reference never reads a register on the edge that writes it.
+  bit armed = 0;
+  bit loop_reset = 0;
+  bit loop_in_run = 0;
+  bit loop_counting = 0;
+  longint loop_rate = 0;
+
+  // averager of the specification
+  longint rate = 0;
+  int window_count = 0;
+  longint window_sum = 0;
+  bit window_settled = 0;
+  bit total_valid = 0;
+  longint window_total = 0;
+  bit rounded_valid = 0;
+  longint rounded = 0;
+  bit held_valid = 0;
+  int held_value = 0;
+  bit load_due = 0;
+  int load_value = 0;
+  bit freq_due = 0;
+  int freq_expected = 0;
+
+  int held_mismatches = 0;
+  int freq_mismatches = 0;
+  int read_mismatches = 0;
+
+  always @(negedge spc_steer_tb.clk_core) begin
+    loop_reset = spc_steer_tb.dut.u_rate_loop.rst === 1'b1;
+    loop_in_run = spc_steer_tb.dut.u_rate_loop.state === 2'd2;
+    loop_counting = loop_in_run && spc_steer_tb.dut.u_rate_loop.lock === 1'b1
+                    && spc_steer_tb.dut.u_rate_loop.leave === 1'b0;
+    loop_rate = longint'(spc_steer_tb.dut.u_rate_loop.frequency) + longint'(spc_steer_tb.dut.u_rate_loop.correction);
+
+    if (armed && (spc_steer_tb.dut.u_rate_loop.held_valid !== held_valid
+                  || spc_steer_tb.dut.u_rate_loop.held !== 15'(held_value))) begin
+      held_mismatches++;
+      if (held_mismatches <= MESSAGES) begin
+        spc_steer_tb.fail($sformatf("held check: held %0d valid %b, the reference %0d valid %b",
+                                    spc_steer_tb.dut.u_rate_loop.held, spc_steer_tb.dut.u_rate_loop.held_valid,
+                                    held_value, held_valid));
+      end
+    end
+    if (freq_due && int'(spc_steer_tb.dut.u_rate_loop.frequency) != freq_expected) begin
+      freq_mismatches++;
+      if (freq_mismatches <= MESSAGES) begin
+        spc_steer_tb.fail($sformatf("held check: F %0d out of RUN, the reference HOLD %0d",
+                                    spc_steer_tb.dut.u_rate_loop.frequency, freq_expected));
+      end
+    end
+  end
+
+  always @(posedge spc_steer_tb.clk_core) begin
+    bit window_last;
+    int bits;
+    bits = spc_steer_tb.hold_fast ? FAST_WINDOW_BITS : WINDOW_BITS;
+    window_last = window_count % (1 << bits) == (1 << bits) - 1;
+
+    // the integrator loads the held value, F follows one edge later
+    freq_due = load_due && !loop_reset;
+    freq_expected = load_value;
+    load_due = !loop_reset && !loop_in_run && held_valid;
+    load_value = held_value;
+
+    if (loop_reset) begin
+      held_valid = 0;
+      held_value = 0;
+      armed = 1;
+    end else if (rounded_valid) begin
+      held_valid = 1;
+      held_value = rounded > FREQ_LIMIT ? FREQ_LIMIT : rounded < -FREQ_LIMIT ? -FREQ_LIMIT : int'(rounded);
+      $display("%0t held check: HOLD %0d from a window total of %0d", $realtime, held_value, window_total);
+    end
+
+    // round half up
+    if (total_valid) rounded = (window_total >>> bits) + ((window_total >>> (bits - 1)) & 1);
+    rounded_valid = !loop_reset && total_valid;
+
+    if (loop_counting && window_last && window_settled) window_total = window_sum + rate;
+    total_valid = !loop_reset && loop_counting && window_last && window_settled;
+
+    if (loop_reset || !loop_counting) begin
+      window_count = 0;
+      window_sum = 0;
+      window_settled = 0;
+    end else if (window_last) begin
+      window_count = 0;
+      window_sum = 0;
+      window_settled = 1;
+    end else begin
+      window_count++;
+      window_sum += rate;
+    end
+    rate = loop_rate;
+  end
+
+  // HOLD reads on the register port, taken at the rising cfg_clk edge, where the master's
+  // request is steady. HOLD may change once during a transfer, so the word at its start and
+  // the word at its end are both accepted.
+  bit transfer = 0;
+  bit hold_read = 0;
+  logic [31:0] hold_before;
+
+  always @(posedge spc_steer_tb.cfg_clk) begin
+    if (!transfer && spc_steer_tb.reg_req === 1'b1) begin
+      transfer = 1;
+      hold_read = spc_steer_tb.reg_we === 1'b0 && spc_steer_tb.reg_addr == hold_address();
+      hold_before = hold_word(held_valid, held_value);
+    end else if (transfer && spc_steer_tb.reg_ack === 1'b1) begin
+      transfer = 0;
+      if (hold_read && spc_steer_tb.reg_rdata !== hold_before
+          && spc_steer_tb.reg_rdata !== hold_word(held_valid, held_value)) begin
+        read_mismatches++;
+        if (read_mismatches <= MESSAGES) begin
+          spc_steer_tb.fail($sformatf("held check: HOLD read %h, the reference %h", spc_steer_tb.reg_rdata,
+                                      hold_word(held_valid, held_value)));
+        end
+      end
+    end else if (transfer && spc_steer_tb.reg_req !== 1'b1) begin
+      transfer = 0;
+    end
+  end
+
+endmodule
+
+bind spc_steer_tb spc_held_check held_check ();
diff -ruN a/tb/spc_model_tb.sv b/tb/spc_model_tb.sv
--- a/tb/spc_model_tb.sv	2026-12-24 17:27:31.337642876 +0000
+++ b/tb/spc_model_tb.sv	2026-12-24 17:27:31.341648748 +0000
@@ -126,6 +126,7 @@
   logic               steer_enable = 0;
   logic [3:0]         steer_kp = 4'd4;
   logic [3:0]         steer_ki = 4'd11;
+  logic               steer_hold_fast = 0;
   logic [3:0]         chain_enabled = '0;
   logic [3:0]         chain_running = '0;
   logic [3:0]         ref_take = '0;
@@ -141,6 +142,8 @@
   logic               active;
   logic               averaging;
   logic               lock;
+  logic signed [14:0] held;
+  logic               held_valid;
   logic [9:0]         stage_count;
   logic [11:0]        stage_phase;
   logic [3:0]         take_valid;
@@ -184,6 +187,7 @@
     .steer_enable  (steer_enable),
     .steer_kp      (steer_kp),
     .steer_ki      (steer_ki),
+    .steer_hold_fast (steer_hold_fast),
     .chain_enabled (chain_enabled),
     .chain_running (chain_running),
     .take_valid    (take_valid),
@@ -195,11 +199,14 @@
     .source        (source),
     .active        (active),
     .averaging     (averaging),
-    .lock          (lock)
+    .lock          (lock),
+    .held          (held),
+    .held_valid    (held_valid)
   );
 
-  // one record per edge: the inputs as seen at the edge, then the outputs after it
-  task automatic check_rate_loop(string path);
+  // One record per edge: the inputs as seen at the edge, then the outputs after it. Records
+  // of the held F add STEER.hold_fast at the edge, then held and held_valid after it.
+  task automatic check_rate_loop(string path, bit held_fields = 0);
     int file;
     int edge_index;
     int level;
@@ -223,6 +230,11 @@
     int got_state;
     int expected_phase;
     int edges;
+    string line;
+    int fields;
+    int fast;
+    int expected_held;
+    int expected_valid;
 
     file = $fopen(path, "r");
     if (file == 0) begin
@@ -231,6 +243,7 @@
     end
 
     rst = 1;
+    steer_hold_fast = 0;
     repeat (4) begin
       #0.5 clk = 1;
       #0.5 clk = 0;
@@ -238,9 +251,14 @@
     rst = 0;
 
     edges = 0;
-    while ($fscanf(file, "%d %d %b %b %b %b %d %d %d %d %d %d %d %d %d %d %s", edge_index, level, enable_bits,
-                   take_bits, lost_bits, stopped_bits, enable, kp, ki, freq, corr, state, chain, locked, phase,
-                   count, field) == 17) begin
+    while ($fgets(line, file)) begin
+      fields = $sscanf(line, "%d %d %b %b %b %b %d %d %d %d %d %d %d %d %d %d %s %d %d %d", edge_index, level,
+                       enable_bits, take_bits, lost_bits, stopped_bits, enable, kp, ki, freq, corr, state, chain,
+                       locked, phase, count, field, fast, expected_held, expected_valid);
+      if (fields != (held_fields ? 20 : 17)) begin
+        if (fields > 0) fail($sformatf("%s: record after edge %0d has %0d fields", path, edges - 1, fields));
+        break;
+      end
       agg_in = level[0];
       chain_enabled = enable_bits;
       ref_take = take_bits;
@@ -249,6 +267,7 @@
       steer_enable = enable[0];
       steer_kp = kp[3:0];
       steer_ki = ki[3:0];
+      if (held_fields) steer_hold_fast = fast[0];
       #0.5 clk = 1;
       #0.25;
 
@@ -260,6 +279,10 @@
       if (got_state != state) fail($sformatf("%s: edge %0d state %0d, the vectors %0d", path, edge_index, got_state, state));
       if (source != chain) fail($sformatf("%s: edge %0d source %0d, the vectors %0d", path, edge_index, source, chain));
       if (lock != locked) fail($sformatf("%s: edge %0d lock %0d, the vectors %0d", path, edge_index, lock, locked));
+      if (held_fields && (held != expected_held || held_valid != expected_valid[0])) begin
+        fail($sformatf("%s: edge %0d held %0d valid %0d, the vectors %0d %0d", path, edge_index, held, held_valid,
+                       expected_held, expected_valid));
+      end
       if (sample_count != count) fail($sformatf("%s: edge %0d P %0d, the vectors %0d", path, edge_index, sample_count, count));
       expected_phase = phase_history.size() > 2 ? phase_history.pop_front() : 0;
       if (sample_phase != expected_phase) begin
@@ -284,6 +307,7 @@
     check_chain("tests/cases/chain_slots_taps16.txt", 16);
     check_chain("tests/cases/chain_slots_taps20.txt", 20);
     check_rate_loop("tests/cases/rate_loop.txt");
+    check_rate_loop("tests/cases/rate_loop_held.txt", 1);
     $display("model check: %0d errors", errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff -ruN a/tb/spc_steer_tb.sv b/tb/spc_steer_tb.sv
--- a/tb/spc_steer_tb.sv	2026-12-24 17:27:31.337744050 +0000
+++ b/tb/spc_steer_tb.sv	2026-12-24 17:28:45.135909587 +0000
@@ -335,6 +335,77 @@
     if (value[31:5] !== '0) fail($sformatf("LOOP %h sets a bit that is not a field", value));
   endtask
 
+  // Held F as the registers show it. The lock rose after the start of the last LOOP read
+  // without it and by the end of the first read with it, so every window end after the lock
+  // is known to within that span, about 560 edges at the 500 ns poll. A read or write that is
+  // judged against a window end keeps WINDOW_MARGIN edges clear of the span, which also
+  // covers the two edges from a window's last edge to HOLD.
+  localparam int FAST_WINDOW = 1 << 13;
+  localparam int WINDOW_MARGIN = 64;
+  localparam int LOCK_SPAN_LIMIT = 1024;
+
+  bit hold_fast = 0;
+  longint lock_after = 0;
+  longint lock_by = 0;
+
+  // the cycle by which window n after the lock has ended, and the one before which it cannot
+  function automatic longint window_end_by(int n);
+    return lock_by + n * FAST_WINDOW + WINDOW_MARGIN;
+  endfunction
+
+  function automatic longint window_end_after(int n);
+    return lock_after + n * FAST_WINDOW - WINDOW_MARGIN;
+  endfunction
+
+  // LOOP read at most 2,000 edges apart until cycle x. The lock changes only at the end of a
+  // block of 3,072 takes (12.5 us), so these reads see any loss of it that restarts the window.
+  task automatic wait_locked_until(longint x, string what);
+    logic [31:0] value;
+    while (cycle < x) begin
+      read_loop(value);
+      if (value !== loop_word(0, 1, 0, 1)) fail($sformatf("LOOP %h %s, where the window needs lock", value, what));
+      if (cycle < x) wait_core(x - cycle < 2000 ? int'(x - cycle) : 2000);
+    end
+  endtask
+
+  function automatic int hold_value(logic [31:0] value);
+    return int'($signed(value[15:0]));
+  endfunction
+
+  task automatic read_hold(output logic [31:0] value);
+    read_from = cycle;
+    reg_read(hold_address(), value);
+    read_to = cycle;
+    if (value[31:17] !== '0 || value[15] !== value[14]) fail($sformatf("HOLD %h is no sign-extended 15-bit value", value));
+    if (value[16] !== 1'b1 && value[15:0] !== '0) fail($sformatf("HOLD %h holds a value without valid", value));
+  endtask
+
+  task automatic expect_no_hold(string what);
+    logic [31:0] value;
+    read_hold(value);
+    if (value !== '0) fail($sformatf("%s: HOLD %h, expected no held value", what, value));
+  endtask
+
+  task automatic expect_no_hold_before(int n, string what);
+    expect_no_hold(what);
+    if (read_to > window_end_after(n)) begin
+      fail($sformatf("%s: HOLD read up to cycle %0d, after window %0d may have ended", what, read_to, n));
+    end
+  endtask
+
+  // At kp 0 the loop rings with a period of about two fast windows, so successive held values
+  // swing by some 400 LSB about the ideal F. One held value is judged as a single read of FREQ.
+  task automatic expect_held(output int held, input string what);
+    logic [31:0] value;
+    read_hold(value);
+    held = hold_value(value);
+    if (value[16] !== 1'b1) begin
+      fail($sformatf("%s: HOLD %h, expected a held value", what, value));
+    end else if (held < ideal_freq() - FREQ_READ_TOLERANCE || held > ideal_freq() + FREQ_READ_TOLERANCE) begin
+      fail($sformatf("%s: HOLD %0d, ideal %0.1f +/- %0.0f", what, held, ideal_freq(), FREQ_READ_TOLERANCE));
+    end
+  endtask
+
   task automatic expect_loop(int source, bit active, bit averaging, bit lock, string what);
     logic [31:0] value;
     read_loop(value);
@@ -403,6 +474,7 @@
       monitor[c].clear_count();
     end
     #(RESET_NS - (TOP_RST_STAGES + 1) * core_period);
+    hold_fast = 0;
     core_rst_n = 1;
     wait_core(40);
     for (int c = 0; c < CHAINS; c++) origin_known[c] = 0;
@@ -448,7 +520,7 @@
 
   task automatic steer(bit enable, int kp, int ki);
     steer_from = cycle;
-    reg_write(steer_address(), steer_word(enable, kp, ki));
+    reg_write(steer_address(), steer_word(enable, kp, ki, hold_fast));
     steer_to = cycle;
   endtask
 
@@ -493,6 +565,7 @@
     last_average = -1;
     first_run = -1;
     lock_ns = -1.0;
+    lock_after = from;
     first = takes_at(source, from - SLOT);
     while ($realtime - start < limit_ns) begin
       left = AVERAGE_TAKES - (outputs[source] - first);
@@ -508,8 +581,10 @@
       if (!value[3] && first_run < 0) first_run = read_to;
       if (value[4]) begin
         lock_ns = $realtime - start;
+        lock_by = read_to;
         break;
       end
+      lock_after = read_from;
     end
     check_average_length(source, from, to, last_average, first_run);
     if (lock_ns < 0.0) fail($sformatf("no lock within %0.0f ns", limit_ns));
@@ -521,7 +596,8 @@
   task automatic lock_on_chain_0();
     steer(1, FAST_KP, FAST_KI);
     wait_lock(0, 45_000.0, steer_from, steer_to, lock_ns);
-    $display("lock %0.1f us after STEER was written", lock_ns / 1000.0);
+    $display("lock %0.1f us after STEER was written, within cycles %0d to %0d", lock_ns / 1000.0, lock_after, lock_by);
+    if (lock_by - lock_after > LOCK_SPAN_LIMIT) fail($sformatf("lock seen within %0d cycles, too wide to place the windows", lock_by - lock_after));
   endtask
 
   function automatic real ideal_freq();
@@ -719,6 +795,7 @@
     end
     read_freq(f);
     if (f != FREQ_LIMIT) fail($sformatf("FREQ %0d while averaging again, held at %0d", f, FREQ_LIMIT));
+    expect_no_hold("with no lock past the range");
   endtask
 
   // Source changes at 100 ppm: chain 0 disabled, chain 0 back, the source's receive side held
@@ -781,6 +858,7 @@
     wait_ns(200.0);
     expect_loop(3, 0, 0, 0, "with every chain disabled");
     expect_freq_held(held, 4, 500.0, "with every chain disabled");
+    expect_no_hold("after locks shorter than a window of 2^21 edges");
     expect_slips(slips, "through the source changes");
     for (int c = 0; c < CHAINS; c++) if (c != 1) check_lost(c, "through the source changes");
   endtask
@@ -852,23 +930,34 @@
     end
   endtask
 
-  // At 100 ppm the fixed rate slips every 40.7 us. After lock the loop is switched off and F
-  // must hold for 82 us without a slip. Then chain 0 is source alone and its stream stops, so
-  // F holds with no source, and chain 2 takes over once it is enabled.
+  // At 100 ppm the fixed rate slips every 40.7 us. The loop locks with windows of 2^13 edges.
+  // HOLD shows no value in the first window nor in the second, which the first one's discard
+  // leaves to give the first held value. After the third window the loop is switched off and
+  // F must hold that value for 82 us without a slip. Then chain 0 is source alone and its
+  // stream stops, so F holds with no source, and chain 2 takes over once it is enabled.
   task automatic test_hold();
     int slips [CHAINS];
     int held;
+    int later;
     realtime start;
     logic [31:0] value;
     bring_up();
     wait_ns(2000.0);
+    hold_fast = 1;
     lock_on_chain_0();
+    expect_no_hold_before(2, "at lock");
+    wait_locked_until(window_end_by(1), "in the first window");
+    expect_no_hold_before(2, "after the discarded window");
+    wait_locked_until(window_end_by(2), "in the second window");
+    expect_held(held, "after the second window");
+    wait_locked_until(window_end_by(3), "in the third window");
+    expect_held(held, "after the third window");
     read_slips(slips);
 
     steer(0, FAST_KP, FAST_KI);
     wait_ns(100.0);
     expect_loop(0, 0, 0, 0, "with the steering off");
-    read_freq(held);
+    expect_held(held, "with the steering off");
     start = $realtime;
     fork
       expect_freq_held(held, 40, 2000.0, "with the steering off");
@@ -892,7 +981,8 @@
     wait_ns(300.0);
     if (monitor[0].running) fail("chain 0 still running after its stream stopped");
     expect_loop(0, 0, 0, 0, "after the source's stream stopped");
-    read_freq(held);
+    expect_held(later, "with no source");
+    if (later != held) fail($sformatf("HOLD %0d with no source, %0d when the steering was switched off", later, held));
     expect_freq_held(held, 5, 1000.0, "with no source");
 
     // chain 2 enabled while its words arrive, then chain 0's stream back
@@ -905,6 +995,92 @@
     if (!monitor[0].running) fail("chain 0 not running after its stream came back");
     expect_slips(slips, "after the stream stop");
     check_lost(0, "after its stream stopped");
+    expect_held(later, "at the end");
+    if (later != held) fail($sformatf("HOLD %0d at the end, %0d when the steering was switched off", later, held));
+  endtask
+
+  // Steering stopped in RUN before the first lock. No window has run, so HOLD stays 0 and F
+  // holds wherever the loop left it, through the next averaging as well.
+  task automatic test_unlocked();
+    int held;
+    logic [31:0] value;
+    bring_up();
+    wait_ns(2000.0);
+    hold_fast = 1;
+    steer(1, FAST_KP, FAST_KI);
+    do begin
+      wait_ns(500.0);
+      read_loop(value);
+    end while (value[3] === 1'b1 && $realtime < 40_000.0);
+    wait_ns(4000.0);
+    expect_loop(0, 1, 0, 0, "in RUN before the first lock");
+    expect_no_hold("in RUN before the first lock");
+
+    steer(0, FAST_KP, FAST_KI);
+    wait_ns(100.0);
+    expect_loop(0, 0, 0, 0, "with the steering off before lock");
+    expect_no_hold("with the steering off before lock");
+    read_freq(held);
+    $display("F held at %0d (ideal %0.1f) after a stop before lock", held, ideal_freq());
+    if (held == 0) fail("F still 0 after RUN");
+    expect_freq_held(held, 10, 1000.0, "with the steering off before lock");
+
+    steer(1, FAST_KP, FAST_KI);
+    wait_ns(200.0);
+    expect_loop(0, 1, 1, 0, "averaging again");
+    expect_freq_held(held, 4, 1000.0, "while averaging again");
+    expect_no_hold("while averaging again");
+  endtask
+
+  // Steering stopped after lock, while the second window runs. The first window after a lock
+  // is discarded, so with no earlier value HOLD stays 0 and F holds as before. After a later
+  // lock has given a held value, the same early stop leaves that value in HOLD and on F.
+  task automatic test_settling();
+    int held;
+    int first;
+    bring_up();
+    wait_ns(2000.0);
+    hold_fast = 1;
+
+    // no earlier value
+    lock_on_chain_0();
+    expect_no_hold_before(2, "in the first window");
+    stop_in_second_window();
+    expect_no_hold("after a stop in the second window");
+    read_freq(held);
+    expect_freq_held(held, 6, 1000.0, "after a stop in the second window");
+
+    // a held value from a full lock
+    lock_on_chain_0();
+    wait_locked_until(window_end_by(2), "in the second window");
+    steer(0, FAST_KP, FAST_KI);
+    wait_ns(100.0);
+    expect_held(first, "after the second lock");
+    expect_freq_held(first, 6, 1000.0, "after the second lock");
+
+    // the earlier value stays
+    lock_on_chain_0();
+    expect_held(held, "at the third lock");
+    if (held != first) fail($sformatf("HOLD %0d at the third lock, %0d before it", held, first));
+    stop_in_second_window();
+    expect_held(held, "after a stop in the second window, with an earlier value");
+    if (held != first) fail($sformatf("HOLD %0d after a stop in the second window, %0d before the lock", held, first));
+    expect_freq_held(first, 6, 1000.0, "after a stop in the second window, with an earlier value");
+    $display("HOLD %0d (ideal %0.1f) kept through a stop in the second window", first, ideal_freq());
+  endtask
+
+  // Steering off a quarter window (2,048 edges) into the second window, from the latest cycle
+  // at which the lock can have risen. The lock's span and the last LOOP read before the write
+  // can move the stop some 700 edges later, still over 5,000 edges before the window ends.
+  task automatic stop_in_second_window();
+    wait_locked_until(lock_by + FAST_WINDOW + FAST_WINDOW / 4, "in the first window");
+    steer(0, FAST_KP, FAST_KI);
+    if (steer_from < window_end_by(1) || steer_to > window_end_after(2)) begin
+      fail($sformatf("steering off in cycles %0d to %0d, outside the second window of a lock in %0d to %0d",
+                     steer_from, steer_to, lock_after, lock_by));
+    end
+    wait_ns(100.0);
+    expect_loop(0, 0, 0, 0, "after a stop in the second window");
   endtask
 
   // registers around the loop
@@ -913,17 +1089,21 @@
     real mean;
     int low;
     int high;
+    int held;
+    int after;
     initial_resets();
 
     // reset values; the steering registers exist at chain field 0 alone
     reg_expect(steer_address(), STEER_RESET, "STEER after reset");
     reg_expect(freq_address(), 0, "FREQ after reset");
     reg_expect(loop_address(), 0, "LOOP after reset");
+    reg_expect(hold_address(), 0, "HOLD after reset");
     for (int c = 0; c < CHAINS; c++) reg_expect(lost_address(c), 0, "LOST after reset");
     for (int c = 1; c < CHAINS; c++) begin
       reg_expect(reg_address(c, SRAM_ID, 1, 0), 0, "STEER address with another chain field");
       reg_expect(reg_address(c, SRAM_ID, 1, 1), 0, "FREQ address with another chain field");
       reg_expect(reg_address(c, SRAM_ID, 2, 0), 0, "LOOP address with another chain field");
+      reg_expect(reg_address(c, SRAM_ID, 2, 1), 0, "HOLD address with another chain field");
     end
     reg_write(steer_address(), 32'hffff_fffe);
     reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER with every bit but enable written");
@@ -931,7 +1111,13 @@
     reg_expect(freq_address(), 0, "FREQ after a write");
     reg_write(loop_address(), 32'h0000_001f);
     reg_expect(loop_address(), 0, "LOOP after a write");
-    reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER after writes to FREQ and LOOP");
+    reg_write(hold_address(), 32'hffff_ffff);
+    reg_expect(hold_address(), 0, "HOLD after a write");
+    reg_expect(steer_address(), STEER_MASK & 32'hffff_fffe, "STEER after writes to FREQ, LOOP and HOLD");
+    reg_write(steer_address(), STEER_RESET | 32'h0000_1000);
+    reg_expect(steer_address(), 32'h0000_1b40, "STEER with hold_fast alone written");
+    reg_write(steer_address(), 32'h0000_0001);
+    reg_expect(steer_address(), 32'h0000_0001, "STEER with hold_fast cleared");
     reg_write(steer_address(), STEER_RESET);
 
     // streams, lock, and writes to the read-only registers while locked
@@ -941,15 +1127,18 @@
       stream_on[c] = 1;
     end
     wait_ns(2000.0);
+    hold_fast = 1;
     lock_on_chain_0();
-    reg_expect(steer_address(), steer_word(1, FAST_KP, FAST_KI), "STEER while running");
+    reg_expect(steer_address(), steer_word(1, FAST_KP, FAST_KI, 1), "STEER while running");
     reg_write(freq_address(), 32'h0000_3000);
     reg_write(loop_address(), 32'h0000_0000);
+    reg_write(hold_address(), 32'h0000_3000);
     sample_freq(8, 200.0, mean, low, high);
     if (low < ideal_freq() - FREQ_READ_TOLERANCE || high > ideal_freq() + FREQ_READ_TOLERANCE) begin
       fail($sformatf("FREQ %0d to %0d after a write of 12288, ideal %0.1f", low, high, ideal_freq()));
     end
-    expect_loop(0, 1, 0, 1, "after writes to FREQ and LOOP");
+    expect_loop(0, 1, 0, 1, "after writes to FREQ, LOOP and HOLD");
+    expect_no_hold_before(2, "after a write while locked");
 
     // LOST counts the 16 empty slots after a stream stops, and any write clears it
     stream_on[3] = 0;
@@ -963,12 +1152,25 @@
     reg_expect(lost_address(2), 0, "LOST after a write of zero");
     stream_on[3] = 1;
 
+    // HOLD ignores writes once valid, written between the second window's end and the third's
+    wait_locked_until(window_end_by(2), "in the second window");
+    expect_held(held, "after the second window");
+    if (held == 0) fail("HOLD valid at 0, which leaves the write of zero untested");
+    reg_write(hold_address(), 32'h0000_0000);
+    expect_held(after, "after a write of zero while valid");
+    if (after != held) fail($sformatf("HOLD %0d after a write of zero, %0d before it", after, held));
+    reg_write(hold_address(), 32'hffff_ffff);
+    expect_held(after, "after a write of all ones while valid");
+    if (after != held) fail($sformatf("HOLD %0d after a write of all ones, %0d before it", after, held));
+    if (read_to > window_end_after(3)) fail($sformatf("HOLD read up to cycle %0d, after window 3 may have ended", read_to));
+
     // core reset while locked
     expect_loop(0, 1, 0, 1, "before the core reset");
     core_reset();
     reg_expect(steer_address(), STEER_RESET, "STEER after a core reset");
     reg_expect(freq_address(), 0, "FREQ after a core reset");
     reg_expect(loop_address(), 0, "LOOP after a core reset");
+    reg_expect(hold_address(), 0, "HOLD after a core reset");
     for (int c = 0; c < CHAINS; c++) begin
       reg_expect(lost_address(c), 0, "LOST after a core reset");
       reg_expect(slips_address(c), 0, "SLIPS after a core reset");
@@ -1014,6 +1216,8 @@
       "source": test_source();
       "lost": test_lost();
       "hold": test_hold();
+      "unlocked": test_unlocked();
+      "settling": test_settling();
       "registers": test_registers();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/spc_tb_pkg.sv b/tb/spc_tb_pkg.sv
--- a/tb/spc_tb_pkg.sv	2026-12-24 17:27:31.337952627 +0000
+++ b/tb/spc_tb_pkg.sv	2026-12-24 17:27:31.342019113 +0000
@@ -32,7 +32,7 @@
   localparam int FREQ_LIMIT = 16383;
   localparam real FREQ_LSB_PPM = 1.0e6 / (768.0 * 65536.0);
   localparam logic [31:0] STEER_RESET = 32'h0000_0b40;
-  localparam logic [31:0] STEER_MASK = 32'h0000_0ff1;
+  localparam logic [31:0] STEER_MASK = 32'h0000_1ff1;
   localparam real RX_NOMINAL_NS = 3125.0 / 1536.0;
 
   // register map
@@ -86,12 +86,20 @@
     return reg_address(0, SRAM_ID, 2, 0);
   endfunction
 
+  function automatic logic [11:0] hold_address();
+    return reg_address(0, SRAM_ID, 2, 1);
+  endfunction
+
   function automatic logic [11:0] lost_address(int chain);
     return reg_address(chain, SRAM_SCRATCH, 1, 0);
   endfunction
 
-  function automatic logic [31:0] steer_word(bit enable, int kp, int ki);
-    return {20'd0, ki[3:0], kp[3:0], 3'd0, enable};
+  function automatic logic [31:0] steer_word(bit enable, int kp, int ki, bit hold_fast = 0);
+    return {19'd0, hold_fast, ki[3:0], kp[3:0], 3'd0, enable};
+  endfunction
+
+  function automatic logic [31:0] hold_word(bit valid, int held);
+    return {15'd0, valid, held[15:0]};
   endfunction
 
   function automatic logic [31:0] loop_word(int source, bit active, bit averaging, bit lock);
