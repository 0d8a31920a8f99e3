Seventh sign-off run
====================

Run signoff-7 is the whole run of ``make signoff`` on release commit fd8784b (release 1.2). A clean checkout beside
the locked limits, with an empty build folder, rebuilt the design from synthesis to GDS and the hand-off views (the
layout of route-7, with the same final DEF), then ran the sign-off command with ``--record`` and four cores, the
project's own checks, the scan shift simulation and the four-state reset check. The sign-off command took 6,343 s; a
CI rehearsal ran beside it for its first 15 minutes.

Verdict: ``SIGNOFF PASS``, 28 checks passed, none open; ``make signoff: PASS``. The own checks, the scan shift
simulation and the four-state reset check passed. runs/signoff.csv holds the 31 figures that the run recorded.

===============  =======  =======================================================================================
Check            Verdict  Detail
===============  =======  =======================================================================================
lock, size       pass
design, bench    pass     12 runs; frame 1,170 cycles, latency 1,400, 218.8 outputs per 1,000 cycles
coverage         pass     98.3% of lines, 97.6% of branches
mutants          pass     27 of 30 (one more proved equivalent and redrawn), and 19 of 20 in control logic
equiv, rtl       pass     17,279 of 17,887 registers' next states proved, no difference in 64 random runs
gatesim          pass     24 of 24
structure        pass
crossings        pass     5 of 5
placement        pass
grid, macros     pass
lvs              pass     no short, none of 118,739 nets open
drc              pass     166 of 828 windows; 90,804 markers in 14 rules that stock blocks break too, not judged
routing          pass     no violation, open or short, nothing above M7
parasitics       pass
electrical       pass     13 of 13; worst slew 196.8 ps at SS against 320
slack            pass     36 of 36; worst setup +35.9 ps at SS, worst hold +11.5 ps at FF
corners          pass
power            pass     53.28 mW on the workload run, TT
ir               pass     VSS 1.21% (8.5 mV) at FFT bank 5, VDD 1.10% (7.7 mV)
clocks           pass     port skew of dsp_clk 13.9 ps at SS, 12.0 at TT, 11.0 at FF; hclk 67.0, 44.2, 31.4 ps
sdc, exceptions  pass
constrained      pass
goals            pass     4 of 4, die_area_um2 80,741 against 80,742
record           N/A      figures written, not compared
===============  =======  =======================================================================================

Excerpt::

    PASS  power        4 of 4 items passed, 2872 s
    PASS  slack        36 of 36 items passed, 3015 s
    PASS  ir           2 of 2 items passed, 3723 s
    PASS  clocks       16 of 16 items passed, 4696 s
    PASS  routing      6 of 6 items passed, 5885 s
    PASS  drc          3 of 3 items passed, 6300 s
    PASS  mutants      2 of 2 items passed, 6343 s
    SIGNOFF PASS colobus_chnl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's report, the items behind the figures::

    power total pass 53.28 mW on the run test=workload, mode func, corner TT
    port_skew/func/SS/dsp_clk pass 0.01389 ns (at most 0.05), u_capture.sample_i[5]$_DFF_P_/CLK at 0.5976,
      mean 0.6115; 0 of 72 port registers over
    port_skew/func/TT/dsp_clk pass 0.012032 ns (at most 0.05) ... mean 0.4179
    port_skew/func/FF/dsp_clk pass 0.011038 ns (at most 0.05) ... mean 0.3083
    port_skew/func/SS/hclk pass 0.066981 ns (at most 0.2), u_ahb_slave.hrdata[5]$_SDFF_PP0_/CLK at 0.406, mean 0.339
    slew/func/TT pass 34.593 ps (at most 60), u_dsp_reset_sync.u_sync.stage1$_DFF_P_/CLK; 0 of 17874 pins over
    setup/func/SS pass 0.035854 ns (at least 0), u_farrow.a_bin[0]$_DFFE_PP_/QN to u_bin_select.sel_bank[2]$_DFFE_PP_/D
    output_setup/func/SS pass 0.21249 ns (at least 0), u_output.ch_num[0]$_DFF_P_/QN to ch_num[0]
    hold/func/FF pass 0.011491 ns (at least 0), u_fft_engine.lanes[2].booth[2]$_DFF_P_/QN to
      u_fft_engine.lanes[1].booth[7]$_DFF_P_/SI
    output_hold/func/FF pass 0.054266 ns (at least 0), u_output.ch_q[5]$_DFF_P_/QN to ch_q[5]
    output_hold/shift/FF pass 0.043087 ns (at least 0), u_ahb_slave.last_data[2]$_DFFE_PP_/QN to scan_out[7]
    drop/VDD pass 1.1043 % (at most 3), 7.73 mV at clkbuf_leaf_96_dsp_clk (125.928, 213.03)
    drop/VSS pass 1.2096 % (at most 3), 8.47 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

