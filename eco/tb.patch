diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-24 15:14:03.956492927 +0000
+++ b/tb/bench.mk	2026-12-24 15:14:03.960727636 +0000
@@ -82,7 +82,7 @@
 
 # the steering bench: each run is named by its plusargs, with commas between them
 BENCH_STEER_RUNS := test=lock,ppm=200 test=lock,ppm=-100 test=past,ppm=800 test=source,ppm=100 \
-	test=lost,ppm=-150 test=hold,ppm=100 test=registers,ppm=50
+	test=lost,ppm=-150 test=hold,ppm=100 test=unlocked,ppm=150 test=settling,ppm=-200 test=registers,ppm=50
 BENCH_STEER_TB := tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_steer_tb.sv
 BENCH_STEER_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_STEER_TB)
 BENCH_STEER_BINARY := $(BENCH_DIR)/steer/verilated/Vspc_steer_tb
diff -ru a/tb/spc_model_tb.sv b/tb/spc_model_tb.sv
--- a/tb/spc_model_tb.sv	2026-12-24 15:14:03.944781323 +0000
+++ b/tb/spc_model_tb.sv	2026-12-24 15:14:03.949018588 +0000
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
diff -ru a/tb/spc_steer_tb.sv b/tb/spc_steer_tb.sv
--- a/tb/spc_steer_tb.sv	2026-12-24 15:14:03.921360014 +0000
+++ b/tb/spc_steer_tb.sv	2026-12-24 15:14:03.925276175 +0000
@@ -335,6 +335,117 @@
     if (value[31:5] !== '0) fail($sformatf("LOOP %h sets a bit that is not a field", value));
   endtask
 
+  // held F, averaged here from the loop's F and corr edge by edge. The loop's signals are
+  // sampled on the falling edge and applied on the next rising one, so the bench never reads
+  // a register on the edge that writes it.
+  localparam int WINDOW_BITS = 21;
+  localparam int FAST_WINDOW_BITS = 13;
+
+  bit hold_fast = 0;
+  bit loop_reset = 0;
+  bit loop_in_run = 0;
+  bit loop_counting = 0;
+  longint loop_rate = 0;
+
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
+  int held_count = 0;
+  bit load_due = 0;
+  int load_value = 0;
+  bit freq_due = 0;
+  int freq_expected = 0;
+  int freq_mismatches = 0;
+
+  always @(negedge clk_core) begin
+    loop_reset = dut.u_rate_loop.rst === 1'b1;
+    loop_in_run = dut.u_rate_loop.state === 2'd2;
+    loop_counting = loop_in_run && dut.u_rate_loop.lock === 1'b1 && dut.u_rate_loop.leave === 1'b0;
+    loop_rate = longint'(dut.u_rate_loop.frequency) + longint'(dut.u_rate_loop.correction);
+    if (freq_due && int'(dut.u_rate_loop.frequency) != freq_expected) begin
+      freq_mismatches++;
+      if (freq_mismatches <= 4) fail($sformatf("F %0d out of RUN, HOLD %0d", dut.u_rate_loop.frequency, freq_expected));
+    end
+  end
+
+  always @(posedge clk_core) begin
+    bit window_last;
+    int bits;
+    bits = hold_fast ? FAST_WINDOW_BITS : WINDOW_BITS;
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
+    end else if (rounded_valid) begin
+      held_valid = 1;
+      held_value = rounded > FREQ_LIMIT ? FREQ_LIMIT : rounded < -FREQ_LIMIT ? -FREQ_LIMIT : int'(rounded);
+      held_count++;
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
+  // HOLD may change once during a read, so either value is accepted
+  task automatic expect_hold(string what);
+    logic [31:0] shown;
+    logic [31:0] value;
+    shown = hold_word(held_valid, held_value);
+    reg_read(hold_address(), value);
+    if (value !== shown && value !== hold_word(held_valid, held_value)) begin
+      fail($sformatf("%s: HOLD %h, expected %h", what, value, hold_word(held_valid, held_value)));
+    end
+  endtask
+
+  // n more held values, then a few edges so that the next read sees the last one
+  task automatic wait_held(int n, real limit_ns, string what);
+    int target;
+    realtime start;
+    target = held_count + n;
+    start = $realtime;
+    while (held_count < target && $realtime - start < limit_ns) wait_core(64);
+    if (held_count < target) fail($sformatf("%0d held values %s within %0.0f ns, expected %0d", held_count - target + n, what, limit_ns, n));
+    wait_core(4);
+  endtask
+
+  // FREQ out of RUN: the held value once there is one, else wherever the loop left F
+  task automatic read_held_freq(output int f, input string what);
+    read_freq(f);
+    if (held_valid && f != held_value) fail($sformatf("FREQ %0d %s, HOLD %0d", f, what, held_value));
+  endtask
+
   task automatic expect_loop(int source, bit active, bit averaging, bit lock, string what);
     logic [31:0] value;
     read_loop(value);
@@ -403,6 +514,7 @@
       monitor[c].clear_count();
     end
     #(RESET_NS - (TOP_RST_STAGES + 1) * core_period);
+    hold_fast = 0;
     core_rst_n = 1;
     wait_core(40);
     for (int c = 0; c < CHAINS; c++) origin_known[c] = 0;
@@ -448,7 +560,7 @@
 
   task automatic steer(bit enable, int kp, int ki);
     steer_from = cycle;
-    reg_write(steer_address(), steer_word(enable, kp, ki));
+    reg_write(steer_address(), steer_word(enable, kp, ki, hold_fast));
     steer_to = cycle;
   endtask
 
@@ -598,7 +710,7 @@
   task automatic expect_freq_held(int held, int n, real gap_ns, string what);
     int f;
     for (int i = 0; i < n; i++) begin
-      read_freq(f);
+      read_held_freq(f, what);
       if (f != held) fail($sformatf("FREQ %0d %s, held %0d", f, what, held));
       wait_ns(gap_ns);
     end
@@ -717,8 +829,8 @@
     if (again < 6.5 - half || again > 9.0 - half) begin
       fail($sformatf("averaging again at a drift of %0.2f samples, expected %0.2f to %0.2f", again, 6.5 - half, 9.0 - half));
     end
-    read_freq(f);
-    if (f != FREQ_LIMIT) fail($sformatf("FREQ %0d while averaging again, held at %0d", f, FREQ_LIMIT));
+    read_held_freq(f, "while averaging again");
+    if (!held_valid && f != FREQ_LIMIT) fail($sformatf("FREQ %0d while averaging again, held at %0d", f, FREQ_LIMIT));
   endtask
 
   // Source changes at 100 ppm: chain 0 disabled, chain 0 back, the source's receive side held
@@ -744,7 +856,7 @@
         set_enable(0, 0);
         to = cycle;
         wait_ns(200.0);
-        read_freq(held);
+        read_held_freq(held, "after the source was disabled");
         expect_loop(1, 1, 1, 0, "after the source was disabled");
         expect_freq_held(held, 8, 1000.0, "while chain 1 averages");
         wait_lock(1, 30_000.0, from, to, lock_ns);
@@ -767,7 +879,7 @@
     wait_ns(300.0);
     rx_rst_n[1] = 1;
     wait_ns(200.0);
-    read_freq(held);
+    read_held_freq(held, "after the source's receive reset");
     expect_loop(0, 1, 1, 0, "after the source's receive reset");
     fork
       expect_freq_held(held, 5, 1000.0, "while chain 0 averages");
@@ -852,9 +964,10 @@
     end
   endtask
 
-  // At 100 ppm the fixed rate slips every 40.7 us. After lock the loop is switched off and F
-  // must hold for 82 us without a slip. Then chain 0 is source alone and its stream stops, so
-  // F holds with no source, and chain 2 takes over once it is enabled.
+  // At 100 ppm the fixed rate slips every 40.7 us. The loop locks with windows of 2^13 edges
+  // and runs until the second held value, then it is switched off and F must hold that value
+  // for 82 us without a slip. Then chain 0 is source alone and its stream stops, so F holds
+  // with no source, and chain 2 takes over once it is enabled.
   task automatic test_hold();
     int slips [CHAINS];
     int held;
@@ -862,13 +975,25 @@
     logic [31:0] value;
     bring_up();
     wait_ns(2000.0);
+    hold_fast = 1;
     lock_on_chain_0();
+    expect_hold("at lock");
+    wait_held(2, 3 * 8192.0 * core_period, "after lock");
+    expect_hold("while locked");
     read_slips(slips);
 
     steer(0, FAST_KP, FAST_KI);
     wait_ns(100.0);
     expect_loop(0, 0, 0, 0, "with the steering off");
-    read_freq(held);
+    expect_hold("with the steering off");
+    if (!held_valid) fail("no held value when the steering was switched off");
+    read_held_freq(held, "with the steering off");
+
+    // At kp 0 the loop rings with a period of about two fast windows, so successive held values
+    // swing by some 400 LSB about the ideal F. One held value is judged as a single read of FREQ.
+    if (held < ideal_freq() - FREQ_READ_TOLERANCE || held > ideal_freq() + FREQ_READ_TOLERANCE) begin
+      fail($sformatf("HOLD %0d, ideal %0.1f +/- %0.0f", held, ideal_freq(), FREQ_READ_TOLERANCE));
+    end
     start = $realtime;
     fork
       expect_freq_held(held, 40, 2000.0, "with the steering off");
@@ -892,7 +1017,8 @@
     wait_ns(300.0);
     if (monitor[0].running) fail("chain 0 still running after its stream stopped");
     expect_loop(0, 0, 0, 0, "after the source's stream stopped");
-    read_freq(held);
+    expect_hold("with no source");
+    read_held_freq(held, "with no source");
     expect_freq_held(held, 5, 1000.0, "with no source");
 
     // chain 2 enabled while its words arrive, then chain 0's stream back
@@ -905,6 +1031,95 @@
     if (!monitor[0].running) fail("chain 0 not running after its stream came back");
     expect_slips(slips, "after the stream stop");
     check_lost(0, "after its stream stopped");
+    expect_hold("at the end");
+    if (held_count != 2) fail($sformatf("%0d held values, 2 expected from the one lock", held_count));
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
+
+    steer(0, FAST_KP, FAST_KI);
+    wait_ns(100.0);
+    expect_loop(0, 0, 0, 0, "with the steering off before lock");
+    expect_hold("with the steering off before lock");
+    if (held_valid) fail("a held value before the first lock");
+    read_freq(held);
+    $display("F held at %0d (ideal %0.1f) after a stop before lock", held, ideal_freq());
+    if (held == 0) fail("F still 0 after RUN");
+    expect_freq_held(held, 10, 1000.0, "with the steering off before lock");
+
+    steer(1, FAST_KP, FAST_KI);
+    wait_ns(200.0);
+    expect_loop(0, 1, 1, 0, "averaging again");
+    expect_freq_held(held, 4, 1000.0, "while averaging again");
+    expect_hold("while averaging again");
+  endtask
+
+  // Steering stopped after lock, while the second window runs. The first window after a lock
+  // is discarded, so with no earlier value HOLD stays 0 and F holds as before. After a later
+  // lock has given a held value, the same early stop leaves that value in HOLD and on F.
+  task automatic test_settling();
+    int held;
+    int first;
+    int count;
+    bring_up();
+    wait_ns(2000.0);
+    hold_fast = 1;
+
+    // no earlier value
+    lock_on_chain_0();
+    stop_in_second_window();
+    expect_hold("after a stop in the second window");
+    if (held_valid) fail("a held value from the discarded window");
+    read_freq(held);
+    expect_freq_held(held, 6, 1000.0, "after a stop in the second window");
+
+    // a held value from a full lock
+    lock_on_chain_0();
+    wait_held(1, 3 * 8192.0 * core_period, "after the second lock");
+    steer(0, FAST_KP, FAST_KI);
+    wait_ns(100.0);
+    expect_hold("after the second lock");
+    if (!held_valid) fail("no held value after the second lock");
+    read_held_freq(first, "after the second lock");
+    expect_freq_held(first, 6, 1000.0, "after the second lock");
+    count = held_count;
+
+    // the earlier value stays
+    lock_on_chain_0();
+    stop_in_second_window();
+    expect_hold("after a stop in the second window, with an earlier value");
+    if (held_count != count) fail("a held value from the discarded window after the third lock");
+    read_held_freq(held, "after a stop in the second window, with an earlier value");
+    if (held != first) fail($sformatf("FREQ %0d after the third lock, earlier HOLD %0d", held, first));
+    expect_freq_held(first, 6, 1000.0, "after a stop in the second window, with an earlier value");
+    $display("HOLD %0d (ideal %0.1f) kept through a stop in the second window", first, ideal_freq());
+  endtask
+
+  // steering off a quarter window after the first window ends
+  task automatic stop_in_second_window();
+    realtime start;
+    start = $realtime;
+    while (!window_settled && $realtime - start < 2 * 8192.0 * core_period) wait_core(16);
+    if (!window_settled) fail("the first window did not end");
+    wait_core(2048);
+    if (!window_settled || window_count < 2000) fail($sformatf("the second window at edge %0d when the steering stops", window_count));
+    steer(0, FAST_KP, FAST_KI);
+    wait_ns(100.0);
+    expect_loop(0, 0, 0, 0, "after a stop in the second window");
   endtask
 
   // registers around the loop
@@ -919,11 +1134,13 @@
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
@@ -931,7 +1148,13 @@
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
@@ -941,15 +1164,18 @@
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
+    expect_hold("after a write while locked");
 
     // LOST counts the 16 empty slots after a stream stops, and any write clears it
     stream_on[3] = 0;
@@ -963,12 +1189,19 @@
     reg_expect(lost_address(2), 0, "LOST after a write of zero");
     stream_on[3] = 1;
 
+    // HOLD ignores writes once valid
+    wait_held(1, 3 * 8192.0 * core_period, "while locked");
+    if (held_value == 0) fail("HOLD valid at 0, which leaves the write below untested");
+    reg_write(hold_address(), 32'h0000_0000);
+    expect_hold("after a write of zero while valid");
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
@@ -1014,6 +1247,8 @@
       "source": test_source();
       "lost": test_lost();
       "hold": test_hold();
+      "unlocked": test_unlocked();
+      "settling": test_settling();
       "registers": test_registers();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -ru a/tb/spc_tb_pkg.sv b/tb/spc_tb_pkg.sv
--- a/tb/spc_tb_pkg.sv	2026-12-24 15:14:03.932630118 +0000
+++ b/tb/spc_tb_pkg.sv	2026-12-24 15:14:03.936813505 +0000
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
