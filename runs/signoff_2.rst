Second sign-off run
===================

Run signoff-2 judged the routed design of run route-2 (commit d34dd9e) with the configuration of that commit, on the
checks that the first run failed or did not finish and on the layout checks, with eight cores
(``--only structure,crossings,constrained,sdc,exceptions,clocks,slack,electrical,power,ir,routing,drc,placement,grid,macros``).
The session ended before the routing check had finished, so routing is not judged here.

==============  =======  =====================================================================================
Check           Verdict  Detail
==============  =======  =====================================================================================
structure       pass     the six ignored host inputs and the lockup latch listed
crossings       pass     the held request fields are qualified, scan_out's crossing is taken on its reason
placement       pass
grid, macros    pass
drc             pass     166 of 828 windows; 79,397 markers in 14 rules that stock blocks break too
electrical      pass
slack           pass     36 of 36: setup and hold in both modes at SS, TT and FF
power           pass
exceptions      pass
constrained     pass     19 of 19
sdc             pass     21 of 21
clocks          fail     clock-pin slew at TT 78.3 ps against 60 on 5 of 17,906 pins
ir              fail     VDD 2.64% (18.5 mV) passes, VSS 5.80% (40.6 mV) at u_fft_mem.u_bank_5; 89.1 mW in all
routing         not run  stopped with the session
==============  =======  =====================================================================================

Excerpt::

    PASS  drc          3 of 3 items passed, 2611 s
            note: 79397 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 2919 s
    FAIL  clocks       14 of 16 items passed, 3858 s
            fail slew/func/TT: 78.308 ps (at most 60), u_fft_mem.bank_wdata[3][29]$_DFF_P_/CLK; 5 of 17906 pins over
    FAIL  ir           1 of 2 items passed, 4549 s
            fail drop/VSS: 5.803 % (at most 3), 40.6 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

Buffering the long clock wires took the worst clock-pin slew from 140 ps on 24 pins to 78 ps on 5, all still on the
leaf that feeds the FFT banks' clock pins. The next step is one buffer for each SRAM clock pin beside the SRAM, so that
no leaf net runs across the short leg.

The stronger grid took the VDD drop from 3.43% to 2.64% and the VSS drop from 7.02% to 5.80%. The VSS peak stays at FFT
bank 5 against the short leg's right edge, 51 um from the nearest VSS bump column (the columns lie at 60, 140, 220 and
300 um, and the VDD column at 340 um is the last before the edge at 359.4 um). The next step is to give that edge a
VSS feed, by placing the bump array so that each net has a column within reach of both edges of the short leg, then a
whole run with ``--record``.

Routing, run alone
------------------

The routing check was run afterwards on the same routed database, alone and with four cores
(``--only routing``). It passed in 1,411 s. The checker's tile reports again held end-of-line, spacing and width
markers on M1 to M6 (121 end-of-line keep-out markers among them), and sign-off left every one out as a marker at the
checker's tile edges. Its list of violations is empty::

    FAIL  routing      6 of 7 items passed, 1411 s
            fail pending/*: nothing fails under the pending row colobus_chnl:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=9.2735e+05

The only failed item is the pending row itself, which no longer covers a miss.