The project's own steps::

    slvt_share: PASS SLVT 0.0% of 107,288 standard cells (limit 35%; L 14,491, R 92,797) in build/pnr/final.def
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%;
    limit 25% a layer
    stack_shapes: PASS no shape on M8, M9, V7 or V8 in 1 GDS (1,154,254 shapes) and 4 LEF
    l_utilization: PASS L utilization 48.9% (band 44% to 52%; cells 16,422.1 um2 + macros 16,822 um2 over the L's
    68,047 um2); 107,288 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output

The worst setup path in sign-off, +35.9 ps at SS, runs from the Farrow's bin register into bin_select's bank select
through 25 cells with no hold buffer; the flow's own report of route-7 read it at +30.3 ps. The worst hold, +11.5 ps
at FF in both modes, is a scan shift path into an SI pin of the FFT engine's Booth registers, which the own timing of
route-7 read at +11.75 ps.

Sign-off's hold of scan_out[7] in the shift mode at FF reads +43.1 ps. The review finding DR-16 had read the same
path at +5.2 ps in own timing of route-7's layout; the difference was not traced, and sign-off's figure is the one
that counts. The path is still one that no flow session times.

Power
-----

Sign-off's power check on the workload run at TT, in mW, from the run's report and per-instance table:

============================  ====================  ====================
Group                         signoff-6 (1.1)       signoff-7 (1.2)
============================  ====================  ====================
total                         88.99                 53.28
macros                        77.53                 42.02
sequential                    5.43                  5.45
clock network                 3.28                  3.17
combinational                 2.75                  2.65
leakage, included above       1.84                  1.84
============================  ====================  ====================

The macro group holds the 38.00 mW that the limits give the 14 macros for the IR analysis, in both runs. The rest is
the macro models' own power: 39.53 mW in signoff-6 and 4.02 mW in signoff-7. Of it, 37.67 and 2.16 mW is the energy
that the models charge at each clock edge, and 1.81 mW leakage and 0.06 mW switching in both (per-instance table, read
by ``make macro_duty`` with ``SIGNOFF_POWER_DIR``). Each macro's clock-edge power is now 2.69 mW times its duty in the
workload run: 0.063 mW for a delay-line bank, 0.068 mW for the coefficients, 0.192 to 0.202 mW for an FFT bank and
0.256 mW for the channel state. The 17 clock gates take 0.02 mW. The clock network's own power fell by 0.11 mW,
although the tree is deeper; the parts of that change were not separated.

Release bars
------------

After the recorded run, ``signoff run signoff/colobus_chnl.toml -D build=build -j 4 --release --out
build/signoff/release`` ran on the same build, with the checkout's ``runs/signoff.csv`` as this run wrote it. It
judged every check again, compared the 33 recorded figures within their tolerance, and passed in 6,801 s::

    PASS  clocks       16 of 16 items passed, 4597 s
    PASS  drc          3 of 3 items passed, 6718 s
    PASS  mutants      2 of 2 items passed, 6801 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS colobus_chnl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` ran inside ``make signoff``. ``make integration-check`` on those views passed, and
``make integration-check-case`` failed on the copy with the notch closed, as it should::

    integration_check: PASS 2 outline rectangles, 179 signal pins (left 41 bottom 113 notch_vertical 25), supply
    straps VDD 54 VSS 57; 640 port checks at SS and FF, largest difference -20.1 ps (setup of hrdata[25] at SS), most
    optimistic +0.1 ps (setup of rx_q[10] at SS), limits +10 and -50 ps
    integration_check: FAIL 9 findings; 1 outline rectangles, ...

Before and after
----------------

=================================  ======================  ======================
Figure                             signoff-6               signoff-7
=================================  ======================  ======================
power, of it macros                88.99, 77.53 mW         53.28, 42.02 mW
port skew of dsp_clk, SS/TT/FF     18.4/12.8/9.9 ps        13.9/12.0/11.0 ps
port skew of hclk, SS              24.6 ps                 67.0 ps
clock-pin slew at TT               35.0 ps                 34.6 ps
registers' mean arrival, dsp_clk   549/372/273 ps          612/418/308 ps
SS/TT/FF
worst setup, worst hold            +26.8, +14.5 ps         +35.9, +11.5 ps
static drop, VSS and VDD           2.46%, 1.85%            1.21%, 1.10%
hold buffers                       5,265 (route-6)         1,655 (route-7)
placed standard cells              111,556                 107,288
=================================  ======================  ======================

.. image:: images/signoff_7.png
   :width: 600
