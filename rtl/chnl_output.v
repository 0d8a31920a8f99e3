module chnl_output (
  input             clk,
  input             rst_n,
  input             out_valid,
  input      [7:0]  out_num,
  input      [15:0] out_i,
  input      [15:0] out_q,
  output reg        ch_valid,
  output reg [7:0]  ch_num,
  output reg [15:0] ch_i,
  output reg [15:0] ch_q
);

  // data is zero while ch_valid is low
  always @(posedge clk) begin
    if (!rst_n || !out_valid) begin
      ch_valid <= 1'b0;
      ch_num <= 8'd0;
      ch_i <= 16'd0;
      ch_q <= 16'd0;
    end else begin
      ch_valid <= 1'b1;
      ch_num <= out_num;
      ch_i <= out_i;
      ch_q <= out_q;
    end
  end

endmodule
