module chan_state (
  input          clk,
  input          rst_n,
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
  reg [7:0] sweep_addr;
  reg       host_pending;

  wire [255:0] bank_rdata;

  wire farrow_access = state_rd | state_wr;
  wire host_go = host_pending & ~sweeping & ~farrow_access;

  // sweep after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_write <= 1'b0;
      sweep_addr <= 8'd0;
    end else if (sweeping) begin
      sweep_write <= ~sweep_write;
      if (sweep_write) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255)
          sweeping <= 1'b0;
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
  wire [255:0] sweep_wdata = {192'd0, bank_rdata[63:0]};
  wire [255:0] bank_wdata = sweeping ? sweep_wdata : (state_wr ? state_wdata : host_wdata);

  sram_256x256 u_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  assign state_rdata = bank_rdata;
  assign chan_host_rdata = bank_rdata;

endmodule
