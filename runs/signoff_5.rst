Fifth sign-off run
==================

Run signoff-5 is the whole run of ``make signoff`` on release commit 809f893 (release 1.0). A clean checkout with an empty
build folder rebuilt the design from synthesis to GDS and the hand-off views (the layout of route-5, trial 10), then
ran the sign-off command with ``--record`` and four cores, the project's own checks, the scan shift simulation and the
four-state reset check. The sign-off command took 5,628 s.

Verdict: ``SIGNOFF OPEN``, 27 checks passed, with the port skew of dsp_clk open in ``signoff/pending``. ``make signoff``
fails, because only ``SIGNOFF PASS`` counts. The own checks, the scan shift simulation and the four-state reset check
passed. runs/signoff.csv holds the 31 figures that the run recorded.

===============  =======  =======================================================================================
Check            Verdict  Detail
===============  =======  =======================================================================================
lock, size       pass
design, bench    pass     12 runs; frame 1,170 cycles, latency 1,400, 218.8 outputs per 1,000 cycles
coverage         pass     98.3% of lines, 97.6% of branches
mutants          pass     26 of 30, and 19 of 20 in control logic
equiv, rtl       pass     609 of 55,385 compare points of rtl rest on random cycles
gatesim          pass     24 of 24
structure        pass
crossings        pass     5 of 5
placement        pass     114,236 placed cells, taps within 12.4 um
grid, macros     pass
lvs              pass     metal and vias traced to the cells' pins; no device extraction on this kit
drc              pass     166 of 828 windows; 87,850 markers in 14 rules that stock blocks break too
routing          pass     no marker, no open or short, nothing above M7
parasitics       pass
electrical       pass     13 of 13
slack            pass     36 of 36; worst setup +4.9 ps at SS, worst hold +14.1 ps at FF
corners          pass
power            pass     89.4 mW
ir               pass     VSS 2.47% (17.3 mV) at FFT bank 5, VDD 2.05% (14.3 mV)
clocks           open     port skew of dsp_clk 78.5 ps at SS and 52.6 ps at TT against 50; 38.7 ps at FF
sdc, exceptions  pass
constrained      pass
goals            pass     4 of 4, die_area_um2 80,741 against 80,742
record           N/A      figures written, not compared
===============  =======  =======================================================================================

Excerpt::

    PASS  slack        36 of 36 items passed, 3300 s
    PASS  ir           2 of 2 items passed, 3345 s
    OPEN  clocks       14 of 16 items passed, 4101 s
            fail port_skew/func/SS/dsp_clk: 0.078451 ns (at most 0.05), u_capture.sample_i[6]$_DFF_P_/CLK at 0.522,
            mean 0.6005; 74 of 74 port registers over
            fail port_skew/func/TT/dsp_clk: 0.052613 ns (at most 0.05), u_capture.sample_i[6]$_DFF_P_/CLK at 0.359,
            mean 0.4116; 9 of 74 port registers over
    PASS  drc          3 of 3 items passed, 5597 s
    PASS  mutants      2 of 2 items passed, 5628 s
    SIGNOFF OPEN colobus_chnl (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own steps::

    slvt_share: PASS SLVT 0.0% of 114,236 standard cells (limit 35%; L 18,088, R 96,148) in build/pnr/final.def
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%;
    limit 25% a layer
    stack_shapes: PASS no shape on M8, M9, V7 or V8 in 1 GDS (1,130,107 shapes) and 4 LEF
    l_utilization: PASS L utilization 49.7% (band 44% to 52%; cells 17,009.2 um2 + macros 16,822 um2 over the L's
    68,047 um2); 114,236 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 6 cells deep (limit 6); 224 bits unread
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output

Before and after
----------------

=================================  ======================  ======================
Figure                             signoff-3 and -4        signoff-5
=================================  ======================  ======================
port skew of dsp_clk, SS           73.4 ps, 75.8 ps        78.5 ps
port skew of dsp_clk, TT           50.06 ps (signoff-4)    52.6 ps
static drop, VSS                   3.87%, 3.02%            2.47%
static drop, VDD                   1.91% (signoff-4)       2.05%
worst setup, worst hold            +37.8, +3.6 ps          +4.9, +14.1 ps
hold buffers                       9,995 (route-4)         7,562
placed cells after routing         116,220 (route-3)       114,236
power                              88.8 mW                 89.4 mW
=================================  ======================  ======================

The VSS drop is answered by the FFT banks' own M5 straps and the three VSS straps at the short leg's right edge
(route-5). The port skew is not: the port registers now lie within 14 ps of each other, but sign-off measures them
against the mean arrival of all dsp_clk registers, and they sit 78 ps ahead of it at SS, because the groups aim at the
mean that the estimated wires give after the tree and the routed tree arrives about 80 ps later. It is the third
attempt that missed (after moving the SRAM clock buffers in routes 3 and 4), so the item stays in ``signoff/pending``
with signoff-3's 73.4 ps as its best figure. An eleventh trial of route-5, which aimed the groups 80 ps past the
estimated mean, read 24.9 ps at SS in the own report, but hold repair put buffers on 152 FFT read paths there, so it
was not taken. The worst setup fell to +4.9 ps, on a path from an ``rx_`` capture register that carries 16 hold buffers.

The release bars (``signoff run --release``) compare a run with the record, so they need a whole run of their own after
this one. That run started on the same build and had passed 20 checks (slack 36 of 36, ir, equivalence, gate-level
simulation, LVS and coverage among them) and failed none after 4,020 s, when the session ended before it reached the
clocks, routing, DRC and mutants. It gave no verdict. With the port skew open it cannot pass.

.. image:: images/signoff_5.png
   :width: 600
