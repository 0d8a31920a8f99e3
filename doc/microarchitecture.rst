Microarchitecture
=================

The datapath runs on dsp_clk at 1.0 GHz. The host interface runs on hclk at 250 MHz, asynchronous to dsp_clk. Every
register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Units
-----

=============  ==============  =====================================================================
Unit           Clock           Function
=============  ==============  =====================================================================
chnl_capture   dsp_clk         ``rx_`` registers, packing of five samples a word, frame end pulse
delay_line     dsp_clk         four 256x128 banks, circular buffer of 5,120 samples, WOLA read streams
coef_store     dsp_clk         one 256x256 bank of taps in WOLA order, host port
wola           wola_clk        2T complex-by-real MACs, two fold outputs a cycle in quarter order
fft_radix4     wola_clk        4-point DFT on each quarter group, one group written every two cycles
fft_mem        dsp_clk         eight 256x64 banks, bank steering, 8:1 read selection into registers
fft_engine     fft_clk         radix-15 and radix-13 passes, four points read and written a cycle
frame_sched    dsp_clk         eligibility, early frames, windows, buffer toggle, memory phase
bin_select     farrow_clk      bin to slot, FFT memory read, phase correction
farrow         farrow_clk      cubic Farrow, one channel every two cycles, state read and write-back
chan_state     dsp_clk         one 256x256 bank, Farrow and host arbitration, sweep after reset
ahb_slave      hclk, dsp_clk   AHB-Lite slave, registers, 256-bit staging, request handshake
chnl_output    dsp_clk         ``ch_`` port registers
=============  ==============  =====================================================================

wola_clk, fft_clk and farrow_clk are dsp_clk through ``clock_gate``. Each gate is open while its window is active
(``*_active`` from frame_sched, which includes the dsp reset) and whenever test_mode is high.

Each SRAM wrapper (``sram_256x64``, ``sram_256x128``, ``sram_256x256``) clocks its macro through a ``clock_gate`` of
its own, enabled by the macro's chip enable and opened by test_mode like the others. The macro then sees a clock edge
only in the cycles that read or write it. The macro does nothing in a cycle with its chip enable low and keeps its
read data, so the function is the same as with a free clock.

Memory phase
------------

frame_sched drives ``mem_phase``, a free-running toggle. The radix-4 stage presents a write only in a cycle with
``mem_phase = 0``, and bin selection presents a read only in a cycle with ``mem_phase = 1``. The FFT engine uses all
eight banks only inside its window, when neither of the others is active. fft_mem gives every requester the same
latency, so no bank is ever asked for two accesses in one cycle.

FFT memory map
--------------

Slot ``n`` of buffer ``b`` lies in bank ``(r4 + r15 + r13) mod 8`` at address
``128b + 2(15 r4 + r15) + (1 if r13 >= 8)``. Each bank holds 96 to 99 slots of a buffer, all at distinct addresses
below 120. A word holds one point: I in bits 17:0 and Q in bits 35:18, bits 63:36 zero.

The four slots of a radix-4 group ``g`` (``g = 0 .. 194``, slots ``g``, ``g + 195``, ``g + 390``, ``g + 585``) share
``r15`` and ``r13``, so they fall in four consecutive banks.

Delay-line map
--------------

Sample ``n`` lies in word ``w = (n div 5) mod 1024``, lane ``n mod 5``. Word ``w`` is in bank ``w mod 4`` at address
``w div 4``. Lane ``j`` holds I in bits ``24j + 11 : 24j`` and Q in bits ``24j + 23 : 24j + 12``. Bits 127:120 are
written as zero. A frame is exactly 117 words and starts on a word boundary.

Coefficient map
---------------

The taps are stored as one stream in WOLA order: for ``g = 0 .. 194``, for quarter ``r = 0 .. 3``, for tap
``t = 0 .. T-1``, the tap ``h[g + 195r + 780t]``. Stream entry ``e`` lies in word ``e div 16``, bits
``16(e mod 16) + 15 : 16(e mod 16)``. At T = 4 the stream fills 195 words, at T = 5 it fills 244.

Channel-state word
------------------

===========  ===========================================
Bits         Field
===========  ===========================================
9:0          bin
30:10        zero
31           enable
55:32        step (U8.16)
63:56        zero
87:64        phase (U8.16)
95:88        zero
131:96       x1 (Q in 131:114, I in 113:96)
167:132      x2 (Q in 167:150, I in 149:132)
203:168      x3 (Q in 203:186, I in 185:168)
255:204      zero
===========  ===========================================

Bits marked zero must be written as zero. The host sees the word as eight 32-bit lanes, lane ``i`` being bits
``32i + 31 : 32i``.

Unit interfaces
---------------

The signals between units of different owners are fixed here. A request is a one-cycle pulse unless stated. Data
buses into a memory unit are held from the request until its ``done``.

Frame control (frame_sched to the units):

==================  ====  =========  ===============================================================
Signal              Bits  Direction  Meaning
==================  ====  =========  ===============================================================
frame_end           1     capture    pulse in the cycle the 585th sample of a frame is accepted
wola_start          1     sched      start the WOLA window of a processed frame
wola_base           10    sched      delay-line word of the window's oldest sample, ``(s / 5) mod 1024``
wola_buf            1     sched      FFT buffer written by this window
wola_done           1     wola       pulse after the last radix-4 write has been presented
fft_start, fft_buf  1, 1  sched      start the FFT window on a buffer
fft_done            1     engine     pulse after the last write of the radix-13 pass has been presented
sel_start, sel_buf  1, 1  sched      start selection and the Farrow on a buffer
sel_phase           2     sched      ``q = 3(m + 1) mod 4`` of that frame
sel_done            1     farrow     pulse after the last channel's write-back and output
mem_phase           1     sched      free-running toggle
``*_active``        1     sched      clock-gate enables for wola, fft and farrow
==================  ====  =========  ===============================================================

frame_sched starts a WOLA window no earlier than 16 cycles after ``frame_end``. The delay line must have written the
frame's last word to its bank by then.

Radix-4 writes into fft_mem: ``r4_we``, ``r4_bank[11:0]`` (bank of point ``i`` in bits ``3i + 2 : 3i``),
``r4_addr[31:0]`` (bits ``8i + 7 : 8i``) and ``r4_data[143:0]`` (bits ``36i + 35 : 36i``). The four banks differ.

Selection reads from fft_mem: ``sel_re``, ``sel_bank[2:0]``, ``sel_addr[7:0]``. ``sel_rdata[35:0]`` holds the
point in the third cycle after ``sel_re`` (a request in cycle ``t`` gives data in a register in cycle ``t + 3``) and
keeps it until the next read. It is the register of engine read lane 0, which selection reads share, because the two
never read in the same cycle.

Host ports (ahb_slave to coef_store and chan_state): ``host_we``, ``host_addr[7:0]`` and ``host_wdata[255:0]`` are
shared, ``coef_host_req`` and ``chan_host_req`` select the target. A target performs the access in a cycle that its
datapath leaves free and then pulses ``*_host_done``, with the word read (before any write) on ``*_host_rdata[255:0]``
in that cycle.

Output (farrow to chnl_output): ``out_valid``, ``out_num[7:0]``, ``out_i[15:0]``, ``out_q[15:0]``, registered again
by chnl_output on dsp_clk.
