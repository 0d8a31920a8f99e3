diff -ruN a/tb/colobus_chnl_tb.sv b/tb/colobus_chnl_tb.sv
--- a/tb/colobus_chnl_tb.sv	2026-12-21 15:18:26.482019972 +0000
+++ b/tb/colobus_chnl_tb.sv	2026-12-21 15:46:27.045463106 +0000
@@ -20,6 +20,10 @@
   localparam logic [15:0] WINDOW_COEF = 16'h2000;
   localparam logic [15:0] WINDOW_CHANNEL = 16'h4000;
 
+  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [31:0] IRQ_EARLY = 32'd1;
+  localparam logic [31:0] IRQ_DSP_RESET = 32'd2;
+
   localparam int RX_IDLE = 0;
   localparam int RX_JUNK = 1;
   localparam int RX_ARMED = 2;
@@ -566,10 +570,10 @@
     dsp_rst_n = 1'b1;
     hclk_wait(6);
     if (p_taps != 0) begin
-      read_check(REG_ID, {16'h0780, 8'(p_taps), 8'h01}, "ID against the case's TAPS");
+      read_check(REG_ID, {16'h0780, 8'(p_taps), ID_REVISION}, "ID against the case's TAPS");
     end else begin
       read_okay(REG_ID, id, "ID");
-      if (id[31:16] !== 16'h0780 || id[7:0] !== 8'h01 || id[15:8] < 8'd3 || id[15:8] > 8'd5)
+      if (id[31:16] !== 16'h0780 || id[7:0] !== ID_REVISION || id[15:8] < 8'd3 || id[15:8] > 8'd5)
         fail($sformatf("ID reads %h", id));
     end
   endtask
@@ -639,7 +643,8 @@
     start_stream();
     finish_stream();
     end_checks();
-    read_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS with no early frame");
+    // bit 1 is still set from power-up, as no write has cleared it
+    read_check(REG_IRQ_STATUS, IRQ_DSP_RESET, "IRQ_STATUS with no early frame");
 
     frame_cycles = 0;
     latency = 0;
@@ -691,7 +696,7 @@
     read_check(16'h000C, 32'd0, "unmapped register after a write");
     host_post(REG_ID + 16'h0003, 1'b0, 32'd0, 3'd0, id);
     host_wait(id, resp, data);
-    if (resp != RESP_OKAY || data !== {16'h0780, 8'(p_taps), 8'h01})
+    if (resp != RESP_OKAY || data !== {16'h0780, 8'(p_taps), ID_REVISION})
       fail($sformatf("ID at byte address 3 with a byte size: %s %h", resp_name(resp), data));
 
     start_stream();
@@ -988,7 +993,7 @@
     expect_error(lane_addr(WINDOW_CHANNEL, 0, 0), 1'b0, 32'd0, "channel-table read during the dsp reset");
     expect_error(lane_addr(WINDOW_COEF, 255, 0), 1'b1, 32'd0, "coefficient lane write during the dsp reset");
     expect_error(lane_addr(WINDOW_COEF, 255, 7), 1'b1, 32'd0, "coefficient commit during the dsp reset");
-    read_check(REG_ID, {16'h0780, 8'(p_taps), 8'h01}, "ID during the dsp reset");
+    read_check(REG_ID, {16'h0780, 8'(p_taps), ID_REVISION}, "ID during the dsp reset");
     if (posted != finished || data_busy)
       fail("host bus still busy at the dsp reset release");
 
@@ -1039,7 +1044,8 @@
     start_up();
     write_okay(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
     read_check(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
-    read_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS before traffic");
+    // bit 1 is still set from power-up, as no write has cleared it
+    read_check(REG_IRQ_STATUS, IRQ_DSP_RESET, "IRQ_STATUS before traffic");
     start_stream();
 
     cleared_at = 0;
@@ -1060,16 +1066,16 @@
       if (cleared_at < early_at) begin
         if (irq !== 1'b1)
           fail($sformatf("irq low 200 cycles after early frame %0d", e));
-        read_check(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after an early frame");
+        read_check(REG_IRQ_STATUS, IRQ_DSP_RESET | IRQ_EARLY, "IRQ_STATUS after an early frame");
       end
       if (e == 0) begin
         write_okay(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
         hclk_wait(2);
         if (irq !== 1'b0)
           fail("irq high with IRQ_ENABLE clear");
-        read_check(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS with the interrupt disabled");
+        read_check(REG_IRQ_STATUS, IRQ_DSP_RESET | IRQ_EARLY, "IRQ_STATUS with the interrupt disabled");
         write_okay(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
-        read_check(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after writing 0");
+        read_check(REG_IRQ_STATUS, IRQ_DSP_RESET | IRQ_EARLY, "IRQ_STATUS after writing 0");
         write_okay(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE");
         hclk_wait(2);
         if (irq !== 1'b1)
@@ -1081,7 +1087,7 @@
       if (cycle + 40 < next_at) begin
         if (irq !== 1'b0)
           fail("irq high after IRQ_STATUS was cleared");
-        read_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after writing 1");
+        read_check(REG_IRQ_STATUS, IRQ_DSP_RESET, "IRQ_STATUS after writing 1");
       end
     end
 
@@ -1736,6 +1742,496 @@
     $display("FIGURE hl_commits %0d", hl_commits);
   endtask
 
+  // interrupt registers
+
+  localparam int RELEASE_OFFSETS = 3;
+
+  // the dsp reset changes this long after an hclk edge, in ns, so that the next edge samples it first
+  function automatic real reset_offset(input int k);
+    case (k)
+      0: return 0.1;
+      1: return 2.0;
+      default: return 3.8;
+    endcase
+  endfunction
+
+  task automatic irq_expect(input logic expected, input string what);
+    if (irq !== expected)
+      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
+  endtask
+
+  task automatic irq_state(input logic [31:0] enable, input logic [31:0] status, input string what);
+    read_check(REG_IRQ_ENABLE, enable, {what, ", IRQ_ENABLE"});
+    read_check(REG_IRQ_STATUS, status, {what, ", IRQ_STATUS"});
+    irq_expect(|(enable[1:0] & status[1:0]), what);
+  endtask
+
+  // irq follows from the edge that ends the write's data phase
+  task automatic enable_step(input logic [31:0] value, input logic [31:0] status, input string what);
+    write_okay(REG_IRQ_ENABLE, value, what);
+    irq_expect(|(value[1:0] & status[1:0]), {what, ", at the end of the write"});
+    irq_state(value & 32'd3, status, what);
+  endtask
+
+  task automatic clear_step(input logic [31:0] value, input logic [31:0] enable, input logic [31:0] status,
+                            input string what);
+    write_okay(REG_IRQ_STATUS, value, what);
+    irq_expect(|(enable[1:0] & status[1:0]), {what, ", at the end of the write"});
+    irq_state(enable, status, what);
+  endtask
+
+  task automatic dsp_reset_assert();
+    dsp_rst_n = 1'b0;
+    forbid_from = cycle + 5;
+  endtask
+
+  task automatic dsp_reset_release();
+    dsp_rst_n = 1'b1;
+    forbid_from = NEVER;
+  endtask
+
+  task automatic dsp_reset_pulse(input int edges);
+    hclk_wait(1);
+    dsp_reset_assert();
+    hclk_wait(edges);
+    dsp_reset_release();
+    hclk_wait(4);
+  endtask
+
+  // a write and a read of the same register in the next cycle
+  task automatic write_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] expected,
+                            input string what);
+    int write_id;
+    int read_id;
+    int resp;
+    logic [31:0] data;
+    host_post(addr, 1'b1, value, 3'd2, write_id);
+    host_post(addr, 1'b0, 32'd0, 3'd2, read_id);
+    host_wait(write_id, resp, data);
+    if (resp != RESP_OKAY)
+      fail($sformatf("%s: write of %h to %h got %s", what, value, addr, resp_name(resp)));
+    host_wait(read_id, resp, data);
+    if (resp != RESP_OKAY || data !== expected)
+      fail($sformatf("%s: read of %h just after a write of %h gave %s %h, expected %h", what, addr, value,
+                     resp_name(resp), data, expected));
+    if (ring_taken[read_id % RING] != ring_taken[write_id % RING] + 1)
+      fail($sformatf("%s: read %0d cycles after the write, one intended", what,
+                     ring_taken[read_id % RING] - ring_taken[write_id % RING]));
+  endtask
+
+  task automatic taken_at(input int id, input int edge_label, input string what);
+    if (ring_taken[id % RING] != edge_label)
+      fail($sformatf("%s: address phase taken %0d edges from the one intended", what,
+                     ring_taken[id % RING] - edge_label));
+  endtask
+
+  task automatic read_result(input int id, input logic [31:0] expected, input string what);
+    int resp;
+    logic [31:0] data;
+    host_wait(id, resp, data);
+    if (resp != RESP_OKAY || data !== expected)
+      fail($sformatf("%s: %s %h, expected %h", what, resp_name(resp), data, expected));
+  endtask
+
+  // junk at one sample a cycle until a frame arrives early, which sets IRQ_STATUS bit 0; the channel table is
+  // empty after power-up, so no output follows
+  task automatic early_frame();
+    logic [31:0] first_count;
+    logic [31:0] count;
+    arm_watchdog("early frame from junk samples", 20000.0);
+    read_okay(REG_EARLY_COUNT, first_count, "EARLY_COUNT before the junk samples");
+    rx_command(RX_JUNK, 0, 1'b0);
+    count = first_count;
+    while (count == first_count && !failed) begin
+      dsp_wait(100);
+      read_okay(REG_EARLY_COUNT, count, "EARLY_COUNT during the junk samples");
+    end
+    rx_command(RX_IDLE, 0, 1'b0);
+    if (count != first_count + 1)
+      fail($sformatf("EARLY_COUNT went from %0d to %0d", first_count, count));
+    dsp_wait(200);
+    hclk_wait(1);
+  endtask
+
+  task automatic clear_at_start();
+    irq_state(32'd0, IRQ_DSP_RESET, "after power-up");
+    clear_step(IRQ_DSP_RESET, 32'd0, 32'd0, "clear of bit 1 at start");
+  endtask
+
+  task automatic run_reset_status();
+    int status_id;
+    int enable_id;
+
+    // power-up: hresetn ends while the dsp reset is still seen, and reads wait for the first edge after it
+    host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, status_id);
+    host_post(REG_IRQ_ENABLE, 1'b0, 32'd0, 3'd2, enable_id);
+    power_on();
+    if (release_issue_id != status_id)
+      fail("IRQ_STATUS read not issued at the end of hresetn");
+    read_result(status_id, IRQ_DSP_RESET, "IRQ_STATUS at the first edge after power-up");
+    read_result(enable_id, 32'd0, "IRQ_ENABLE at the second edge after power-up");
+    clear_at_start();
+    enable_step(IRQ_DSP_RESET, 32'd0, "dsp-reset interrupt enabled");
+
+    // dsp reset alone, of the shortest length and longer
+    arm_watchdog("dsp reset alone", 20000.0);
+    dsp_reset_pulse(3);
+    irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "after a dsp reset of three hclk periods");
+    clear_step(IRQ_DSP_RESET, IRQ_DSP_RESET, 32'd0, "clear after the short dsp reset");
+    hclk_wait(1);
+    dsp_reset_assert();
+    hclk_wait(5);
+    irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "during a dsp reset alone");
+    dsp_reset_release();
+    hclk_wait(4);
+    irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "just after a dsp reset alone");
+    hclk_wait(50);
+    irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "50 hclk cycles after a dsp reset alone");
+    clear_step(IRQ_DSP_RESET, IRQ_DSP_RESET, 32'd0, "clear after the dsp reset");
+
+    // hresetn alone clears the bit and its enable
+    arm_watchdog("hresetn alone", 20000.0);
+    dsp_reset_pulse(4);
+    irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "before hresetn alone");
+    reset_request = 1'b1;
+    while (hresetn !== 1'b0)
+      hclk_wait(1);
+    host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, status_id);
+    host_post(REG_IRQ_ENABLE, 1'b0, 32'd0, 3'd2, enable_id);
+    while (hresetn !== 1'b1)
+      hclk_wait(1);
+    if (release_issue_id != status_id)
+      fail("IRQ_STATUS read not issued at the end of hresetn");
+    read_result(status_id, 32'd0, "IRQ_STATUS at the first edge after hresetn alone");
+    read_result(enable_id, 32'd0, "IRQ_ENABLE at the second edge after hresetn alone");
+    irq_state(32'd0, 32'd0, "after hresetn alone");
+
+    // both resets, hresetn ending while the dsp reset is still seen
+    arm_watchdog("both resets", 20000.0);
+    enable_step(IRQ_DSP_RESET, 32'd0, "dsp-reset interrupt enabled");
+    hclk_wait(1);
+    dsp_reset_assert();
+    hclk_wait(4);
+    irq_expect(1'b1, "dsp reset before hresetn");
+    reset_request = 1'b1;
+    while (hresetn !== 1'b0)
+      hclk_wait(1);
+    host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, status_id);
+    host_post(REG_IRQ_ENABLE, 1'b0, 32'd0, 3'd2, enable_id);
+    while (hresetn !== 1'b1)
+      hclk_wait(1);
+    read_result(status_id, IRQ_DSP_RESET, "IRQ_STATUS at the first edge after hresetn, dsp reset applied");
+    read_result(enable_id, 32'd0, "IRQ_ENABLE after hresetn, dsp reset applied");
+    irq_state(32'd0, IRQ_DSP_RESET, "after hresetn, dsp reset applied");
+    dsp_reset_release();
+    hclk_wait(4);
+    irq_state(32'd0, IRQ_DSP_RESET, "after both resets");
+    enable_step(IRQ_DSP_RESET, IRQ_DSP_RESET, "dsp-reset interrupt enabled after both resets");
+    clear_step(IRQ_DSP_RESET, IRQ_DSP_RESET, 32'd0, "clear after both resets");
+
+    // both resets, the dsp reset released well before hresetn ends
+    hreset_hold = 16;
+    hclk_wait(1);
+    dsp_reset_assert();
+    reset_request = 1'b1;
+    while (hresetn !== 1'b0)
+      hclk_wait(1);
+    hclk_wait(4);
+    dsp_reset_release();
+    host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, status_id);
+    while (hresetn !== 1'b1)
+      hclk_wait(1);
+    hreset_hold = 4;
+    read_result(status_id, 32'd0, "IRQ_STATUS after hresetn outlasted the dsp reset");
+    irq_state(32'd0, 32'd0, "after hresetn outlasted the dsp reset");
+
+    // both resets, the dsp reset asserted during hresetn and still seen when it ends
+    hreset_hold = 16;
+    reset_request = 1'b1;
+    while (hresetn !== 1'b0)
+      hclk_wait(1);
+    hclk_wait(4);
+    dsp_reset_assert();
+    host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, status_id);
+    while (hresetn !== 1'b1)
+      hclk_wait(1);
+    hreset_hold = 4;
+    read_result(status_id, IRQ_DSP_RESET, "IRQ_STATUS after a dsp reset asserted during hresetn");
+    hclk_wait(2);
+    dsp_reset_release();
+    hclk_wait(4);
+    irq_state(32'd0, IRQ_DSP_RESET, "after a dsp reset asserted during hresetn");
+    clear_step(IRQ_DSP_RESET, 32'd0, 32'd0, "clear after a dsp reset asserted during hresetn");
+  endtask
+
+  task automatic run_reset_clear();
+    int first_id;
+    int second_id;
+    int third_id;
+    int base_edge;
+    logic seen [1:4];
+
+    power_on();
+    clear_at_start();
+    enable_step(IRQ_DSP_RESET | IRQ_EARLY, 32'd0, "both interrupts enabled");
+
+    // clears while the dsp reset is seen: the set wins
+    arm_watchdog("clears during the dsp reset", 20000.0);
+    hclk_wait(1);
+    dsp_reset_assert();
+    hclk_wait(4);
+    irq_state(32'd3, IRQ_DSP_RESET, "during the dsp reset");
+    clear_step(IRQ_DSP_RESET, 32'd3, IRQ_DSP_RESET, "clear during the dsp reset");
+    clear_step(32'hFFFF_FFFF, 32'd3, IRQ_DSP_RESET, "clear of every bit during the dsp reset");
+    write_read(REG_IRQ_STATUS, IRQ_DSP_RESET, IRQ_DSP_RESET, "clear during the dsp reset");
+    dsp_reset_release();
+    hclk_wait(4);
+
+    // the release at each offset within an hclk period: a clear whose data phase ends at H2 leaves the bit set,
+    // one that ends at H3 clears it
+    for (int k = 0; k < RELEASE_OFFSETS && !failed; k++) begin
+      arm_watchdog("clears at the dsp reset release", 20000.0);
+      clear_step(IRQ_DSP_RESET, 32'd3, 32'd0, "clear between the release trials");
+      hclk_wait(1);
+      dsp_reset_assert();
+      hclk_wait(6);
+
+      // the transfers are issued from edge H0, the last before the release, so the first is sampled at H1
+      hclk_wait(1);
+      base_edge = hclk_count + 1;
+      host_post(REG_IRQ_STATUS, 1'b1, IRQ_DSP_RESET, 3'd2, first_id);
+      host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, second_id);
+      host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, third_id);
+      hclk_wait(1);
+      #(reset_offset(k) - 0.1);
+      dsp_reset_release();
+      for (int h = 1; h <= 4; h++) begin
+        hclk_wait(1);
+        seen[h] = irq;
+      end
+      read_result(second_id, IRQ_DSP_RESET, $sformatf("IRQ_STATUS at H2, after a clear that ended there (offset %0d)",
+                                                       k));
+      read_result(third_id, IRQ_DSP_RESET, $sformatf("IRQ_STATUS at H3, after a clear that ended at H2 (offset %0d)",
+                                                      k));
+      taken_at(first_id, base_edge + 1, "clear with its data phase ending at H2");
+      taken_at(second_id, base_edge + 2, "IRQ_STATUS read at H2");
+      taken_at(third_id, base_edge + 3, "IRQ_STATUS read at H3");
+      for (int h = 1; h <= 4; h++)
+        if (seen[h] !== 1'b1)
+          fail($sformatf("irq %b after H%0d, with a clear that ended at H2 (offset %0d)", seen[h], h, k));
+      irq_state(32'd3, IRQ_DSP_RESET, "after a clear that ended at H2");
+      clear_step(IRQ_DSP_RESET, 32'd3, 32'd0, "clear after the dsp reset");
+
+      hclk_wait(1);
+      dsp_reset_assert();
+      hclk_wait(6);
+      irq_state(32'd3, IRQ_DSP_RESET, "during the dsp reset");
+      hclk_wait(1);
+      base_edge = hclk_count + 1;
+      host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, first_id);
+      host_post(REG_IRQ_STATUS, 1'b1, IRQ_DSP_RESET, 3'd2, second_id);
+      host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, third_id);
+      hclk_wait(1);
+      #(reset_offset(k) - 0.1);
+      dsp_reset_release();
+      for (int h = 1; h <= 4; h++) begin
+        hclk_wait(1);
+        seen[h] = irq;
+      end
+      read_result(first_id, IRQ_DSP_RESET, $sformatf("IRQ_STATUS at H1 after the release (offset %0d)", k));
+      read_result(third_id, 32'd0, $sformatf("IRQ_STATUS at H3, after a clear that ended there (offset %0d)", k));
+      taken_at(first_id, base_edge + 1, "IRQ_STATUS read at H1");
+      taken_at(second_id, base_edge + 2, "clear with its data phase ending at H3");
+      taken_at(third_id, base_edge + 3, "IRQ_STATUS read at H3");
+      for (int h = 1; h <= 4; h++)
+        if (seen[h] !== (h < 3))
+          fail($sformatf("irq %b after H%0d, with a clear that ended at H3 (offset %0d)", seen[h], h, k));
+      irq_state(32'd3, 32'd0, "after a clear that ended at H3");
+    end
+
+    // a clear long after the release
+    dsp_reset_pulse(8);
+    hclk_wait(100);
+    irq_state(32'd3, IRQ_DSP_RESET, "100 hclk cycles after the dsp reset");
+    write_read(REG_IRQ_STATUS, IRQ_DSP_RESET, 32'd0, "clear long after the dsp reset");
+    irq_state(32'd3, 32'd0, "after a clear long after the dsp reset");
+  endtask
+
+  task automatic run_reset_timing();
+    int ids [1:4];
+    int base_edge;
+    logic seen [1:4];
+
+    power_on();
+    clear_at_start();
+    enable_step(IRQ_DSP_RESET, 32'd0, "dsp-reset interrupt enabled");
+
+    // reads with their address phases at H1 to H4, where H1 is the first edge to sample dsp_rst_n low
+    for (int k = 0; k < RELEASE_OFFSETS && !failed; k++) begin
+      arm_watchdog("first edge of the dsp-reset interrupt", 20000.0);
+      // the reads are issued from edge H0, the last before the dsp reset
+      hclk_wait(1);
+      base_edge = hclk_count + 1;
+      for (int h = 1; h <= 4; h++)
+        host_post(REG_IRQ_STATUS, 1'b0, 32'd0, 3'd2, ids[h]);
+      hclk_wait(1);
+      #(reset_offset(k) - 0.1);
+      dsp_reset_assert();
+      for (int h = 1; h <= 4; h++) begin
+        hclk_wait(1);
+        seen[h] = irq;
+      end
+      for (int h = 1; h <= 4; h++) begin
+        read_result(ids[h], h >= 3 ? IRQ_DSP_RESET : 32'd0,
+                    $sformatf("IRQ_STATUS read at H%0d of the dsp reset (offset %0d)", h, k));
+        taken_at(ids[h], base_edge + h, $sformatf("IRQ_STATUS read at H%0d", h));
+        if (seen[h] !== (h >= 3))
+          fail($sformatf("irq %b after H%0d of the dsp reset (offset %0d)", seen[h], h, k));
+      end
+      hclk_wait(4);
+      dsp_reset_release();
+      hclk_wait(4);
+      irq_state(IRQ_DSP_RESET, IRQ_DSP_RESET, "after the dsp reset");
+      clear_step(IRQ_DSP_RESET, IRQ_DSP_RESET, 32'd0, "clear after the dsp reset");
+    end
+  endtask
+
+  task automatic run_irq_enables();
+    logic [31:0] enables [0:3];
+
+    enables = '{32'd1, 32'd2, 32'd3, 32'd0};
+    power_on();
+    clear_at_start();
+
+    // early-frame interrupt alone
+    early_frame();
+    irq_state(32'd0, IRQ_EARLY, "after an early frame");
+    for (int k = 0; k < 4; k++)
+      enable_step(enables[k], IRQ_EARLY, "early-frame interrupt pending");
+
+    // both pending; the dsp reset keeps bit 0
+    dsp_reset_pulse(6);
+    irq_state(32'd0, IRQ_DSP_RESET | IRQ_EARLY, "after a dsp reset with an early frame pending");
+    for (int k = 0; k < 4; k++)
+      enable_step(enables[k], IRQ_DSP_RESET | IRQ_EARLY, "both interrupts pending");
+
+    // dsp-reset interrupt alone
+    clear_step(IRQ_EARLY, 32'd0, IRQ_DSP_RESET, "clear of bit 0");
+    for (int k = 0; k < 4; k++)
+      enable_step(enables[k], IRQ_DSP_RESET, "dsp-reset interrupt pending");
+
+    // irq falls only with the last enabled bit cleared, in either order
+    enable_step(32'd3, IRQ_DSP_RESET, "both interrupts enabled");
+    early_frame();
+    irq_state(32'd3, IRQ_DSP_RESET | IRQ_EARLY, "both interrupts pending and enabled");
+    clear_step(IRQ_DSP_RESET, 32'd3, IRQ_EARLY, "clear of bit 1 with bit 0 pending");
+    clear_step(IRQ_EARLY, 32'd3, 32'd0, "clear of bit 0");
+    early_frame();
+    dsp_reset_pulse(6);
+    irq_state(32'd3, IRQ_DSP_RESET | IRQ_EARLY, "both interrupts pending and enabled");
+    clear_step(IRQ_EARLY, 32'd3, IRQ_DSP_RESET, "clear of bit 0 with bit 1 pending");
+    clear_step(IRQ_DSP_RESET, 32'd3, 32'd0, "clear of bit 1");
+  endtask
+
+  task automatic run_irq_readback();
+    logic [31:0] values [0:7];
+    int id;
+    int resp;
+    logic [31:0] data;
+
+    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h0000_0002, 32'h0000_0001, 32'hAAAA_AAAA, 32'h5555_5555,
+               32'h8000_0003, 32'h0000_0000};
+    power_on();
+
+    // IRQ_ENABLE keeps bits 1:0 and reads zero above them, the write applied to a read in the next cycle
+    arm_watchdog("IRQ_ENABLE read-back", 20000.0);
+    for (int k = 0; k < 8; k++)
+      write_read(REG_IRQ_ENABLE, values[k], values[k] & 32'd3, "IRQ_ENABLE");
+    for (int k = 0; k < 8; k++) begin
+      write_okay(REG_IRQ_ENABLE, values[k], "IRQ_ENABLE");
+      hclk_wait(1 + k % 3);
+      read_check(REG_IRQ_ENABLE, values[k] & 32'd3, "IRQ_ENABLE some cycles after its write");
+    end
+
+    // IRQ_STATUS: only a 1 clears a bit, and no write sets one
+    arm_watchdog("IRQ_STATUS read-back", 40000.0);
+    write_read(REG_IRQ_STATUS, 32'hFFFF_FFFC, IRQ_DSP_RESET, "IRQ_STATUS after power-up");
+    write_read(REG_IRQ_STATUS, 32'd0, IRQ_DSP_RESET, "IRQ_STATUS after power-up");
+    write_read(REG_IRQ_STATUS, IRQ_EARLY, IRQ_DSP_RESET, "IRQ_STATUS after power-up");
+    write_read(REG_IRQ_STATUS, IRQ_DSP_RESET, 32'd0, "IRQ_STATUS after power-up");
+    write_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS clear");
+    early_frame();
+    write_read(REG_IRQ_STATUS, 32'hFFFF_FFFC, IRQ_EARLY, "IRQ_STATUS after an early frame");
+    dsp_reset_pulse(6);
+    write_read(REG_IRQ_STATUS, 32'hFFFF_FFFC, 32'd3, "IRQ_STATUS with both bits set");
+    write_read(REG_IRQ_STATUS, 32'h5555_5554, 32'd3, "IRQ_STATUS with both bits set");
+    write_read(REG_IRQ_STATUS, IRQ_DSP_RESET, IRQ_EARLY, "IRQ_STATUS with both bits set");
+    write_read(REG_IRQ_STATUS, IRQ_EARLY, 32'd0, "IRQ_STATUS with bit 0 set");
+    dsp_reset_pulse(6);
+    early_frame();
+    write_read(REG_IRQ_STATUS, IRQ_EARLY, IRQ_DSP_RESET, "IRQ_STATUS with both bits set");
+    write_read(REG_IRQ_STATUS, 32'hAAAA_AAAA, 32'd0, "IRQ_STATUS with bit 1 set");
+
+    // byte addresses and sizes are ignored
+    write_okay(REG_IRQ_ENABLE, 32'd2, "IRQ_ENABLE");
+    early_frame();
+    for (int b = 0; b < 4; b++) begin
+      host_post(REG_IRQ_ENABLE + 16'(b), 1'b0, 32'd0, 3'(b % 3), id);
+      host_wait(id, resp, data);
+      if (resp != RESP_OKAY || data !== 32'd2)
+        fail($sformatf("IRQ_ENABLE at byte %0d: %s %h", b, resp_name(resp), data));
+      host_post(REG_IRQ_STATUS + 16'(b), 1'b0, 32'd0, 3'(b % 3), id);
+      host_wait(id, resp, data);
+      if (resp != RESP_OKAY || data !== IRQ_EARLY)
+        fail($sformatf("IRQ_STATUS at byte %0d: %s %h", b, resp_name(resp), data));
+    end
+    irq_expect(1'b0, "early-frame interrupt pending, dsp-reset interrupt enabled");
+  endtask
+
+  task automatic run_id_revision();
+    logic [31:0] id;
+    int id_read;
+
+    // read at the first edge after hresetn at power-up
+    host_post(REG_ID, 1'b0, 32'd0, 3'd2, id_read);
+    power_on();
+    read_okay(REG_ID, id, "ID");
+    if (id[7:0] !== ID_REVISION)
+      fail($sformatf("ID reports revision %h, expected %h", id[7:0], ID_REVISION));
+    read_result(id_read, id, "ID at the first edge after power-up");
+
+    arm_watchdog("ID", 20000.0);
+    for (int b = 0; b < 4; b++)
+      for (int size = 0; size < 3; size++) begin
+        host_post(REG_ID + 16'(b), 1'b0, 32'd0, 3'(size), id_read);
+        read_result(id_read, id, $sformatf("ID at byte %0d with size %0d", b, size));
+      end
+
+    hclk_wait(1);
+    dsp_reset_assert();
+    hclk_wait(4);
+    read_check(REG_ID, id, "ID during the dsp reset");
+    dsp_reset_release();
+    hclk_wait(4);
+
+    reset_request = 1'b1;
+    while (hresetn !== 1'b0)
+      hclk_wait(1);
+    host_post(REG_ID, 1'b0, 32'd0, 3'd2, id_read);
+    while (hresetn !== 1'b1)
+      hclk_wait(1);
+    read_result(id_read, id, "ID at the first edge after hresetn");
+  endtask
+
+  // the host-port runs need no case data
+  function automatic logic host_port_run(input string name);
+    case (name)
+      "reset_edge", "sweep_race", "hready_low", "reset_status", "reset_clear", "reset_timing", "irq_enables",
+      "irq_readback", "id_revision": return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     if (!$value$plusargs("case=%s", case_dir))
@@ -1746,8 +2242,7 @@
       cut_frame[c] = NEVER;
     reset_checker();
 
-    // the host-port runs need no case data
-    if (test_name != "reset_edge" && test_name != "sweep_race" && test_name != "hready_low") begin
+    if (!host_port_run(test_name)) begin
       table_empty = test_name == "power_up";
       load_case();
       if (!failed)
@@ -1768,6 +2263,12 @@
         "sweep_race": run_sweep_race();
         "sel_overlap": run_sel_overlap();
         "hready_low": run_hready_low();
+        "reset_status": run_reset_status();
+        "reset_clear": run_reset_clear();
+        "reset_timing": run_reset_timing();
+        "irq_enables": run_irq_enables();
+        "irq_readback": run_irq_readback();
+        "id_revision": run_id_revision();
         default: fail("unknown +test");
       endcase
     end
