First sign-off run
==================

Run signoff-1 judged the routed design of run route-1 (commit 5a50c29) with the configuration of commit 5a50c29 plus the
power sources, in a whole run with four cores. It was stopped after 80 minutes, while DRC and the routing check were
still running, to make room for the next run. Its verdicts:

==============  =======  =====================================================================================
Check           Verdict  Detail
==============  =======  =====================================================================================
lock, size      pass
design, bench   pass     12 of 12 bench items
coverage        pass     lines 98.3%, branches 97.6%
equiv, rtl      pass     rtl rests on 20,000 random cycles for 607 of 55,481 points
gatesim         pass     16 of 16
lvs, placement  pass
grid, macros    pass
parasitics      pass
electrical      pass
corners, sdc    pass
exceptions      pass
power           pass     activity from the workload run, SRAMs at the specification's figures
structure       fail     six host inputs unread (haddr[1:0], hsize, htrans[0]) and not listed
crossings       fail     308 crossings with no entry
slack           fail     hold in shift mode at SS, TT and FF: 271 endpoints, worst -144.6 ps
constrained     fail     scan_out[7] timed for setup with its hold cut
clocks          fail     clock-pin slew at TT 140.1 ps against 60 on 24 of 17,906 pins
ir              fail     VDD 3.43% (24 mV) at u_delay_line.u_bank_3, VSS 7.02% (49.2 mV) at u_fft_mem.u_bank_5
drc, routing    not run  stopped; the first tiles of the routing check already showed M4 and M5 end-of-line
                         spacing markers that the router itself had not counted
==============  =======  =====================================================================================

Excerpts::

    FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.14455 ns (at least 0), u_ahb_slave.last_data[3]$_DFFE_PP_/QN to
             u_ahb_slave.host_wdata[227]$_DFFE_PP_/D; 271 of 36852 endpoints miss
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 140.05 ps (at most 60), u_fft_mem.bank_wdata[2][9]$_DFF_P_/CLK; 24 of 17906 pins over
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.4273 % (at most 3), 24 mV at u_delay_line.u_bank_3.u_macro (215.288, 182.544)
        fail drop/VSS: 7.0223 % (at most 3), 49.2 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

Setup in both modes and hold in the functional mode passed at every corner.

Causes and fixes, all in the commits that follow:

- The unread host inputs are ignored by the specification (every access is a word), so they are listed under
  ``[[allow]]`` with that reason. The crossings are listed with their schemes: the handshake and early-frame
  synchronizers, the reset synchronizers, and the held request fields as qualified data.
- The shift-mode hold misses are all functional paths from the host side's held request fields into dsp_clk
  registers, which carry no scan data in shift. The chains cross between the clocks only from dsp_clk to hclk, through
  the lockup latch, so shift mode leaves hold from hclk into dsp_clk registers untimed, and scan_out keeps its check.
- scan_out carries nothing in functional mode, so there it is bounded by set_max_delay alone.
- The slow clock pins all sat on one leaf net that also fed three FFT banks' clock pins across the short leg. The flow
  now buffers long clock wires after hanging the SRAMs on the register tree.
- The VSS drop peaks at the short leg's right edge, 51 um from the nearest VSS bump column, and the VDD drop in the
  upper arm beside the notch. M3 and M4 straps now run at 10.8 um instead of 21.6 um, and each bump column has eight M7
  straps instead of four.
