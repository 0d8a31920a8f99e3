module reset_sync (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  // assertion is synchronous too, because no scan flop has an asynchronous reset
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
