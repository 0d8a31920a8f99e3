module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: both clocks in phase, resets inactive, functional inputs quiet
  colobus_chnl dut (
    .dsp_clk   (clock),
    .hclk      (clock),
    .dsp_rst_n (1'b1),
    .hresetn   (1'b1),
    .rx_valid  (1'b0),
    .rx_i      (12'd0),
    .rx_q      (12'd0),
    .ch_valid  (),
    .ch_i      (),
    .ch_q      (),
    .ch_num    (),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  bit inverted [CHAINS];
  int scan_flops;
  int longest;
  int half;
  int total;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  int findings = 0;

  function automatic int plusarg(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("SCAN FAIL plusarg +%s is missing", name);
      findings++;
      value = 0;
    end
    return value;
  endfunction

  function automatic bit repeats(input int chain, input int delay, input bit invert);
    for (int k = delay; k < total; k++)
      if (observed[k][chain] !== (stimulus[k - delay][chain] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_difference(input int chain, input int delay, input bit invert);
    for (int k = delay; k < total; k++)
      if (observed[k][chain] !== (stimulus[k - delay][chain] ^ invert))
        return k;
    return -1;
  endfunction

  initial begin
    int seen;
    int shortest;
    int delay;
    bit invert;
    int found;
    logic [31:0] state;

    // expected chains, as traced in the netlist
    if (plusarg("chains") != CHAINS)
      findings++;
    scan_flops = plusarg("scan_flops");
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = plusarg($sformatf("length_%0d", c));
      inverted[c] = plusarg($sformatf("inverted_%0d", c)) != 0;
      if (length[c] > longest)
        longest = length[c];
    end
    if (findings != 0 || longest == 0) begin
      $error("SCAN FAIL the chains are not given");
      $finish;
    end

    // a walking one, then a pseudo-random pattern, each longer than any chain
    half = longest + MARGIN;
    total = 3 * half;
    stimulus = new[total];
    observed = new[total];
    state = 32'h2545_f491;
    for (int n = 0; n < total; n++) begin
      if (n < half) begin
        stimulus[n] = CHAINS'(1) << (n % CHAINS);
      end else begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[n] = state[CHAINS-1:0];
      end
    end

    // each input bit is taken at the next rising edge and the output is read before it
    for (int n = 0; n < total; n++) begin
      @(negedge clock);
      observed[n] = scan_out;
      scan_in = stimulus[n];
    end

    // the delay at which each output repeats the whole pattern
    seen = 0;
    shortest = scan_flops / CHAINS;
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      for (delay = 1; delay <= total - 2 * half && found < 0; delay++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++)
          if (repeats(c, delay, polarity[0])) begin
            found = delay;
            invert = polarity[0];
          end
      if (found < 0) begin
        $display("SCAN FAIL chain %0d: no delay up to %0d cycles repeats the pattern; %s",
                 c, total - 2 * half, $sformatf("at %0d cycles, %s, it differs from cycle %0d on", length[c],
                 inverted[c] ? "inverted" : "plain", first_difference(c, length[c], inverted[c])));
        findings++;
        continue;
      end
      seen += found;
      $display("chain %0d: %0d flops traced, the pattern emerges after %0d cycles, %s", c, length[c], found,
               invert ? "inverted" : "plain");
      if (found != length[c] || invert != inverted[c]) begin
        $display("SCAN FAIL chain %0d: emerges after %0d cycles %s, the netlist traces %0d flops %s", c, found,
                 invert ? "inverted" : "plain", length[c], inverted[c] ? "inverted" : "plain");
        findings++;
      end
      if (found != shortest && found != (scan_flops + CHAINS - 1) / CHAINS) begin
        $display("SCAN FAIL chain %0d: emerges after %0d cycles, %s", c, found,
                 $sformatf("but %0d scan flops in %0d balanced chains give %0d or %0d", scan_flops, CHAINS, shortest,
                 (scan_flops + CHAINS - 1) / CHAINS));
        findings++;
      end
    end
    if (findings == 0 && seen != scan_flops) begin
      $display("SCAN FAIL the chains shift through %0d flops of %0d", seen, scan_flops);
      findings++;
    end

    if (findings != 0) begin
      $display("SCAN FAIL %0d findings in all", findings);
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS %0d chains, %0d scan flops, %0d cycles shifted", CHAINS, scan_flops, total);
    end
    $finish;
  end

endmodule
