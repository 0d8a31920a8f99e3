module sram_256x128 (
  input              clk,
  input              ce,
  input              test_enable,
  input              we,
  input  [7:0]       addr,
  input  [127:0]      wdata,
  output [127:0]      rdata
);

  wire gated_clk;

  // clocked only in the cycles that read or write it
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
