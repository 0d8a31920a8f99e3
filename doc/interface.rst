Interface
=========

Colobus-CHNL takes one complex sample stream on its ``rx_`` port, delivers resampled channel samples on its ``ch_`` port, and is
configured over a 32-bit AHB-Lite slave. The ``rx_`` and ``ch_`` ports are timed by dsp_clk and the host port by hclk.

Ports
-----

==================  =====  =====  ========  ===========================================================
Port                Dir    Width  Clock     Description
==================  =====  =====  ========  ===========================================================
dsp_clk             in     1                datapath clock, 1.0 GHz
dsp_rst_n           in     1      async     datapath reset, active low
hclk                in     1                host clock, 250 MHz, asynchronous to dsp_clk
hresetn             in     1      hclk      host reset, active low, deasserted synchronously to hclk
rx_valid            in     1      dsp_clk   rx_i and rx_q hold a sample
rx_i, rx_q          in     12     dsp_clk   sample, two's complement
ch_valid            out    1      dsp_clk   ch_i, ch_q and ch_num hold an output sample
ch_i, ch_q          out    16     dsp_clk   channel sample, two's complement, zero while ch_valid is low
ch_num              out    8      dsp_clk   channel number, zero while ch_valid is low
hsel                in     1      hclk      AHB slave select
haddr               in     16     hclk      byte address
htrans              in     2      hclk      transfer type (NONSEQ and SEQ start a transfer)
hwrite              in     1      hclk      write transfer
hsize               in     3      hclk      transfer size (ignored, every access is 32 bits)
hwdata              in     32     hclk      write data
hready              in     1      hclk      the bus's ready, qualifies the address phase
hreadyout           out    1      hclk      slave ready
hresp               out    1      hclk      ERROR response when high
hrdata              out    32     hclk      read data, zero outside a read's last data cycle
irq                 out    1      hclk      interrupt, level, active high
scan_en             in     1                scan shift enable, low in functional mode
test_mode           in     1                test mode, opens every clock gate, low in functional mode
scan_in             in     8                scan chain inputs
scan_out            out    8                scan chain outputs
==================  =====  =====  ========  ===========================================================

Sample input
------------

The ``rx_`` port has no flow control. A sample is accepted in every dsp_clk cycle in which rx_valid is high and the
datapath is out of reset. The nominal rate is one sample every two cycles (500 MS/s at 1.0 GHz). Samples may arrive
faster, up to one every cycle, and the frames that then arrive early are counted and skipped (see *Function and numeric
formats*, section Frames).

Channel output
--------------

For each processed frame the enabled channels that produce an output appear in increasing channel number. ch_valid is
high for one cycle per output sample, with at least one cycle between two outputs, so the output bursts at up to one
sample every two cycles. Because a frame carries at most 256 outputs and processed frames are at least 1,170 cycles
apart, no 1,170 consecutive cycles carry more than 256 outputs (218.8 per 1,000 cycles, against the limit of 0.22 a
cycle).

The last output of a processed frame leaves at most 3,750 cycles after the frame's last sample is accepted. With all
256 channels enabled the design takes 1,400 cycles at TAPS 3, and at most 1,402 at TAPS 4 and 5 (testbench workload
run).

Host map
--------

Every access is a 32-bit word access. haddr bits 1:0 and hsize are ignored. Unmapped addresses read as zero, ignore
writes and respond OKAY.

============  ===========  ======  ==========================================================
Address       Name         Access  Description
============  ===========  ======  ==========================================================
0x0000        ID           RO      bits 31:16 0x0780, bits 15:8 TAPS, bits 7:0 the revision
0x0004        IRQ_ENABLE   RW      bit 0 enables the early-frame interrupt, bit 1 the dsp-reset
                                   interrupt (revision B)
0x0008        IRQ_STATUS   RW1C    bit 0 is set when a frame arrives early, bit 1 is set while the
                                   dsp reset is seen and stays set until cleared (revision B)
