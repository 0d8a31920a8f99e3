Fourth sign-off run
===================

Run signoff-4 judges the routed design of run route-4 (commit 2867f99) on the checks that its layout changes can move,
with ten cores (``--only clocks,ir,drc,slack,routing,grid``). It is not a whole run, so it can give no sign-off, and
the checks it leaves out keep the results of run signoff-3. The run had not finished when this record was written, so
clocks, the VSS drop, routing and grid are not judged here.

==============  ===========  ===================================================================================
Check           Verdict      Detail
==============  ===========  ===================================================================================
drc             pass         166 of 828 windows; no M7 width marker with twelve straps of 0.544 um a column
slack           pass         36 of 36: setup and hold in both modes at SS, TT and FF
ir              not judged   the VDD solution was written: its largest drop is 13.3 mV (1.91%), against 17.2 mV
                             (2.45%) in signoff-3; the VSS solution had not started
clocks          not judged   port skew of dsp_clk, the miss of signoff-3, is still open
routing, grid   not judged
==============  ===========  ===================================================================================

Excerpt::

    PASS  drc          3 of 3 items passed, 2165 s
            note: the deck ran on 166 of the die's 828 windows; --seed draws others
            note: 85581 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 2620 s

The VDD figure was read from the largest drop in sign-off's ``ir/VDD.voltage.csv`` (at a register of the FFT memory,
288.6 um, 100.2 um), not from a verdict of the ir check. The intermediate layout with 1.0 um M7 straps failed drc on
rule M7.W.2 (68 markers, M7 at most 0.64 um wide) and passed slack 36 of 36; it was not taken further.
