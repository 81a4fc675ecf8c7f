diff -ru a/rtl/top/rate_loop.sv b/rtl/top/rate_loop.sv
--- a/rtl/top/rate_loop.sv	2026-12-24 14:38:55.453622701 +0000
+++ b/rtl/top/rate_loop.sv	2026-12-24 14:39:03.472571293 +0000
@@ -4,6 +4,7 @@
   input  logic               steer_enable,
   input  logic [3:0]         steer_kp,
   input  logic [3:0]         steer_ki,
+  input  logic               steer_hold_fast,
   input  logic [3:0]         chain_enabled,
   input  logic [3:0]         chain_running,
   input  logic [3:0]         take_valid,
@@ -15,7 +16,9 @@
   output logic [1:0]         source,
   output logic               active,
   output logic               averaging,
-  output logic               lock
+  output logic               lock,
+  output logic signed [14:0] held,
+  output logic               held_valid
 );
 
   localparam logic [11:0]        LastTake = 12'd3071;
@@ -24,6 +27,8 @@
   localparam logic signed [29:0] IntegralHigh = 30'sd67104768;
   localparam logic signed [29:0] IntegralOver = 30'sd67104769;
   localparam logic signed [29:0] IntegralLow = -30'sd67104768;
+  localparam logic signed [35:0] HeldHigh = 36'sd16383;
+  localparam logic signed [35:0] HeldLow = -36'sd16383;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -213,7 +218,9 @@
       correction <= '0;
     end else begin
       correction <= '0;
-      if ((state == RUN) & ~leave & steer_valid) begin
+      if ((state != RUN) & held_valid) begin
+        integral <= {held[14], held, 12'd0};
+      end else if ((state == RUN) & ~leave & steer_valid) begin
         correction <= 26'((steer_error >>> 4) >>> steer_kp);
         if (~integral_above[29]) begin
           integral <= 28'(IntegralHigh);
@@ -235,6 +242,93 @@
     end
   end
 
+  // held F: the mean of the generator's steering, F + corr, over windows of
+  // 2^21 edges (2^13 with STEER.hold_fast) in lock. The window restarts
+  // whenever the loop is not in RUN with lock; the first window after that
+  // is discarded, and each later one gives the held value, which the
+  // integrator takes whenever the loop is not in RUN.
+  logic               counting;
+  logic [20:0]        window_count;
+  logic               window_last;
+  logic               settled;
+  logic signed [26:0] rate;
+  logic signed [47:0] window_sum;
+  logic signed [47:0] window_total;
+  logic               total_valid;
+  logic signed [35:0] rounded;
+  logic               rounded_valid;
+
+  assign counting = (state == RUN) & lock & ~leave;
+  assign window_last = steer_hold_fast ? (window_count[12:0] == 13'h1fff) : (window_count == 21'h1fffff);
+
+  always_ff @(posedge clk) begin
+    rate <= 27'(frequency) + 27'(correction);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | ~counting) begin
+      window_count <= '0;
+      window_sum   <= '0;
+      settled      <= 1'b0;
+    end else if (window_last) begin
+      window_count <= '0;
+      window_sum   <= '0;
+      settled      <= 1'b1;
+    end else begin
+      window_count <= window_count + 21'd1;
+      window_sum   <= window_sum + 48'(rate);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      total_valid <= 1'b0;
+    end else begin
+      total_valid <= counting & window_last & settled;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (counting & window_last & settled) begin
+      window_total <= window_sum + 48'(rate);
+    end
+  end
+
+  // rounded to the nearest F, halves upwards
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rounded_valid <= 1'b0;
+    end else begin
+      rounded_valid <= total_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (total_valid) begin
+      if (steer_hold_fast) begin
+        rounded <= 36'(window_total >>> 13) + 36'(window_total[12]);
+      end else begin
+        rounded <= 36'(window_total >>> 21) + 36'(window_total[20]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held       <= '0;
+      held_valid <= 1'b0;
+    end else if (rounded_valid) begin
+      held_valid <= 1'b1;
+      if (rounded > HeldHigh) begin
+        held <= 15'(HeldHigh);
+      end else if (rounded < HeldLow) begin
+        held <= 15'(HeldLow);
+      end else begin
+        held <= 15'(rounded);
+      end
+    end
+  end
+
   assign active = (state != IDLE);
   assign averaging = (state == AVERAGE);
 
diff -ru a/rtl/top/reg_port.sv b/rtl/top/reg_port.sv
--- a/rtl/top/reg_port.sv	2026-12-24 14:38:55.453779206 +0000
+++ b/rtl/top/reg_port.sv	2026-12-24 14:38:55.670193989 +0000
@@ -20,11 +20,14 @@
   output logic         steer_enable,
   output logic [3:0]   steer_kp,
   output logic [3:0]   steer_ki,
+  output logic         steer_hold_fast,
   input  logic [14:0]  loop_frequency,
   input  logic [1:0]   loop_source,
   input  logic         loop_active,
   input  logic         loop_averaging,
   input  logic         loop_lock,
+  input  logic [14:0]  loop_held,
+  input  logic         loop_held_valid,
   output logic [3:0]   lost_clear,
   input  logic [63:0]  lost_count
 );