0x0010        FRAME_COUNT  RO      processed frames since the dsp reset, 32-bit count, wrapping
                                   to 0
0x0014        EARLY_COUNT  RO      early frames since the dsp reset, 32-bit count, wrapping to
                                   0
0x2000        COEF         RW      coefficient words, 256 words of 32 bytes
0x4000        CHANNEL      RW      channel table, 256 entries of 32 bytes
============  ===========  ======  ==========================================================

irq is high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero. Bit 0 is set within 16 ns of the dsp_clk edge that accepts
the early frame's last sample. A clear that meets the set leaves the bit set. An early frame whose last sample is
accepted less than 8 dsp_clk cycles before dsp_rst_n falls may leave bit 0 clear.

ID, IRQ_ENABLE and IRQ_STATUS are on hclk and answer with no wait state. FRAME_COUNT, EARLY_COUNT and the two memory
windows are on the dsp_clk side, and their accesses wait (hreadyout low) while a request crosses to dsp_clk and back.

In the COEF and CHANNEL windows, ``haddr[12:5]`` is the word or channel and ``haddr[4:2]`` the 32-bit lane. The
coefficient word layout is in *Microarchitecture*, section Coefficient map, and the channel entry in section
Channel-state word. A memory word is written as eight 32-bit writes. Writes to lanes 0 to 6 fill a staging register on
hclk and complete with no wait state. A write to lane 7 commits the whole staged word, with lane 7 taken from this write,
to the word that this write addresses, and waits until the dsp side has written it. The staging register keeps its
contents after a commit and is shared by both windows. A read of any lane fetches the addressed word from its memory
and returns the lane.

A channel entry is written whole, phase and history included, so software writes zeros to lanes 2 to 6 to start a
channel afresh.

Resets
------

=================  ========================================================================================
Reset              Effect
=================  ========================================================================================
dsp_rst_n alone    The datapath, the frame count and alignment, FRAME_COUNT and EARLY_COUNT clear. ``rx_``
                   samples are dropped. ch_valid is low. After the reset the channel state is swept, which
                   clears every channel's phase and history and keeps its enable, bin and step. The
                   coefficient memory and the channel configuration are kept. In revision B, IRQ_STATUS
                   bit 1 is set.
hresetn alone      IRQ_ENABLE and IRQ_STATUS clear, hreadyout is high, hresp low, hrdata zero and irq low.
                   The staging register keeps its contents. The datapath keeps running with its
                   configuration.
Both together      As dsp_rst_n alone, except that the sweep clears every channel entry whole, so every
                   channel is disabled. Coefficients are kept. Power-up must assert both resets together.
                   In revision B, IRQ_STATUS bit 1 reads 1 afterwards if hresetn ended while the dsp reset
                   was still seen.
=================  ========================================================================================

The two resets count as together when hresetn is low at a rising edge of hclk at least 4 ns before dsp_rst_n rises,
and the sweep that follows then clears the table. A host reset that ends less than 8 ns before dsp_rst_n falls may also
clear it. A host reset first sampled low at an hclk edge less than 4 ns before dsp_rst_n rises may also clear it.
Otherwise a reset of either domain alone keeps every channel's enable, bin and step, because SRAM contents
survive a reset and are random only at power-up. After power-up the staging register is undefined until it is
written.

The staging register, the held address, direction and data of a request have no reset. hresetn asserts at any time
relative to hclk, so it may reach the request flip-flop one edge later than other flip-flops. The dsp side then
copies a staged word that is whole, and the interrupted commit writes either the whole word or nothing.

dsp_rst_n is synchronized to dsp_clk by two flip-flops. If dsp_rst_n is first sampled high at rising edge E1 of
dsp_clk, the first sample that can be accepted is the one presented at edge E3. Sample numbering and frame alignment
start with that sample.

hresetn is used directly as a synchronous reset. An address phase sampled at the first rising edge of hclk at which
hresetn is high is served.

