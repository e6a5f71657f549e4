diff -ruN a/rtl/packet_engine.sv b/rtl/packet_engine.sv
--- a/rtl/packet_engine.sv
+++ b/rtl/packet_engine.sv
@@ -16,6 +16,7 @@
   output logic [7:0] reg_addr,
   output logic [15:0] reg_wdata,
   output logic reg_wen,
+  output logic reg_read_pending,
   input  logic [15:0] reg_rdata,
   input  logic cancel_reset_req,
   output logic ev_packet_error,
@@ -77,7 +78,6 @@
   logic other_error;
   logic error_backlog;
 
-  logic reg_read_pending;
   read_state_t read_state;
   logic [7:0] read_word;
   logic [3:0] read_lane;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -9,6 +9,7 @@
   input  logic [7:0] reg_addr,
   input  logic [15:0] reg_wdata,
   input  logic reg_wen,
+  input  logic reg_ren,
   output logic [15:0] reg_rdata,
   output logic cancel_reset_req,
   input  logic cancel_reset_done,
@@ -64,6 +65,8 @@
   logic [7:0] pass_cycles_max;
   logic [7:0] loop_cycles_max;
   logic [15:0] event_count [6];
+  logic [15:0] dc0_low;
+  logic [15:0] dc1_low;
 
   // Control and step
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -155,6 +158,22 @@
     end
   end
 
+  // Capture the low half of a DC offset when its high half is read, so that
+  // the two reads give one value although the offset moves at every tick
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      dc0_low <= 16'h0000;
+      dc1_low <= 16'h0000;
+    end else if (reg_ren) begin
+      if (reg_addr == ADDR_DC0_HI) begin
+        dc0_low <= dc0[15:0];
+      end
+      if (reg_addr == ADDR_DC1_HI) begin
+        dc1_low <= dc1[15:0];
+      end
+    end
+  end
+
   // Read data
   always_comb begin
     case (reg_addr)
@@ -173,9 +192,9 @@
       ADDR_OUT_OVERFLOWS: reg_rdata = event_count[4];
       ADDR_PKT_ERRORS: reg_rdata = event_count[5];
       ADDR_DC0_HI: reg_rdata = dc0[31:16];
-      ADDR_DC0_LO: reg_rdata = dc0[15:0];
+      ADDR_DC0_LO: reg_rdata = dc0_low;
       ADDR_DC1_HI: reg_rdata = dc1[31:16];
-      ADDR_DC1_LO: reg_rdata = dc1[15:0];
+      ADDR_DC1_LO: reg_rdata = dc1_low;
       default: reg_rdata = 16'h0000;
     endcase
   end
diff -ruN a/rtl/shdsl_ec_core.sv b/rtl/shdsl_ec_core.sv
--- a/rtl/shdsl_ec_core.sv
+++ b/rtl/shdsl_ec_core.sv
@@ -63,6 +63,7 @@
   logic [7:0] reg_addr;
   logic [15:0] reg_wdata;
   logic reg_wen;
+  logic reg_read_pending;
   logic [15:0] reg_rdata;
   logic cancel_reset_req;
   logic ev_packet_error;
@@ -192,6 +193,7 @@
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
     .reg_wen(reg_wen),
+    .reg_read_pending(reg_read_pending),
     .reg_rdata(reg_rdata),
     .cancel_reset_req(cancel_reset_req),
     .ev_packet_error(ev_packet_error),
@@ -220,6 +222,7 @@
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
     .reg_wen(reg_wen),
+    .reg_ren(reg_read_pending),
     .reg_rdata(reg_rdata),
     .cancel_reset_req(cancel_reset_req),
     .cancel_reset_done(cancel_reset_done),
