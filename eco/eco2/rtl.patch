--- a/rtl/stream_regs.sv
+++ b/rtl/stream_regs.sv
@@ -10,6 +10,7 @@
   input  logic        underflow_event,
   input  logic        credit_drop_event,
   input  logic        sec_drop_event,
+  input  logic        truncate_event,
   output logic        srst,
   output logic [8:0]  fill_target,
   output logic [31:0] kp,
@@ -29,8 +30,8 @@
   logic [5:0]  cfg_addr_q;
   logic [31:0] cfg_data_q;
   logic        enable;
-  logic [3:0]  flags;
-  logic [3:0]  alarm_mask;
+  logic [4:0]  flags;
+  logic [4:0]  alarm_mask;
 
   logic        write_ctrl;
   logic        write_fill;
@@ -43,8 +44,8 @@
   logic        ki_load;
   logic        kp_clk;
   logic        ki_clk;
-  logic [3:0]  clear_bits;
-  logic [3:0]  events;
+  logic [4:0]  clear_bits;
+  logic [4:0]  events;
 
   // Input register and reset stage
   always_ff @(posedge clk) begin
@@ -114,12 +115,12 @@
   // Alarm flags
   // The flags also clear on the pin, so alarm is already low in the first
   // cycle of rst_q.
-  assign clear_bits = write_alarm ? cfg_data_q[3:0] : 4'd0;
-  assign events = {sec_drop_event, credit_drop_event, underflow_event, overflow_event};
+  assign clear_bits = write_alarm ? cfg_data_q[4:0] : 5'd0;
+  assign events = {truncate_event, sec_drop_event, credit_drop_event, underflow_event, overflow_event};
 
   always_ff @(posedge clk) begin
     if (!rst_n || rst_q) begin
-      flags <= 4'd0;
+      flags <= 5'd0;
     end else begin
       flags <= (flags & ~clear_bits) | events;
     end
@@ -128,9 +129,9 @@
   // Alarm mask
   always_ff @(posedge clk) begin
     if (rst_q) begin
-      alarm_mask <= 4'd0;
+      alarm_mask <= 5'd0;
     end else if (write_mask) begin
-      alarm_mask <= cfg_data_q[3:0];
+      alarm_mask <= cfg_data_q[4:0];
     end
   end
 
--- a/rtl/stream_ingress.sv
+++ b/rtl/stream_ingress.sv
@@ -35,7 +35,8 @@
   output logic [15:0]       desc_tag,
   output logic [2:0]        ps_ahead,
   output logic [15:0]       m_stamp,
-  output logic              sec_drop_event
+  output logic              sec_drop_event,
+  output logic              truncate_event
 );
 
   localparam logic [1:0] KIND_VIDEO = 2'd0;
@@ -93,6 +94,11 @@
   assign first_word = in_valid_q & in_sop_q;
   assign next_word = in_valid_q & !in_sop_q & in_packet;
   assign packet_word = first_word | next_word;
+
+  // A start word inside a packet ends that packet early. Words are dropped
+  // while srst is high, so nothing is truncated then.
+  assign truncate_event = first_word & in_packet & !srst;
+
   assign word_kind = first_word ? header_kind : packet_kind;
   assign bytes_left = first_word ? header_length : remaining;
 
--- a/rtl/dpoa_stream.sv
+++ b/rtl/dpoa_stream.sv
@@ -37,6 +37,7 @@
   logic        underflow;
   logic        credit_drop_event;
   logic        sec_drop_event;
+  logic        truncate_event;
 
   logic              word_valid;
   logic [63:0]       word_data;
@@ -87,6 +88,7 @@
     .underflow_event   (underflow),
     .credit_drop_event (credit_drop_event),
     .sec_drop_event    (sec_drop_event),
+    .truncate_event    (truncate_event),
     .srst              (srst),
     .fill_target       (fill_target),
     .kp                (kp),
@@ -122,7 +124,8 @@
     .desc_tag       (desc_tag),
     .ps_ahead       (ps_ahead),
     .m_stamp        (m_stamp),
-    .sec_drop_event (sec_drop_event)
+    .sec_drop_event (sec_drop_event),
+    .truncate_event (truncate_event)
   );
 
   stream_sdp_store #(
