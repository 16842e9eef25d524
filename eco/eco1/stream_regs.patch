--- a/rtl/stream_regs.sv
+++ b/rtl/stream_regs.sv
@@ -22,6 +22,7 @@
   localparam logic [5:0] KP_INDEX    = 6'd2;
   localparam logic [5:0] KI_INDEX    = 6'd3;
   localparam logic [5:0] ALARM_INDEX = 6'd4;
+  localparam logic [5:0] MASK_INDEX  = 6'd5;
 
   logic        rst_q;
   logic        cfg_valid_q;
@@ -29,12 +30,14 @@
   logic [31:0] cfg_data_q;
   logic        enable;
   logic [3:0]  flags;
+  logic [3:0]  alarm_mask;
 
   logic        write_ctrl;
   logic        write_fill;
   logic        write_kp;
   logic        write_ki;
   logic        write_alarm;
+  logic        write_mask;
   logic [31:0] gain_data;
   logic        kp_load;
   logic        ki_load;
@@ -62,6 +65,7 @@
   assign write_kp    = cfg_valid_q & (cfg_addr_q == KP_INDEX);
   assign write_ki    = cfg_valid_q & (cfg_addr_q == KI_INDEX);
   assign write_alarm = cfg_valid_q & (cfg_addr_q == ALARM_INDEX);
+  assign write_mask  = cfg_valid_q & (cfg_addr_q == MASK_INDEX);
 
   // Enable and fill target
   always_ff @(posedge clk) begin
@@ -121,6 +125,15 @@
     end
   end
 
-  assign alarm = |flags;
+  // Alarm mask
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      alarm_mask <= 4'd0;
+    end else if (write_mask) begin
+      alarm_mask <= cfg_data_q[3:0];
+    end
+  end
+
+  assign alarm = |(flags & ~alarm_mask);
 
 endmodule
