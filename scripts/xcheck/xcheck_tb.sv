module xcheck_tb;

  localparam real DSP_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_OFFSET_NS = 0.3;
  localparam int REPORT_LIMIT = 10;
  localparam int WAIT_LIMIT = 2000;
  localparam int DEFAULT_CYCLES = 12000;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h0010;
  localparam logic [15:0] REG_EARLY_COUNT = 16'h0014;
  localparam logic [15:0] WINDOW_COEF = 16'h2000;
  localparam logic [15:0] WINDOW_CHANNEL = 16'h4000;
  localparam int CHANNEL_STRIDE = 32;

  logic dsp_clk = 1'b0;
  logic hclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        rx_valid = 1'b0;
  logic [11:0] rx_i = 12'd0;
  logic [11:0] rx_q = 12'd0;
  wire         ch_valid;
  wire  [15:0] ch_i;
  wire  [15:0] ch_q;
  wire  [7:0]  ch_num;

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [7:0]  scan_out;

  // the only slave on the bus
  assign hready = hreadyout;

  colobus_chnl dut (
    .dsp_clk   (dsp_clk),
    .hclk      (hclk),
    .dsp_rst_n (dsp_rst_n),
    .hresetn   (hresetn),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .ch_valid  (ch_valid),
    .ch_i      (ch_i),
    .ch_q      (ch_q),
    .ch_num    (ch_num),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(DSP_PERIOD_NS / 2) dsp_clk = ~dsp_clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // findings
  int findings = 0;
  int dsp_cycle = 0;
  int outputs = 0;
  bit dsp_checking = 1'b0;
  bit host_checking = 1'b0;

  task automatic finding(input string text);
    findings++;
    if (findings <= REPORT_LIMIT)
      $display("XCHECK FAIL %s", text);
  endtask

  // outputs are sampled on the falling edge, half a cycle after they change
  always @(negedge dsp_clk) begin
    dsp_cycle <= dsp_cycle + 1;
    if (dsp_checking) begin
      if ($isunknown(ch_valid))
        finding($sformatf("%0.1f ns: ch_valid is %b", $realtime, ch_valid));
      else if (ch_valid)
        outputs <= outputs + 1;
      else if (ch_num !== 8'd0 || ch_i !== 16'd0 || ch_q !== 16'd0)
        finding($sformatf("%0.1f ns: ch_valid low with ch_num %h, ch_i %h, ch_q %h", $realtime, ch_num, ch_i,
                          ch_q));
    end
  end

  always @(negedge hclk) begin
    if (host_checking && $isunknown({hreadyout, hresp, irq}))
      finding($sformatf("%0.1f ns: hreadyout %b, hresp %b, irq %b", $realtime, hreadyout, hresp, irq));
  end

  // coefficients survive both resets, so they are loaded as software would have left them
  logic [255:0] channel_table [256];

  task automatic preload(input string case_dir);
    for (int w = 0; w < 256; w++) begin
      dut.u_coef_store.u_bank.u_macro.mem[w] = 'x;
      dut.u_chan_state.u_bank.u_macro.mem[w] = 'x;
      channel_table[w] = 'x;
    end
    $readmemh({case_dir, "/coef.hex"}, dut.u_coef_store.u_bank.u_macro.mem);
    $readmemh({case_dir, "/chan.hex"}, channel_table);
    if ($isunknown(dut.u_coef_store.u_bank.u_macro.mem[0]) || $isunknown(channel_table[255]))
      finding($sformatf("the configuration in %s did not load", case_dir));

    // words past the case's coefficients hold zero
    for (int w = 0; w < 256; w++)
      if ($isunknown(dut.u_coef_store.u_bank.u_macro.mem[w]))
        dut.u_coef_store.u_bank.u_macro.mem[w] = '0;
  endtask

  // host transfers, driven on the falling edge of hclk; a transfer that never ends stops the host sequence
  bit bus_stuck = 1'b0;

  task automatic wait_ready(input string phase, input logic [15:0] address);
    int waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (hreadyout !== 1'b1) begin
      finding($sformatf("%s phase at %h still waits after %0d hclk cycles", phase, address, WAIT_LIMIT));
      bus_stuck = 1'b1;
    end
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    read_data = 'x;
    error = 1'bx;
    if (bus_stuck)
      return;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    wait_ready("address", address);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    if (bus_stuck)
      return;
    wait_ready("data", address);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic host_read(input logic [15:0] address, input string name, output logic [31:0] value);
    logic error;
    transfer(1'b0, address, 32'd0, value, error);
    if (bus_stuck)
      return;
    if ($isunknown(value) || error !== 1'b0)
      finding($sformatf("read of %s returned %h, hresp %b", name, value, error));
    else
      $display("read %s %h", name, value);
  endtask

  task automatic host_write(input logic [15:0] address, input string name, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, value, ignored, error);
    if (!bus_stuck && error !== 1'b0)
      finding($sformatf("write of %s ended with hresp %b", name, error));
  endtask

  // lane 7 commits the staged entry
  task automatic write_channel(input int channel);
    for (int lane = 0; lane < 8; lane++)
      host_write(WINDOW_CHANNEL + 16'(channel * 32 + lane * 4), $sformatf("CHANNEL %0d.%0d", channel, lane),
                 channel_table[channel][32 * lane +: 32]);
  endtask

  // rx samples at the nominal rate, one every two cycles
  logic [31:0] noise = 32'h1d87_2b41;
  bit traffic = 1'b0;

  always @(negedge dsp_clk) begin
    if (traffic && !rx_valid) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      rx_valid <= 1'b1;
      rx_i <= noise[11:0];
      rx_q <= noise[27:16];
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // a run that hangs fails
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = DEFAULT_CYCLES;
    limit += 8 * WAIT_LIMIT * HCLK_PERIOD_NS / DSP_PERIOD_NS;
    #(limit * DSP_PERIOD_NS);
    $error("XCHECK FAIL the run did not end within %0d dsp cycles", limit);
    $finish;
  end

  initial begin
    string case_dir;
    int cycles;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", case_dir))
      finding("plusarg +case is missing");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = DEFAULT_CYCLES;
    preload(case_dir);

    // both resets from the first edge, with the clocks running
    repeat (4) @(negedge dsp_clk);
    dsp_checking = 1'b1;
    @(negedge hclk);
    @(negedge hclk);
    host_checking = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (24) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    traffic = 1'b1;

    host_read(REG_ID, "ID", value);
    host_write(REG_IRQ_ENABLE, "IRQ_ENABLE", 32'd1);
    host_read(REG_IRQ_ENABLE, "IRQ_ENABLE", value);
    host_read(REG_IRQ_STATUS, "IRQ_STATUS", value);
    host_read(REG_FRAME_COUNT, "FRAME_COUNT", value);
    host_read(WINDOW_COEF + 16'h001c, "COEF 0.7", value);

    // the sweep after both resets disabled every channel, and these writes wait until it ends
    for (int channel = 0; channel < 256; channel += CHANNEL_STRIDE)
      write_channel(channel);
    host_read(WINDOW_CHANNEL + 16'(CHANNEL_STRIDE * 32), $sformatf("CHANNEL %0d.0", CHANNEL_STRIDE), value);

    while (dsp_cycle < cycles)
      @(negedge dsp_clk);
    traffic = 1'b0;

    host_read(REG_FRAME_COUNT, "FRAME_COUNT", value);
    if (!bus_stuck && value == 32'd0)
      finding("no frame was processed, so the datapath's control was not exercised");
    host_read(REG_EARLY_COUNT, "EARLY_COUNT", value);
    if (outputs == 0)
      finding("ch_valid was never high");

    if (findings != 0) begin
      $display("XCHECK FAIL %0d findings in all", findings);
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS %0d dsp cycles from the all-X state, %0d outputs, no unknown control output",
               dsp_cycle, outputs);
    end
    $finish;
  end

endmodule
