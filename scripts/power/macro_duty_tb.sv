`timescale 1ns/1ps

module macro_duty_tb;

  colobus_chnl_tb bench ();

  // MACROS, the enables ce and we of each macro wrapper and macro_width(), written by macro_duty.py
  `include "macro_probes.svh"

  int unsigned cycles = 0;
  int unsigned ce_cycles [MACROS];
  int unsigned we_cycles [MACROS];
  int unsigned start_ce [MACROS];
  int unsigned start_we [MACROS];
  int unsigned end_ce [MACROS];
  int unsigned end_we [MACROS];

  logic [31:0] frame_count_before = '0;
  int unsigned frames = 0;
  int last_write = -1;
  logic armed = 1'b1;
  logic started = 1'b0;
  logic ended = 1'b0;
  int start_cycle = -1;
  int end_cycle = -1;
  int start_frames = 0;
  int end_frames = 0;

  initial
    for (int k = 0; k < MACROS; k++) begin
      ce_cycles[k] = 0;
      we_cycles[k] = 0;
    end

  // each host write, taken at its address phase, moves the window's start past it
  always @(posedge bench.hclk)
    if (bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hwrite === 1'b1 && bench.hready === 1'b1) begin
      last_write = int'(cycles);
      armed = 1'b1;
      started = 1'b0;
      ended = 1'b0;
    end

  always @(posedge bench.dsp_clk) begin
    logic frame_step;
    cycles++;
    frame_step = bench.dut.frame_count === frame_count_before + 32'd1;
    frame_count_before = bench.dut.frame_count;
    if (frame_step)
      frames++;

    // window start, before this cycle is counted
    if (frame_step && armed) begin
      armed = 1'b0;
      started = 1'b1;
      ended = 1'b0;
      start_cycle = int'(cycles);
      start_frames = frames - 1;
      start_ce = ce_cycles;
      start_we = we_cycles;
    end

    for (int k = 0; k < MACROS; k++) begin
      if (ce[k] === 1'b1)
        ce_cycles[k]++;
      if (ce[k] === 1'b1 && we[k] === 1'b1)
        we_cycles[k]++;
    end

    // window end, after this cycle is counted
    if (started && bench.ch_valid === 1'b1) begin
      ended = 1'b1;
      end_cycle = int'(cycles);
      end_frames = frames;
      end_ce = ce_cycles;
      end_we = we_cycles;
    end
  end

  final begin
    string path;
    int fd;
    if (!$value$plusargs("duty_out=%s", path))
      path = "macro_duty.txt";
    fd = $fopen(path, "w");
    if (fd == 0) begin
      $display("MACRO DUTY cannot write %s", path);
    end else begin
      $fdisplay(fd, "cycles %0d", cycles);
      $fdisplay(fd, "bench_cycles %0d", bench.cycle);
      $fdisplay(fd, "frames %0d", frames);
      $fdisplay(fd, "last_write %0d", last_write);
      if (started && ended)
        $fdisplay(fd, "window %0d %0d %0d", start_cycle, end_cycle, end_frames - start_frames);
      else
        $fdisplay(fd, "window none");
      for (int k = 0; k < MACROS; k++)
        $fdisplay(fd, "macro %0d %0d %0d %0d %0d %0d", k, macro_width(k), ce_cycles[k], we_cycles[k],
                  started && ended ? end_ce[k] - start_ce[k] : 0, started && ended ? end_we[k] - start_we[k] : 0);
      $fclose(fd);
    end
  end

endmodule
