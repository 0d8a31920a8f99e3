Eighth sign-off run
===================

Run signoff-8 is the whole run of ``make signoff`` on release commit ffea866 (release 1.3). A clean checkout beside
the locked limits, with an empty build folder, rebuilt the design from synthesis to GDS and the hand-off views (the
layout of route-8, with the same final DEF), then ran the sign-off command with ``--record`` and four cores, the
project's own checks, the output hold check, the scan shift simulation and the four-state reset check. The sign-off
command took about 5,420 s; a CI rehearsal and two sign-off probes of the development build ran beside its first
hour.

Verdict: ``SIGNOFF PASS``, 28 checks passed, none open; ``make signoff: PASS``. The own checks, the output hold check,
the scan shift simulation and the four-state reset check passed. runs/signoff.csv holds the 31 figures that the run
recorded. The release bars (``--release``) on a rebuild of the same checkout, which wrote the same final DEF:
``SIGNOFF PASS``, 29 checks passed, the 33 record items within their tolerance (Release bars, below).

===============  =======  =======================================================================================
Check            Verdict  Detail
===============  =======  =======================================================================================
lock, size       pass     70 locked files unchanged; 96,600 cells against 150,000
design, bench    pass     16 runs; frame 1,170 cycles, latency 1,400, 218.8 outputs per 1,000 cycles
coverage         pass     98.3% of lines, 97.6% of branches
mutants          pass     27 of 30 (one more proved equivalent), and 19 of 20 in control logic
equiv            pass     17,887 of 17,887 registers' next states proved equal to the synthesized netlist
rtl              pass     17,281 of 17,887 registers' next states proved, no difference in 64 random runs
gatesim          pass     24 of 24
structure        pass     7 of 7
crossings        pass     5 of 5
placement        pass
grid, macros     pass
lvs              pass     no short, none of 117,040 nets open
drc              pass     258 rules run; 89,608 markers in the rules that stock blocks break too, not judged
routing          pass     no violation, open or short, nothing above M7
parasitics       pass     116,674 loaded nets at each corner
electrical       pass     13 of 13; worst slew 210.4 ps at SS against 320
slack            pass     36 of 36; worst setup +41.8 ps at SS, worst hold +11.1 ps at FF
corners          pass
power            pass     53.01 mW on the workload run, TT
ir               pass     VSS 1.21% (8.45 mV) at FFT bank 5, VDD 1.06% (7.4 mV)
clocks           pass     port skew of dsp_clk 12.8 ps at SS, 9.2 at TT, 6.7 at FF; hclk 7.0, 7.0, 6.9 ps
sdc, exceptions  pass     15 exceptions, each with its reason
constrained      pass
goals            pass     4 of 4, die_area_um2 80,741 against 80,742
record           N/A      figures written, not compared
===============  =======  =======================================================================================

Excerpt::

    PASS  power        4 of 4 items passed, 2423 s
    PASS  slack        36 of 36 items passed, 2790 s
    PASS  clocks       16 of 16 items passed, 3590 s
    PASS  ir           2 of 2 items passed, 3784 s
    PASS  routing      6 of 6 items passed, 4840 s
    PASS  drc          3 of 3 items passed, 5393 s
    PASS  mutants      2 of 2 items passed, 5418 s
    SIGNOFF PASS colobus_chnl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's report, the items behind the figures::

    power total pass 53.01 mW on the run test=workload, mode func, corner TT
    port_skew/func/SS/dsp_clk pass 0.0128 ns (at most 0.05), u_capture.sample_q[9]$_DFF_P_/CLK at 0.3772,
      mean 0.3644; 0 of 72 port registers over
    port_skew/func/TT/dsp_clk pass 0.0091951 ns (at most 0.05) ... mean 0.2653
    port_skew/func/FF/dsp_clk pass 0.0067284 ns (at most 0.05) ... mean 0.2094
    port_skew/func/SS/hclk pass 0.006955 ns (at most 0.2), u_ahb_slave.lane[1]$_DFFE_PP_/CLK at 0.219, mean 0.2121
    slew/func/TT pass 30 ps (at most 60), u_fft_engine.lanes[2].u_lane.u_mac_q.narrowed_q[89]$_DFF_P_/CLK;
      0 of 17875 pins over
    setup/func/SS pass 0.041816 ns (at least 0), u_farrow.a_bin[0]$_DFFE_PP_/QN to u_bin_select.sel_bank[2]$_DFFE_PP_/D
    hold/func/SS pass 0.032721 ns (at least 0), u_fft_engine.lanes[3].booth[22]$_DFF_P_/QN to
      u_fft_engine.lanes[3].booth[21]$_DFF_P_/SI
    hold/func/FF pass 0.011055 ns (at least 0), rx_q[5] to u_capture.sample_q[5]$_DFF_P_/D
    output_hold/func/FF pass 0.056624 ns (at least 0), u_output.ch_i[13]$_DFF_P_/QN to ch_i[13]
    output_hold/shift/FF pass 0.056624 ns (at least 0), u_output.ch_i[13]$_DFF_P_/QN to ch_i[13]
    drop/VDD pass 1.0574 % (at most 3), 7.4 mV at clkbuf_leaf_32_dsp_clk (125.82, 218.43)
    drop/VSS pass 1.2067 % (at most 3), 8.45 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

