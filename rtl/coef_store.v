module coef_store (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          coef_read,
  input  [7:0]   coef_addr,
  output [255:0] coef_rdata,
  input          host_we,
  input  [7:0]   host_addr,
  input  [255:0] host_wdata,
  input          coef_host_req,
  output reg     coef_host_done,
  output [255:0] coef_host_rdata
);

  reg host_pending;

  wire [255:0] bank_rdata;

  // the host takes a cycle without a wola read
  wire host_go = host_pending & !coef_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      coef_host_done <= 1'b0;
    end else begin
      host_pending <= coef_host_req | (host_pending & coef_read);
      coef_host_done <= host_go;
    end
  end

  sram_256x256 u_bank (
    .clk         (clk),
    .ce          (coef_read | host_go),
    .test_enable (test_mode),
    .we          (host_go & host_we),
    .addr        (coef_read ? coef_addr : host_addr),
    .wdata       (host_wdata),
    .rdata       (bank_rdata)
  );

  assign coef_rdata = bank_rdata;
  assign coef_host_rdata = bank_rdata;

endmodule
