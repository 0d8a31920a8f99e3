module chan_state (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          host_reset,
  input          state_rd,
  input          state_wr,
  input  [7:0]   state_addr,
  input  [255:0] state_wdata,
  output [255:0] state_rdata,
  output         state_host_write,
  input          host_we,
  input  [7:0]   host_addr,
  input  [255:0] host_wdata,
  input          chan_host_req,
  output reg     chan_host_done,
  output [255:0] chan_host_rdata
);

  reg       sweeping;
  reg       sweep_write;
  reg       clearing;
  reg [7:0] sweep_addr;
  reg       host_pending;
  wire      host_reset_seen;

  wire [255:0] bank_rdata;

  wire farrow_access = state_rd | state_wr;
  wire host_go = host_pending & ~sweeping & ~farrow_access;

  sync_2ff #(.WIDTH(1)) u_sync_host_reset (
    .clk (clk),
    .d   (host_reset),
    .q   (host_reset_seen)
  );

  // sweep after reset
  // a host reset seen during the dsp reset, as at power-up, makes the sweep clear whole entries, because the table
  // then holds the SRAM's random start state
  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_write <= 1'b0;
      sweep_addr <= 8'd0;
      if (host_reset_seen)
        clearing <= 1'b1;
    end else if (sweeping) begin
      sweep_write <= ~sweep_write;
      if (sweep_write) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweeping <= 1'b0;
          clearing <= 1'b0;
        end
      end
    end
  end

  // host request
  always @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      chan_host_done <= 1'b0;
    end else begin
      if (chan_host_req)
        host_pending <= 1'b1;
      else if (host_go)
        host_pending <= 1'b0;
      chan_host_done <= host_go;
    end
  end

  assign state_host_write = host_go & host_we;

  // bank port, sweep before farrow before host
  // the sweep writes back the word read in the cycle before, keeping the configuration half
  wire         bank_ce = sweeping | farrow_access | host_go;
  wire         bank_we = sweeping ? sweep_write : (state_wr | state_host_write);
  wire [7:0]   bank_addr = sweeping ? sweep_addr : (farrow_access ? state_addr : host_addr);
  wire [255:0] sweep_wdata = clearing ? 256'd0 : {192'd0, bank_rdata[63:0]};
  wire [255:0] bank_wdata = sweeping ? sweep_wdata : (state_wr ? state_wdata : host_wdata);

  sram_256x256 u_bank (
    .clk         (clk),
    .ce          (bank_ce),
    .test_enable (test_mode),
    .we          (bank_we),
    .addr        (bank_addr),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata)
  );

  assign state_rdata = bank_rdata;
  assign chan_host_rdata = bank_rdata;

endmodule
