--- a/rtl/fll_core.v
+++ b/rtl/fll_core.v
@@ -108,6 +108,7 @@
     // register outputs
     wire        ctrl_intake_en;
     wire        ctrl_cg_force;
+    wire        ctrl_loop_hold;
     wire [15:0] kp;
     wire [15:0] ki;
     wire [7:0]  cp_channel;
@@ -435,6 +436,7 @@
         .scan_en        (scan_en),
         .kp             (kp),
         .ki             (ki),
+        .loop_hold      (ctrl_loop_hold),
         .res_valid      (res_valid),
         .res_channel    (res_channel),
         .res_error      (res_error),
@@ -531,6 +533,7 @@
         .req_rst_n        (req_rst_n),
         .ctrl_intake_en   (ctrl_intake_en),
         .ctrl_cg_force    (ctrl_cg_force),
+        .ctrl_loop_hold   (ctrl_loop_hold),
         .kp               (kp),
         .ki               (ki),
         .cp_channel       (cp_channel),
--- a/rtl/freq_loop.v
+++ b/rtl/freq_loop.v
@@ -11,6 +11,7 @@
 
     input  wire [15:0] kp,
     input  wire [15:0] ki,
+    input  wire        loop_hold,
 
     input  wire        res_valid,
     input  wire [7:0]  res_channel,
@@ -115,7 +116,8 @@
     wire [31:0] proportional_step = {{5{product[26]}}, product};
     wire [31:0] freq_new = freq_partial + proportional_step;
 
-    // A held loop (zero window) skips the write, so the state stays as read.
+    // A held loop (zero window or loop hold) skips the write, so the state stays as read. The
+    // phase keeps the zero-window decision alone.
     always @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             channel <= 8'd0;
@@ -153,7 +155,7 @@
                 error <= res_error;
                 phase <= res_zero ? 16'd0 : res_phase;
                 exponent <= res_exponent;
-                zero <= res_zero;
+                zero <= res_zero | loop_hold;
             end
 
             // state read, then write five cycles later
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -21,6 +21,7 @@
 
     output reg         ctrl_intake_en,
     output reg         ctrl_cg_force,
+    output reg         ctrl_loop_hold,
     output reg  [15:0] kp,
     output reg  [15:0] ki,
     input  wire [7:0]  cp_channel,
@@ -114,12 +115,14 @@
         if (!rst_n) begin
             ctrl_intake_en <= 1'b0;
             ctrl_cg_force <= 1'b0;
+            ctrl_loop_hold <= 1'b0;
             kp <= KP_RESET;
             ki <= KI_RESET;
         end else if (write_strobe) begin
             if (req_addr == ADDR_CTRL) begin
                 ctrl_intake_en <= req_wdata[0];
                 ctrl_cg_force <= req_wdata[1];
+                ctrl_loop_hold <= req_wdata[2];
             end
             if (req_addr == ADDR_KP) begin
                 kp <= req_wdata;
@@ -234,7 +237,7 @@
     always @(*) begin
         case (req_addr)
             ADDR_ID: read_value = CHIP_ID;
-            ADDR_CTRL: read_value = {14'd0, ctrl_cg_force, ctrl_intake_en};
+            ADDR_CTRL: read_value = {13'd0, ctrl_loop_hold, ctrl_cg_force, ctrl_intake_en};
             ADDR_KP: read_value = kp;
             ADDR_KI: read_value = ki;
             ADDR_STATUS: read_value = {11'd0, bist_busy, in_fifo_overflow, queue_nonempty, engine_busy, mem_ready};