The dsp reset is synchronized to hclk by two flip-flops. While it is seen asserted, every access to FRAME_COUNT,
EARLY_COUNT or a memory window, staging writes to lanes 0 to 6 included, completes with a two-cycle ERROR response and
has no effect. One that was already waiting also ends with ERROR, and may or may not have taken effect. If dsp_rst_n
is first sampled high at hclk edge H1, an address phase sampled at H3 or later is served. Accesses to the
channel table then wait until the sweep has finished (about 520 dsp_clk cycles).

A reset pulse must last at least three hclk periods (12 ns). Both clocks must run at their rates throughout each reset
pulse. An access in flight when either reset asserts may or may not take effect.

Revisions
---------

Revision A is release 1.3. Revision B is the same layout changed in metal only, and adds a dsp-reset interrupt, so
that software can tell that a dsp reset alone has cleared every channel's phase and history. Ports, pins, timing
budgets, the datapath and the other entries of the host map are the same in both.

================  ==============================  ========================================================
Field             Revision A                      Revision B
================  ==============================  ========================================================
ID bits 7:0       0x01                            0x02
IRQ_ENABLE bit 1  reads 0, writes are ignored     RW, enables the dsp-reset interrupt
IRQ_STATUS bit 1  reads 0, writes are ignored     RW1C, set while the dsp reset is seen
irq               IRQ_STATUS[0] & IRQ_ENABLE[0]   high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero over
                                                  bits 1:0
================  ==============================  ========================================================

In revision B, IRQ_STATUS bit 1 is set in every hclk cycle in which the dsp reset is seen asserted at the output of
its two-flop synchronizer on hclk. If dsp_rst_n is first sampled low at hclk edge H1, the bit is set at H3, a read
whose address phase is sampled at H3 or later returns it as 1, and irq rises after H3 when IRQ_ENABLE bit 1 is set.
The bit stays set while the reset is seen. If dsp_rst_n is first sampled high at H1, the reset is last seen by the
edge H2, so a write of 1 to bit 1 whose data phase ends at H3 or later clears the bit. A clear that meets a set, in
a cycle in which the reset is still seen, leaves the bit set.

hresetn clears both new bits, as it clears bit 0. Because power-up asserts both resets and hresetn may end first,
bit 1 reads 1 after power-up when hresetn ended while the dsp reset was still seen, and software clears it at start.
A read of IRQ_ENABLE or IRQ_STATUS returns bits 1:0 with the cycle's write and set applied, as for bit 0, and bits
31:2 read zero.

Requests that meet
------------------

=====================================================  ============================================================
Case                                                   Outcome
=====================================================  ============================================================
Host write to a channel between its Farrow read and    The Farrow's write-back for that channel is dropped, so the
its write-back                                         stored entry is the host's. An output of that channel in
                                                       that frame is computed from the old entry. Later frames use
                                                       the host's entry.
Host access to the channel table during the Farrow     The access takes the next cycle that the Farrow leaves free
window                                                 and waits at most until the window ends (about 530 cycles).
Host coefficient write during a WOLA window            The word is written in a cycle that the WOLA leaves free.
                                                       The window in progress may use the old or the new word.
                                                       Later windows use the new word.
Host access during hresetn                             Ignored. After hresetn the slave starts from idle. A dsp-side
                                                       access after hresetn waits until the dsp side has finished
                                                       an access that hresetn cut (at most about 530 dsp_clk
                                                       cycles).
Host access to the dsp side during dsp reset           ERROR response, as above.
Samples during dsp reset                               Dropped.
Frame that arrives early                               Skipped, counted in EARLY_COUNT, IRQ_STATUS bit 0 set.
Clear of IRQ_STATUS bit 1 while the dsp reset is seen  The bit stays set (revision B).
Output burst against its rate                          Up to one sample every two cycles, at most 256 in any
                                                       1,170 consecutive cycles.
=====================================================  ============================================================
