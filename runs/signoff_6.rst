Sixth sign-off run
==================

Run signoff-6 is the whole run of ``make signoff`` on release commit 6711b29 (release 1.1). A clean checkout with an
empty build folder rebuilt the design from synthesis to GDS and the hand-off views (the layout of route-6), then ran
the sign-off command with ``--record`` and four cores, the project's own checks, the scan shift simulation and the
four-state reset check. The sign-off command took 7,432 s; a CI rehearsal ran beside it for its first 16 minutes.

Verdict: ``SIGNOFF PASS``, 28 checks passed, none open; ``make signoff: PASS``. The own checks, the scan shift
simulation and the four-state reset check passed. runs/signoff.csv holds the 31 figures that the run recorded.

===============  =======  =======================================================================================
Check            Verdict  Detail
===============  =======  =======================================================================================
lock, size       pass
design, bench    pass     12 runs; frame 1,170 cycles, latency 1,400, 218.8 outputs per 1,000 cycles
coverage         pass     98.3% of lines, 97.6% of branches
mutants          pass     26 of 30, and 19 of 20 in control logic
equiv, rtl       pass     17,266 of 17,873 registers' next states proved, no difference in 64 random runs
gatesim          pass     24 of 24
structure        pass
crossings        pass     5 of 5
placement        pass     taps within 12.4 um
grid, macros     pass
lvs              pass     no short, none of 123,037 nets open
drc              pass     166 of 828 windows; 91,415 markers in 14 rules that stock blocks break too, not judged
routing          pass     no violation, open or short, nothing above M7
parasitics       pass
electrical       pass     13 of 13; worst slew 290.1 ps at SS against 320 (a read repeater of the FFT read rule)
slack            pass     36 of 36; worst setup +26.8 ps at SS, worst hold +14.5 ps at FF
corners          pass
power            pass     88.99 mW on the workload run, TT
ir               pass     VSS 2.46% (17.2 mV) at FFT bank 5, VDD 1.85% (12.9 mV)
clocks           pass     port skew of dsp_clk 18.4 ps at SS, 12.8 at TT, 9.9 at FF; hclk 24.6, 16.7, 12.3 ps
sdc, exceptions  pass
constrained      pass
goals            pass     4 of 4, die_area_um2 80,741 against 80,742
record           N/A      figures written, not compared
===============  =======  =======================================================================================

Excerpt::

    PASS  slack        36 of 36 items passed, 3780 s
    PASS  clocks       16 of 16 items passed, 4958 s
    PASS  ir           2 of 2 items passed, 5351 s
    PASS  routing      6 of 6 items passed, 6851 s
    PASS  mutants      2 of 2 items passed, 7350 s
    PASS  drc          3 of 3 items passed, 7432 s
    SIGNOFF PASS colobus_chnl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's report, the items behind the figures::

    port_skew/func/SS/dsp_clk pass 0.018449 ns (at most 0.05), u_ahb_slave.response[7]$_DFFE_PP_/CLK at 0.5305,
      mean 0.5489; 0 of 74 port registers over
    port_skew/func/TT/dsp_clk pass 0.012841 ns (at most 0.05) ... mean 0.372
    port_skew/func/FF/dsp_clk pass 0.0098907 ns (at most 0.05) ... mean 0.2726
    port_skew/func/SS/hclk pass 0.024563 ns (at most 0.2), u_ahb_slave.hrdata[28]$_SDFF_PP0_/CLK at 0.3306
    slew/func/TT pass 35.02 ps (at most 60), u_fft_mem.pending_sel$_DFF_P_/CLK; 0 of 17874 pins over
    setup/func/SS pass 0.026846 ns (at least 0), u_farrow.c_x2[1]$_DFFE_PP_/QN to u_farrow.u_horner.p_part3[20]$_DFF_P_/D
    output_setup/func/SS pass 0.22703 ns (at least 0), u_output.ch_valid$_DFF_P_/QN to ch_valid
    hold/func/FF pass 0.014508 ns (at least 0), u_fft_engine.lanes[2].u_lane.result[5]$_DFF_P_/QN to
      u_fft_engine.lanes[2].u_lane.diff_point[5]$_DFFE_PP_/SI
    output_hold/func/FF pass 0.076429 ns (at least 0), u_output.ch_num[4]$_DFF_P_/QN to ch_num[4]
    drop/VDD pass 1.8461 % (at most 3), 12.9 mV at wire11029 (125.982, 184.95)
    drop/VSS pass 2.4641 % (at most 3), 17.2 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

The project's own steps::

    slvt_share: PASS SLVT 0.0% of 111,556 standard cells (limit 35%; L 16,518, R 95,038) in build/pnr/final.def
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%;
    limit 25% a layer
    stack_shapes: PASS no shape on M8, M9, V7 or V8 in 1 GDS (1,166,657 shapes) and 4 LEF
    l_utilization: PASS L utilization 49.4% (band 44% to 52%; cells 16,770.0 um2 + macros 16,822 um2 over the L's
    68,047 um2); 111,556 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 6 cells deep (limit 6); 224 bits unread
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output

The worst setup path in sign-off, +26.8 ps at SS, is a 27-cell path inside the Farrow interpolator with no hold
buffer on it; the flow's own report of route-6 read the same path at +21.1 ps and a path into bin_select at +18.9 ps.
The worst hold, +14.5 ps at FF, is a scan shift path into an SI pin.

The mutants that survived, from the run's notes: ``pending_wait != 0`` stuck at 1 in frame_sched, a case match
stuck at 1 in delay_line, a clock gate's test enable stuck at 1, bit 32 of the Farrow's ``c_x2`` inverted, and in
control logic a constant bit of the WOLA lead counter. They are the survivors that the verification chapter lists as
revealed by no legal input.

Release bars
------------

After the recorded run, ``signoff run signoff/colobus_chnl.toml -D build=build -j 4 --release --out
build/signoff/release`` ran on the same build, with the checkout's ``runs/signoff.csv`` as this run wrote it. It
judged every check again, compared the 33 recorded figures within their tolerance, and passed in 7,105 s::

    PASS  clocks       16 of 16 items passed, 4886 s
    PASS  routing      6 of 6 items passed, 6516 s
    PASS  drc          3 of 3 items passed, 7049 s
    PASS  mutants      2 of 2 items passed, 7105 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS colobus_chnl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views`` ran inside ``make signoff``. ``make integration-check`` on those views passed, and
``make integration-check-case`` failed on the copy with the notch closed, as it should::

    integration_check: PASS 2 outline rectangles, 179 signal pins (left 41 bottom 113 notch_vertical 25), supply
    straps VDD 54 VSS 57; 640 port checks at SS and FF, largest difference -20.1 ps (hold of hrdata[30] at SS), most
    optimistic +0.1 ps (setup of scan_in[3] at SS), limits +10 and -50 ps
    integration_check: FAIL 9 findings; 1 outline rectangles, ...

Before and after
----------------

=================================  ======================  ======================
Figure                             signoff-5               signoff-6
=================================  ======================  ======================
port skew of dsp_clk, SS/TT/FF     78.5/52.6/38.7 ps       18.4/12.8/9.9 ps
port skew of hclk, SS              41.9 ps                 24.6 ps
worst setup, worst hold            +4.9, +14.1 ps          +26.8, +14.5 ps
static drop, VSS and VDD           2.47%, 2.05%            2.46%, 1.85%
power                              89.39 mW                88.99 mW
hold buffers                       7,562 (route-5)         5,265 (route-6)
placed standard cells              114,236                 111,556
=================================  ======================  ======================

.. image:: images/signoff_6.png
   :width: 600
