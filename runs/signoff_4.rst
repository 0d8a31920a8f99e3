Fourth sign-off run
===================

Run signoff-4 judges the routed design of run route-4 (commit 2867f99) on the checks that its layout changes can move,
with ten cores (``--only clocks,ir,drc,slack,routing,grid``). It is not a whole run, so it can give no sign-off, and
the checks it leaves out keep the results of run signoff-3. Only routing had not finished when this record was written.

==============  ===========  ===================================================================================
Check           Verdict      Detail
==============  ===========  ===================================================================================
drc             pass         166 of 828 windows; no M7 width marker with twelve straps of 0.544 um a column
slack           pass         36 of 36: setup and hold in both modes at SS, TT and FF
grid            pass
ir              open         VSS 3.02% (21.2 mV) at FFT bank 5, against 3.87% in signoff-3; VDD passes at 1.91%
clocks          fail         port skew of dsp_clk 75.8 ps at SS and 50.06 ps at TT against 50; slew passes
routing         not judged   unfinished
==============  ===========  ===================================================================================

Excerpt::

    PASS  drc          3 of 3 items passed, 2165 s
            note: 85581 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 2620 s
    FAIL  clocks       14 of 17 items passed, 3923 s
            fail port_skew/func/SS/dsp_clk: 0.075804 ns (at most 0.05), u_capture.sample_q[10]$_DFF_P_/CLK at 0.5698,
            mean 0.494; 49 of 73 port registers over
            fail port_skew/func/TT/dsp_clk: 0.050056 ns (at most 0.05), u_capture.sample_q[11]$_DFF_P_/CLK at 0.3917,
            mean 0.3417; 2 of 73 port registers over
    PASS  grid         7 of 7 items passed, 3937 s
    OPEN  ir           1 of 2 items passed, 4450 s
            fail drop/VSS: 3.0231 % (at most 3), 21.2 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

Twelve straps a column took the VSS drop from 27.1 mV to 21.2 mV and VDD from 17.2 mV to 13.3 mV, so the M7 straps
carry most of the drop. VSS misses the limit of 21 mV by 0.2 mV at FFT bank 5.

Moving the SRAM clock buffers did not cure the port skew. The latest port registers are now the ``rx_`` capture registers
by the notch (0.570 ns) against a mean of 0.494 ns, so the spread lies in how the tree reaches the port registers at
the two ends of the die, not in the SRAM buffers alone. The port registers need a balance of their own in the tree.

The intermediate layout with 1.0 um M7 straps failed drc on rule M7.W.2 (68 markers, M7 at most 0.64 um wide) and
passed slack 36 of 36; it was not taken further.