The project's own steps::

    slvt_share: PASS SLVT 0.0% of 107,609 standard cells (limit 35%; L 15,889, R 91,720) in build/pnr/final.def
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%;
    limit 25% a layer
    stack_shapes: PASS no shape on M8, M9, V7 or V8 in 1 GDS (1,144,437 shapes) and 4 LEF
    l_utilization: PASS L utilization 49.0% (band 44% to 52%; cells 16,524.3 um2 + macros 16,822 um2 over the L's
    68,047 um2); 107,609 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread
    output_hold: PASS worst hold to the outputs at FF: func +34.3 ps (u_output.ch_i[13]$_DFF_P_/QN to ch_i[13]),
    76 timed; shift +34.3 ps (u_output.ch_i[13]$_DFF_P_/QN to ch_i[13]), 84 timed; limit +5 ps
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output

The worst setup path in sign-off, +41.8 ps at SS, runs from the Farrow's bin register into bin_select's bank select,
as in signoff-7; the flow's own report of route-8 read +34.3 ps on the same path from ``a_bin[4]``. The worst hold,
+11.1 ps at FF in both modes, is now the input ``rx_q[5]`` into its capture register, timed with the BUFx2 driver that
the specification gives the port. The flow's stages with FF alone repair these inputs to 6 ps with that driver. The
views' own port timing, which leaves the driver out, reads the same path at -4.9 ps (*Integration*, Clocks).

Every output holds at FF by at least +56.6 ps in sign-off, in both modes, and ``scan_out[7]`` is no longer the worst:
the chain now ends on a dsp_clk flip-flop. The flow's own report reads +34.3 ps. The difference lies in the reference
register of the budgets, whose late arrival the own timing takes for an output's hold and sign-off its early one,
the cause that DR-16 traced.

Clock tree
----------

Sign-off's means of the registers' early and late arrivals, against the budget (*Architecture*, Clock tree), in ps:

=======  ======  ===============  ===============  ======
Clock    Corner  signoff-7 (1.2)  signoff-8 (1.3)  Budget
=======  ======  ===============  ===============  ======
dsp_clk  SS      611.5            364.4            389.1
dsp_clk  TT      417.9            265.3            308.8
dsp_clk  FF      308.3            209.4            263.3
hclk     SS      339              212.1
hclk     TT      233              155.9
hclk     FF      173              123.8
=======  ======  ===============  ===============  ======

The dsp_clk figure at SS meets both 480 ps and the budget's 389.1 ps. The budget is a bound and runs 25 ps over
sign-off at SS and 54 ps at FF. The sources of that difference were not separated.

Power
-----

Sign-off's power check on the workload run at TT, in mW, from the run's report:

============================  ====================  ====================
Group                         signoff-7 (1.2)       signoff-8 (1.3)
============================  ====================  ====================
total                         53.28                 53.01
macros                        42.02                 42.02
sequential                    5.45                  5.45
clock network                 3.17                  2.91
combinational                 2.65                  2.64
leakage, included above       1.84                  1.84
============================  ====================  ====================

The clock network fell by 0.26 mW. From the per-instance table, the buffers of the tree behind no datapath gate
take 2.34 mW against 2.57 mW in signoff-7, and those behind the FFT engine's, the WOLA's and the Farrow's gates 0.49
mW against 0.51 mW, with 674 buffers against 1,052. The LVT buffers' leakage adds about 3 uW.

Release bars
------------

The build of the recorded run was lost when the machine stopped while the release bars ran on it, before they gave a
verdict. The same checkout (ffea866, with ``runs/signoff.csv`` as the recorded run wrote it) was therefore built
again from an empty build folder, with the flow's pinned thread counts, and wrote the same final DEF (SHA-256
5b0d69410faa...) and a GDS of the same 1,144,437 shapes. On that build, ``make signoff SIGNOFF_ARGS=--release`` ran
the sign-off command with ``--release`` and four cores, then the own checks, the output hold check, the scan shift
simulation and the four-state reset check. It took 88 minutes in all, 4,648 s of them in the sign-off command. The
command judged every check again and compared the recorded figures within their tolerance::

    PASS  slack        36 of 36 items passed, 2122 s
    PASS  clocks       16 of 16 items passed, 2929 s
    PASS  routing      6 of 6 items passed, 4004 s
    PASS  drc          3 of 3 items passed, 4648 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS colobus_chnl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: PASS

The 31 figures of ``runs/signoff.csv`` equal those of this run's report to the digits recorded, so the figures on
this page hold for both runs, and the layout picture at its end shows the final DEF of both builds.

Hand-off views
--------------

``make views`` ran inside ``make signoff``. ``make integration-check`` on those views passed, and
``make integration-check-case`` failed on the copy with the notch closed, as it should. Both ran on the finished
views while the sign-off command was still judging the build, in the recorded run and again on the build of the
release bars, with the same lines::

    integration_check: PASS 2 outline rectangles, 179 signal pins (left 41 bottom 113 notch_vertical 25), supply
    straps VDD 54 VSS 57; 640 port checks at SS and FF, largest difference -18.5 ps (hold of ch_i[6] at SS), most
    optimistic +0.1 ps (hold of rx_i[2] at SS), limits +10 and -50 ps
    integration_check: FAIL 9 findings; 1 outline rectangles, ...

Not checked
-----------

No top was built around the views. The SRAMs' views are typical only, so every figure that touches them is an
estimate. The rtl check rests 606 registers' next states on random runs rather than proof, as in signoff-7.

.. image:: images/signoff_8.png
   :width: 600
