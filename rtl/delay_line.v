module delay_line #(
  parameter TAPS = 4
) (
  input                     clk,
  input                     rst_n,
  input                     test_mode,
  input                     capture_we,
  input  [9:0]              capture_word,
  input  [119:0]            capture_data,
  input                     stream_read,
  input  [9:0]              stream_word,
  input  [2:0]              stream_tap,
  output [480*TAPS-1:0]     stream_data
);

  integer t;

  reg         head_valid;
  reg [9:0]   head_word;
  reg [119:0] head_data;
  reg         tail_valid;
  reg [9:0]   tail_word;
  reg [119:0] tail_data;

  reg         read_valid;
  reg [2:0]   read_tap;
  reg [7:0]   read_addr [0:3];

  reg         load_valid;
  reg [2:0]   load_tap;

  reg [119:0] stream_reg [0:4*TAPS-1];

  wire [9:0]   quarter_word [0:3];
  wire [3:0]   bank_ce;
  wire [3:0]   bank_we;
  wire [7:0]   bank_addr [0:3];
  wire [127:0] bank_rdata [0:3];
  wire [127:0] bank_wdata = {8'd0, head_data};

  // a read of the four banks always wins, so the oldest word waits for a free cycle
  wire write_go = head_valid & !read_valid;

  // write queue
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      case ({write_go, capture_we})
        2'b01: begin
          head_valid <= 1'b1;
          tail_valid <= head_valid;
        end
        2'b10: begin
          head_valid <= tail_valid;
          tail_valid <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    case ({write_go, capture_we})
      2'b01: begin
        if (head_valid) begin
          tail_word <= capture_word;
          tail_data <= capture_data;
        end else begin
          head_word <= capture_word;
          head_data <= capture_data;
        end
      end
      2'b10: begin
        head_word <= tail_word;
        head_data <= tail_data;
      end
      2'b11: begin
        if (tail_valid) begin
          head_word <= tail_word;
          head_data <= tail_data;
          tail_word <= capture_word;
          tail_data <= capture_data;
        end else begin
          head_word <= capture_word;
          head_data <= capture_data;
        end
      end
      default: ;
    endcase
  end

  // quarter r reads word stream_word + 39r, which lies in bank (stream_word - r) mod 4
  assign quarter_word[0] = stream_word;
  assign quarter_word[1] = stream_word + 10'd39;
  assign quarter_word[2] = stream_word + 10'd78;
  assign quarter_word[3] = stream_word + 10'd117;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_valid <= stream_read;
      load_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_tap <= stream_tap;
    read_addr[0] <= quarter_word[stream_word[1:0]][9:2];
    read_addr[1] <= quarter_word[stream_word[1:0] - 2'd1][9:2];
    read_addr[2] <= quarter_word[stream_word[1:0] - 2'd2][9:2];
    read_addr[3] <= quarter_word[stream_word[1:0] - 2'd3][9:2];
    load_tap <= read_tap;
  end

  // bank ports
  assign bank_we[0] = write_go & (head_word[1:0] == 2'd0);
  assign bank_we[1] = write_go & (head_word[1:0] == 2'd1);
  assign bank_we[2] = write_go & (head_word[1:0] == 2'd2);
  assign bank_we[3] = write_go & (head_word[1:0] == 2'd3);

  assign bank_ce = bank_we | {4{read_valid}};

  assign bank_addr[0] = read_valid ? read_addr[0] : head_word[9:2];
  assign bank_addr[1] = read_valid ? read_addr[1] : head_word[9:2];
  assign bank_addr[2] = read_valid ? read_addr[2] : head_word[9:2];
  assign bank_addr[3] = read_valid ? read_addr[3] : head_word[9:2];

  sram_256x128 u_bank_0 (
    .clk         (clk),
    .ce          (bank_ce[0]),
    .test_enable (test_mode),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[0])
  );

  sram_256x128 u_bank_1 (
    .clk         (clk),
    .ce          (bank_ce[1]),
    .test_enable (test_mode),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[1])
  );

  sram_256x128 u_bank_2 (
    .clk         (clk),
    .ce          (bank_ce[2]),
    .test_enable (test_mode),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[2])
  );

  sram_256x128 u_bank_3 (
    .clk         (clk),
    .ce          (bank_ce[3]),
    .test_enable (test_mode),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata[3])
  );

  // stream word registers, bank b of tap t at index 4t + b
  always @(posedge clk) begin
    for (t = 0; t < TAPS; t = t + 1) begin
      if (load_valid && (load_tap == t[2:0])) begin
        stream_reg[4*t] <= bank_rdata[0][119:0];
        stream_reg[4*t+1] <= bank_rdata[1][119:0];
        stream_reg[4*t+2] <= bank_rdata[2][119:0];
        stream_reg[4*t+3] <= bank_rdata[3][119:0];
      end
    end
  end

  genvar s;
  generate
    for (s = 0; s < 4 * TAPS; s = s + 1) begin : g_stream
      assign stream_data[120*s+119:120*s] = stream_reg[s];
    end
  endgenerate

endmodule
