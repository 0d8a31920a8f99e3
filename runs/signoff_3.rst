Third sign-off run
==================

Run signoff-3 is the first whole run of ``make signoff``. It started from a clean checkout of commit 487b8d1, rebuilt
the design to GDS and the hand-off views (run route-3), and then ran ``signoff run`` on every check with ``--record``
and four cores, followed by the project's own checks, the scan shift simulation and the four-state reset check. Commit
f9dcb4d, which changes only the four-state check's testbench, was taken into the checkout before the sign-off command
started, so the layout is route-3's and the checks are those of f9dcb4d. The sign-off command took 6,682 s.

Verdict: ``SIGNOFF FAIL``, 24 checks passed. ``make signoff`` failed, with the scan shift simulation and the
four-state check passing and one own check (the cell count) missing.

===============  =======  =======================================================================================
Check            Verdict  Detail
===============  =======  =======================================================================================
lock, size       pass
design, bench    pass     11 runs; frame 1,170 cycles, latency 1,400, 218.8 outputs per 1,000 cycles
coverage         pass     98.3% of lines, 97.6% of branches
mutants          pass     26 of 30, and 19 of 20 in control logic
equiv, rtl       pass     612 of 55,385 compare points of rtl rest on random cycles
gatesim          pass     22 of 22
structure        pass
crossings        fail     the entry for a chain ending on an hclk flip-flop matched nothing (fixed after the run)
placement        pass
grid, macros     pass
lvs              pass     metal and vias traced to the cells' pins; no device extraction on this kit
drc              pass     166 of 828 windows; 79,389 markers in 14 rules that stock blocks break too
routing          fail     no marker; the only failed item is the pending row, which covered nothing
parasitics       pass
electrical       pass
slack            pass     36 of 36; worst setup +37.8 ps, worst hold +3.6 ps
corners          pass
power            pass     88.8 mW
clocks           fail     port skew of dsp_clk 73.4 ps against 50 at SS; clock-pin slew passes
ir               open     VSS 3.87% (27.1 mV) at FFT bank 5; VDD passes
sdc, exceptions  pass
constrained      pass
goals            pass
record           fail     18 figures written to runs/signoff.csv; the only failed item is the pending row
===============  =======  =======================================================================================

Excerpt::

    FAIL  crossings    5 of 6 items passed, 427 s
            fail other/u_ahb_slave.last_data: u_ahb_slave.last_data, scan_out: matches no crossing that an earlier
            entry has not taken
    PASS  slack        36 of 36 items passed, 3758 s
    FAIL  clocks       15 of 17 items passed, 4932 s
            fail port_skew/func/SS/dsp_clk: 0.073401 ns (at most 0.05), u_output.ch_i[13]$_DFF_P_/CLK at 0.5647,
            mean 0.4913; 20 of 73 port registers over
            fail pending/slew/*: nothing fails under the pending row colobus_chnl:clocks:slew/*: remove the row
    OPEN  ir           1 of 2 items passed, 5139 s
            fail drop/VSS: 3.8717 % (at most 3), 27.1 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)
    FAIL  routing      6 of 7 items passed, 6424 s
            fail pending/*: nothing fails under the pending row colobus_chnl:routing: remove the row
    PASS  drc          3 of 3 items passed, 6682 s
    SIGNOFF FAIL colobus_chnl (not signed off): 24 passed; failed: crossings, routing, clocks, record; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults

The project's own steps::

    l_utilization: FAIL L utilization 50.0% (band 44% to 52%; cells 17,232.9 um2 + macros 16,822 um2 over the L's
    68,047 um2); 116,220 placed standard cells against 50,000 planned, ceiling 100,000
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread
    SCAN PASS 8 chains, 17873 scan flops, 6897 cycles shifted
    XCHECK PASS 12058 dsp cycles from the all-X state, 44 outputs, no unknown control output

slvt_share (0.0%), strap_share (at most 15.9% on a layer) and stack_shapes passed as well.

Causes and answers
------------------

The rebuilt scan chains no longer end on an hclk flip-flop, so the crossing entry written for that case matched
nothing. Commit fa222fc drops it, and ``--only crossings`` on the same build then passed 5 of 5 items.

The clock-pin slew now passes, so the buffer beside each SRAM cured the long leaf wire of run signoff-2. But the
buffers were fed from the net above the nearest leaf and placed at the macros, so those nets gained wires of up to
48 um. The output registers' clocks then fell into two groups, 41 registers at 0.481 ns and 20 at 0.564 ns, and the
port skew of dsp_clk, which passed in signoff-2, failed.

The alternating bumps took the VSS drop from 5.80% to 3.87% and left VDD at 17.2 mV (2.45%). The peak stays at the
right-hand FFT banks (bank 5 at 27.1 mV, bank 4 at 25.7 mV), whose nearest VSS bump lies 40 um away at (340, 60). M7
has 0.4 ohm a square in sign-off's grid model, so each 0.544 um strap has about 30 ohm over that distance.

The rows for routing, clock-pin slew and the record covered nothing, and are removed. The cell count stays listed.
