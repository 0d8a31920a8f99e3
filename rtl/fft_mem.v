module fft_mem (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              mem_phase,
  input              fft_active,
  input              r4_we,
  input       [11:0] r4_bank,
  input       [31:0] r4_addr,
  input      [143:0] r4_data,
  input              sel_re,
  input        [2:0] sel_bank,
  input        [7:0] sel_addr,
  output      [35:0] sel_rdata,
  input              fft_re,
  input       [11:0] fft_rd_bank,
  input       [31:0] fft_rd_addr,
  output reg [143:0] fft_rdata,
  input              fft_we,
  input       [11:0] fft_wr_bank,
  input       [31:0] fft_wr_addr,
  input      [143:0] fft_wdata
);

  // radix-4 and engine writes never meet, nor selection and engine reads
  wire         write_enable = r4_we || fft_we;
  wire  [11:0] write_bank = fft_we ? fft_wr_bank : r4_bank;
  wire  [31:0] write_addr = fft_we ? fft_wr_addr : r4_addr;
  wire [143:0] write_data = fft_we ? fft_wdata : r4_data;
  wire         read0_enable = fft_re || sel_re;
  wire   [2:0] read0_bank = sel_re ? sel_bank : fft_rd_bank[2:0];
  wire   [7:0] read0_addr = sel_re ? sel_addr : fft_rd_addr[7:0];
  wire  [11:0] read_bank = {fft_rd_bank[11:3], read0_bank};
  wire  [31:0] read_addr = {fft_rd_addr[31:8], read0_addr};

  reg   [7:0] bank_ce;
  reg   [7:0] bank_we;
  reg   [7:0] bank_addr [0:7];
  reg  [35:0] bank_wdata [0:7];
  wire [63:0] bank_rdata [0:7];

  // steering onto the bank pins
  genvar b;
  genvar i;
  generate
    for (b = 0; b < 8; b = b + 1) begin : steering
      wire [3:0] hit_write;
      wire [3:0] hit_read;
      wire [7:0] addr_term [0:3];
      wire [35:0] data_term [0:3];

      for (i = 0; i < 4; i = i + 1) begin : lanes
        assign hit_write[i] = write_enable && write_bank[3*i +: 3] == b;
        assign hit_read[i] = (i == 0 ? read0_enable : fft_re) && read_bank[3*i +: 3] == b;
        assign addr_term[i] = ({8{hit_write[i]}} & write_addr[8*i +: 8]) | ({8{hit_read[i]}} & read_addr[8*i +: 8]);
        assign data_term[i] = {36{hit_write[i]}} & write_data[36*i +: 36];
      end

      always @(posedge clk) begin
        bank_ce[b] <= |{hit_write, hit_read};
        bank_we[b] <= |hit_write;
        bank_addr[b] <= addr_term[0] | addr_term[1] | addr_term[2] | addr_term[3];
        bank_wdata[b] <= data_term[0] | data_term[1] | data_term[2] | data_term[3];
      end
    end
  endgenerate

  sram_256x64 u_bank_0 (
    .clk         (clk),
    .ce          (bank_ce[0]),
    .test_enable (test_mode),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       ({28'd0, bank_wdata[0]}),
    .rdata       (bank_rdata[0])
  );

  sram_256x64 u_bank_1 (
    .clk         (clk),
    .ce          (bank_ce[1]),
    .test_enable (test_mode),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       ({28'd0, bank_wdata[1]}),
    .rdata       (bank_rdata[1])
  );

  sram_256x64 u_bank_2 (
    .clk         (clk),
    .ce          (bank_ce[2]),
    .test_enable (test_mode),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       ({28'd0, bank_wdata[2]}),
    .rdata       (bank_rdata[2])
  );

  sram_256x64 u_bank_3 (
    .clk         (clk),
    .ce          (bank_ce[3]),
    .test_enable (test_mode),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       ({28'd0, bank_wdata[3]}),
    .rdata       (bank_rdata[3])
  );

  sram_256x64 u_bank_4 (
    .clk         (clk),
    .ce          (bank_ce[4]),
    .test_enable (test_mode),
    .we          (bank_we[4]),
    .addr        (bank_addr[4]),
    .wdata       ({28'd0, bank_wdata[4]}),
    .rdata       (bank_rdata[4])
  );

  sram_256x64 u_bank_5 (
    .clk         (clk),
    .ce          (bank_ce[5]),
    .test_enable (test_mode),
    .we          (bank_we[5]),
    .addr        (bank_addr[5]),
    .wdata       ({28'd0, bank_wdata[5]}),
    .rdata       (bank_rdata[5])
  );

  sram_256x64 u_bank_6 (
    .clk         (clk),
    .ce          (bank_ce[6]),
    .test_enable (test_mode),
    .we          (bank_we[6]),
    .addr        (bank_addr[6]),
    .wdata       ({28'd0, bank_wdata[6]}),
    .rdata       (bank_rdata[6])
  );

  sram_256x64 u_bank_7 (
    .clk         (clk),
    .ce          (bank_ce[7]),
    .test_enable (test_mode),
    .we          (bank_we[7]),
    .addr        (bank_addr[7]),
    .wdata       ({28'd0, bank_wdata[7]}),
    .rdata       (bank_rdata[7])
  );

  // bank of each read lane, one-hot when the macro output is valid
  reg [3:0] pending_read;
  reg [3:0] returning;
  reg       pending_sel;
  reg       returning_sel;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_read <= 4'd0;
      returning <= 4'd0;
      pending_sel <= 1'b0;
      returning_sel <= 1'b0;
    end else begin
      pending_read <= {4{fft_re}};
      returning <= pending_read;
      pending_sel <= sel_re;
      returning_sel <= pending_sel;
    end
  end

  // 8:1 selection straight from the macro outputs
  wire [35:0] lane_data [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : returns
      reg  [7:0] pending_bank;
      reg  [7:0] select;
      wire [35:0] term [0:7];

      always @(posedge clk) begin
        pending_bank <= 8'd1 << read_bank[3*i +: 3];
        select <= pending_bank;
      end

      for (b = 0; b < 8; b = b + 1) begin : banks
        assign term[b] = {36{select[b]}} & bank_rdata[b][35:0];
      end

      assign lane_data[i] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7];

      // lane 0 also takes selection reads, which never share a cycle with engine reads, so that no bank output
      // fans out to a second register far from the banks
      wire capture = returning[i] | (i == 0 && returning_sel);

      always @(posedge clk) begin
        if (capture)
          fft_rdata[36*i +: 36] <= lane_data[i];
      end
    end
  endgenerate

  assign sel_rdata = fft_rdata[35:0];

  // one access per bank and cycle (DR-1), each requester in its own cycles
  function [3:0] bank_requests;
    input [2:0] target;
    integer k;
    begin
      bank_requests = 4'd0;
      for (k = 0; k < 4; k = k + 1) begin
        bank_requests = bank_requests + (r4_we && r4_bank[3*k +: 3] == target);
        bank_requests = bank_requests + (fft_re && fft_rd_bank[3*k +: 3] == target);
        bank_requests = bank_requests + (fft_we && fft_wr_bank[3*k +: 3] == target);
      end
      bank_requests = bank_requests + (sel_re && sel_bank == target);
    end
  endfunction

  integer check;
  reg     checks_armed;

  // the checks start after the first reset, because a random start state may hold any request
  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (check = 0; check < 8; check = check + 1)
        assert (bank_requests(check[2:0]) <= 4'd1) else $error("fft_mem: bank %0d asked for %0d accesses", check, bank_requests(check[2:0]));
      assert (!r4_we || (!mem_phase && !fft_active)) else $error("fft_mem: radix-4 write outside its cycles");
      assert (!sel_re || (mem_phase && !fft_active)) else $error("fft_mem: selection read outside its cycles");
      assert (!(fft_re || fft_we) || fft_active) else $error("fft_mem: engine access outside its window");
    end
  end

endmodule
