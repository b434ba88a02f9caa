diff --git a/rtl/kalman_tracker.sv b/rtl/kalman_tracker.sv
index 88a1142..6b4f847 100644
--- a/rtl/kalman_tracker.sv
+++ b/rtl/kalman_tracker.sv
@@ -16,8 +16,10 @@ module kalman_tracker (
   input  logic [10:0] cfg_delay,
   input  logic        cfg_hold,
   input  logic        cfg_clear,
+  input  logic        cfg_limit_clear,
   output logic [65:0] angle,
   output logic        status_tracking,
+  output logic        status_limit,
   output logic [6:0]  status_count
 );
 
@@ -235,12 +237,25 @@ module kalman_tracker (
       weighted[k] <= $signed({1'b0, count_7}) * offset[k];
   end
 
+  // Mark a correction scaled with a saturated secant or tangent entry
+  logic secant_saturated;
+  logic tangent_saturated;
+  logic saturated_8;
+
+  assign secant_saturated = secant_value == 14'sd8191 || secant_value == -14'sd8191;
+  assign tangent_saturated = tangent_value == 14'sd8191 || tangent_value == -14'sd8191;
+
+  always_ff @(posedge close_clk) begin
+    saturated_8 <= secant_saturated | tangent_saturated;
+  end
+
   // Sum the innovation (cycle 9)
   logic signed [63:0] scaled_rounded [3];
   logic signed [63:0] weighted_rounded [3];
   logic signed [19:0] innovation [3];
   logic [1:0]  code_9;
   logic [6:0]  count_9;
+  logic        saturated_9;
 
   always_comb begin
     for (int k = 0; k < 3; k++) begin
@@ -266,6 +281,7 @@ module kalman_tracker (
       innovation[k] <= 20'(saturate(scaled_rounded[k] + weighted_rounded[k], 20));
     code_9 <= code_8;
     count_9 <= count_8;
+    saturated_9 <= saturated_8;
   end
 
   // Multiply by the gains (cycle 10)
@@ -276,6 +292,7 @@ module kalman_tracker (
   logic signed [40:0] rate_product [3];
   logic [1:0]  code_10;
   logic [6:0]  count_10;
+  logic        saturated_10;
 
   always_ff @(posedge close_clk) begin
     for (int k = 0; k < 3; k++) begin
@@ -284,6 +301,7 @@ module kalman_tracker (
     end
     code_10 <= code_9;
     count_10 <= count_9;
+    saturated_10 <= saturated_9;
   end
 
   // Round the corrections (cycle 11)
@@ -314,6 +332,16 @@ module kalman_tracker (
     end
   end
 
+  // Carry the saturated mark beside the correction it belongs to
+  logic saturated_correction;
+
+  always_ff @(posedge free_clk) begin
+    if (rst | ~take)
+      saturated_correction <= 1'b0;
+    else
+      saturated_correction <= saturated_10;
+  end
+
   // Advance the angles and the rates (the one-cycle loop)
   // The three operands are reduced to two by carry-save, then added by a prefix adder, to keep
   // the loop short enough for the wires to the conversion tables.
@@ -356,6 +384,16 @@ module kalman_tracker (
 
   assign angle = {angle_state[2], angle_state[1], angle_state[0]};
 
+  // Flag a saturated correction in the cycle the angles take it
+  // The flag is set under the angle register's own enable, so a correction that hold or clear
+  // drops on its way never sets it. Only a core reset and limit clear take it back to 0.
+  always_ff @(posedge free_clk) begin
+    if (rst | cfg_limit_clear)
+      status_limit <= 1'b0;
+    else if (saturated_correction & ~cfg_clear & ~cfg_hold)
+      status_limit <= 1'b1;
+  end
+
   // Register the recursion's configuration
   // This takes the shadow copy's wires off the predict step's timing path.
   logic [19:0] recursion_q;
diff --git a/rtl/ring_interface.sv b/rtl/ring_interface.sv
index e8cc512..6fc50fe 100644
--- a/rtl/ring_interface.sv
+++ b/rtl/ring_interface.sv
@@ -19,7 +19,8 @@ module ring_interface (
   output logic        cfg_return_slot,
   output logic        cfg_identity,
   output logic        cfg_hold,
-  output logic        cfg_clear
+  output logic        cfg_clear,
+  output logic        cfg_limit_clear
 );
 
   // Register map
@@ -34,8 +35,8 @@ module ring_interface (
   localparam logic [19:0] R_RESET      = 20'h40000;
   localparam logic [2:0]  WINDOW_RESET = 3'b100;
   localparam logic [11:0] DELAY_RESET  = 12'd64;
-  localparam logic [2:0]  BYPASS_RESET = 3'b000;
-  localparam logic [57:0] CONFIG_RESET = {BYPASS_RESET, DELAY_RESET, WINDOW_RESET, R_RESET, Q_RESET};
+  localparam logic [3:0]  BYPASS_RESET = 4'b0000;
+  localparam logic [58:0] CONFIG_RESET = {BYPASS_RESET, DELAY_RESET, WINDOW_RESET, R_RESET, Q_RESET};
 
   // Data bytes of each register
   function automatic logic [3:0] frame_length(input logic [2:0] address);
@@ -66,11 +67,11 @@ module ring_interface (
   logic [39:0] noise_register;
   logic [2:0]  window_register;
   logic [11:0] delay_register;
-  logic [2:0]  bypass_register;
+  logic [3:0]  bypass_register;
   logic [15:0] status_copy;
-  logic [57:0] config_ring;
-  logic [57:0] config_held;
-  logic [57:0] config_shadow;
+  logic [58:0] config_ring;
+  logic [58:0] config_held;
+  logic [58:0] config_shadow;
   logic        config_request;
   logic        config_acknowledge;
   logic [15:0] status_held;
@@ -199,7 +200,7 @@ module ring_interface (
     if (ring_rst) begin
       bypass_register <= BYPASS_RESET;
     end else if (address == BYPASS) begin
-      bypass_register <= write_buffer[2:0];
+      bypass_register <= write_buffer[3:0];
     end
   end
 
@@ -209,7 +210,7 @@ module ring_interface (
       NOISE:   read_value = noise_register;
       WINDOW:  read_value = {37'd0, window_register};
       DELAY:   read_value = {28'd0, delay_register};
-      BYPASS:  read_value = {37'd0, bypass_register};
+      BYPASS:  read_value = {36'd0, bypass_register};
       STATUS:  read_value = {24'd0, status_copy};
       default: read_value = 40'd0;
     endcase
@@ -255,7 +256,7 @@ module ring_interface (
   assign config_ring = {bypass_register, delay_register, window_register, noise_register};
 
   handshake_source #(
-    .WIDTH       (58),
+    .WIDTH       (59),
     .RESET_VALUE (CONFIG_RESET)
   ) u_config_source (
     .clk         (ring_clk),
@@ -268,7 +269,7 @@ module ring_interface (
   );
 
   handshake_sink #(
-    .WIDTH       (58),
+    .WIDTH       (59),
     .RESET_VALUE (CONFIG_RESET)
   ) u_config_sink (
     .clk         (clk),
@@ -289,6 +290,7 @@ module ring_interface (
   assign cfg_identity     = config_shadow[55];
   assign cfg_hold         = config_shadow[56];
   assign cfg_clear        = config_shadow[57];
+  assign cfg_limit_clear  = config_shadow[58];
 
   // Copy STATUS to the ring
   handshake_source #(
diff --git a/rtl/whinchat_sopt.sv b/rtl/whinchat_sopt.sv
index fa4b0cf..fdbe906 100644
--- a/rtl/whinchat_sopt.sv
+++ b/rtl/whinchat_sopt.sv
@@ -56,6 +56,7 @@ module whinchat_sopt #(
   logic [1:0]            win_length;
   logic                  status_pairs;
   logic                  status_tracking;
+  logic                  status_limit;
   logic [6:0]            status_count;
   logic [15:0]           status;
   logic [19:0]           cfg_q;
@@ -67,6 +68,7 @@ module whinchat_sopt #(
   logic                  cfg_identity;
   logic                  cfg_hold;
   logic                  cfg_clear;
+  logic                  cfg_limit_clear;
 
   // Resets and port gates
   reset_control #(
@@ -185,13 +187,15 @@ module whinchat_sopt #(
     .cfg_delay        (cfg_delay),
     .cfg_hold         (cfg_hold),
     .cfg_clear        (cfg_clear),
+    .cfg_limit_clear  (cfg_limit_clear),
     .angle            (angle),
     .status_tracking  (status_tracking),
+    .status_limit     (status_limit),
     .status_count     (status_count)
   );
 
-  // STATUS: valid count of the last window, tracking and pairs enabled
-  assign status = {1'b0, status_count, 6'd0, status_tracking, status_pairs};
+  // STATUS: valid count of the last window, tracking limit, tracking and pairs enabled
+  assign status = {1'b0, status_count, 5'd0, status_limit, status_tracking, status_pairs};
 
   ring_interface u_ring_interface (
     .ring_clk         (ring_clk),
@@ -212,7 +216,8 @@ module whinchat_sopt #(
     .cfg_return_slot  (cfg_return_slot),
     .cfg_identity     (cfg_identity),
     .cfg_hold         (cfg_hold),
-    .cfg_clear        (cfg_clear)
+    .cfg_clear        (cfg_clear),
+    .cfg_limit_clear  (cfg_limit_clear)
   );
 
 endmodule
