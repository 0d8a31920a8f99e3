--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -33,7 +33,8 @@
 );
 
   localparam integer TAPS_VALUE = TAPS + 0;
-  localparam [31:0] ID_VALUE = {16'h0780, TAPS_VALUE[7:0], 8'h01};
+  // revision B reports 0x02 in bits 7:0
+  localparam [31:0] ID_VALUE = {16'h0780, TAPS_VALUE[7:0], 8'h02};
 
   localparam [2:0] IDLE = 3'd0;
   localparam [2:0] DATA = 3'd1;
@@ -63,6 +64,8 @@
   reg         status_write;
   reg         irq_enable;
   reg         irq_status;
+  reg         reset_irq_enable;
+  reg         reset_irq_status;
   reg         early_last;
   reg [31:0]  response;
   reg         holding;
@@ -116,9 +119,15 @@
   // the dsp reset clears the toggle, which is not an early frame
   wire early_event = (early_seen ^ early_last) & dsp_ready;
 
-  // local registers with the data phase write applied
+  // the dsp reset, seen asserted at the output of its synchronizer on hclk, sets IRQ_STATUS bit 1 in every cycle
+  wire dsp_reset_event = !dsp_ready;
+
+  // local registers with the data phase write applied; bit 0 is the early-frame interrupt, bit 1 the dsp-reset
+  // interrupt, and a status bit that is set and cleared in one cycle stays set
   wire enable_next = enable_write ? hwdata[0] : irq_enable;
   wire status_next = (irq_status & !(status_write & hwdata[0])) | early_event;
+  wire reset_enable_next = enable_write ? hwdata[1] : reset_irq_enable;
+  wire reset_status_next = (reset_irq_status & !(status_write & hwdata[1])) | dsp_reset_event;
 
   // host side
   always @(posedge hclk) begin
@@ -133,9 +142,13 @@
       status_write <= 0;
       irq_enable <= 0;
       irq_status <= 0;
+      reset_irq_enable <= 0;
+      reset_irq_status <= 0;
     end else begin
       irq_enable <= enable_next;
       irq_status <= status_next;
+      reset_irq_enable <= reset_enable_next;
+      reset_irq_status <= reset_status_next;
 
       stage_write <= accept & !refused & in_window & hwrite & !is_last_lane;
       enable_write <= accept & is_enable & hwrite;
@@ -146,9 +159,9 @@
         if (is_id)
           hrdata <= ID_VALUE;
         if (is_enable)
-          hrdata[0] <= enable_next;
+          hrdata[1:0] <= {reset_enable_next, enable_next};
         if (is_status)
-          hrdata[0] <= status_next;
+          hrdata[1:0] <= {reset_status_next, status_next};
       end
 
       case (state)
@@ -235,12 +248,12 @@
     host_reset <= !hresetn;
   end
 
-  // early-frame interrupt
+  // early-frame and dsp-reset interrupts
   always @(posedge hclk) begin
     early_last <= early_seen;
   end
 
-  assign irq = irq_status & irq_enable;
+  assign irq = (irq_status & irq_enable) | (reset_irq_status & reset_irq_enable);
 
   // dsp side
   wire take = request_seen & !holding & !busy & !ack;