@@ -227,6 +230,7 @@
   logic        steer_select;
   logic        frequency_select;
   logic        loop_select;
+  logic        held_select;
   logic        scratch_select;
   logic        lost_select;
   logic [31:0] scratch;
@@ -237,6 +241,7 @@
   assign steer_select = (transfer_addr == {2'd0, 3'd5, 6'd1, 1'b0});
   assign frequency_select = (transfer_addr == {2'd0, 3'd5, 6'd1, 1'b1});
   assign loop_select = (transfer_addr == {2'd0, 3'd5, 6'd2, 1'b0});
+  assign held_select = (transfer_addr == {2'd0, 3'd5, 6'd2, 1'b1});
   assign scratch_select = (transfer_addr == {2'd0, 3'd6, 6'd0, 1'b0});
   assign lost_select = (transfer_addr[9:0] == {3'd6, 6'd1, 1'b0});
 
@@ -247,11 +252,13 @@
     end else if (taps_select) begin
       local_data = 32'(TAPS);
     end else if (steer_select) begin
-      local_data = {20'd0, steer_ki, steer_kp, 3'd0, steer_enable};
+      local_data = {19'd0, steer_hold_fast, steer_ki, steer_kp, 3'd0, steer_enable};
     end else if (frequency_select) begin
       local_data = {{17{loop_frequency[14]}}, loop_frequency};
     end else if (loop_select) begin
       local_data = {27'd0, loop_lock, loop_averaging, loop_active, loop_source};
+    end else if (held_select) begin
+      local_data = {15'd0, loop_held_valid, loop_held[14], loop_held};
     end else if (scratch_select) begin
       local_data = scratch;
     end else if (lost_select) begin
@@ -272,10 +279,12 @@
       steer_enable <= 1'b0;
       steer_kp     <= 4'd4;
       steer_ki     <= 4'd11;
+      steer_hold_fast <= 1'b0;
     end else if (issue & steer_select & transfer_we) begin
       steer_enable <= transfer_wdata[0];
       steer_kp     <= transfer_wdata[7:4];
       steer_ki     <= transfer_wdata[11:8];
+      steer_hold_fast <= transfer_wdata[12];
     end
   end
 
diff -ru a/rtl/top/spc_top.sv b/rtl/top/spc_top.sv
--- a/rtl/top/spc_top.sv	2026-12-24 14:38:55.453876748 +0000
+++ b/rtl/top/spc_top.sv	2026-12-24 14:38:55.670376814 +0000
@@ -85,6 +85,9 @@
   logic [3:0]            steer_ki;
   logic signed [14:0]    frequency;
   logic signed [25:0]    correction;
+  logic                  steer_hold_fast;
+  logic signed [14:0]    loop_held;
+  logic                  loop_held_valid;
   logic [1:0]            loop_source;
   logic                  loop_active;
   logic                  loop_averaging;
@@ -184,6 +187,7 @@
     .steer_enable  (steer_enable),
     .steer_kp      (steer_kp),
     .steer_ki      (steer_ki),
+    .steer_hold_fast (steer_hold_fast),
     .chain_enabled (chain_enabled),
     .chain_running (chain_running),
     .take_valid    (take_valid),
@@ -195,7 +199,9 @@
     .source        (loop_source),
     .active        (loop_active),
     .averaging     (loop_averaging),
-    .lock          (loop_lock)
+    .lock          (loop_lock),
+    .held          (loop_held),
+    .held_valid    (loop_held_valid)
   );
 
   delay_ram u_dram (
@@ -230,11 +236,14 @@
     .steer_enable   (steer_enable),
     .steer_kp       (steer_kp),
     .steer_ki       (steer_ki),
+    .steer_hold_fast (steer_hold_fast),
     .loop_frequency (frequency),
     .loop_source    (loop_source),
     .loop_active    (loop_active),
     .loop_averaging (loop_averaging),
     .loop_lock      (loop_lock),
+    .loop_held      (loop_held),
+    .loop_held_valid (loop_held_valid),
     .lost_clear     (lost_clear),
     .lost_count     (lost_count)
   );
