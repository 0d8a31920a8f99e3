module fft_address #(
  parameter REORDER = 0
) (
  input             clk,
  input             rst_n,
  input             clear,
  input             enable,
  input             radix13,
  input             buffer,
  output reg        valid,
  output reg [11:0] bank,
  output reg [31:0] addr
);

  reg [3:0] set_count;
  reg [3:0] position;
  reg [3:0] set_value;

  wire last_position = radix13 ? (position == 4'd12) : (position == 4'd14);

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      set_count <= 4'd0;
      position <= 4'd0;
    end else if (enable) begin
      if (last_position) begin
        position <= 4'd0;
        set_count <= set_count + 4'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= enable;
  end

  // radix-13 sets step by 5 mod 8 so that reads and writes take opposite bank halves
  always @* begin
    if (radix13) begin
      case (set_count)
        4'd0:    set_value = 4'd4;
        4'd1:    set_value = 4'd1;
        4'd2:    set_value = 4'd6;
        4'd3:    set_value = 4'd3;
        4'd4:    set_value = 4'd0;
        4'd5:    set_value = 4'd5;
        4'd6:    set_value = 4'd2;
        4'd7:    set_value = 4'd7;
        4'd8:    set_value = 4'd12;
        4'd9:    set_value = 4'd9;
        4'd10:   set_value = 4'd14;
        4'd11:   set_value = 4'd11;
        4'd12:   set_value = 4'd8;
        4'd13:   set_value = 4'd13;
        default: set_value = 4'd10;
      endcase
    end else begin
      set_value = 4'd12 - set_count;
    end
  end

  // radix-15 writes swap outputs 4 and 12, and 5 and 13, each pair in the same bank half
  wire       swapped = REORDER && !radix13 && position[2:1] == 2'b10;
  wire [3:0] index = swapped ? position ^ 4'd8 : position;
  wire [3:0] r15 = radix13 ? set_value : index;
  wire [3:0] r13 = radix13 ? index : set_value;
  wire [2:0] bank_base = r15[2:0] + r13[2:0];
  wire [6:0] row_base = {2'd0, r15, 1'b0} + {6'd0, r13 >= 4'd8};

  always @(posedge clk) begin
    bank <= {bank_base + 3'd3, bank_base + 3'd2, bank_base + 3'd1, bank_base};
    addr <= {buffer, row_base + 7'd90, buffer, row_base + 7'd60, buffer, row_base + 7'd30, buffer, row_base};
  end

endmodule
