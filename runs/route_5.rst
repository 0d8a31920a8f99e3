Fifth routed design
===================

Run route-5 answers the two misses of run signoff-4, the port skew of dsp_clk and the VSS drop at the short leg's
right edge, and counts the hold buffers by path class. It started from a rebuild of commit 7bce4a9, the layout of run
route-4, which came out identical (116,601 standard cells, 9,995 hold buffers). Ten trials followed, each a whole
flow from synthesis to the ECO stage with the thread counts of ``flow/settings.tcl``, except trial 10, which reran the
ECO stage alone. The last one has the RTL of commit bbe8f4f and the flow of commit bbdb64a, and is the layout that the
whole sign-off run rebuilt from a clean checkout (run signoff-5).

Port skew
---------

The figures below are from ``make port_clocks`` on the routed layout, one corner a session. It takes the mean of the
73 port registers as sign-off does, but it is not sign-off's check, which read 75.8 ps at SS on route-4 where this
report reads 101.8 ps, because it also finds one chain's first flip-flop behind the FFT clock gate.

==============================================================  ================  ==========
Trial                                                           Skew SS/TT/FF ps  Hold bufs
==============================================================  ================  ==========
route-4 rebuilt                                                 101.8/69.0/50.1   9,995
1: group buffers made before the tree                           59.7/41.1/30.3
2: groups and SRAMs hung after the tree beside tree buffers     187.2/129.5/95.6  5,157
4: group buffer at the group, fed from the tree, ECO trims      82.0/56.1/41.4    6,431
6: chains start on ungated flops, three VSS straps at the edge  49.9/34.4/25.9    11,823
7: groups span at most 40 um, SRAM aims without unset clocks    15.1/10.3/8.2     6,782
8: RTL of bbe8f4f, SRAMs held within 40 ps ahead of their aim   12.8/7.4/6.8      7,455
9: hold repaired again with scan_en at 0 and FF alone           12.8/7.4/6.8      7,544
10: ECO takes repeaters off the deepest FFT read paths          13.9/8.4/5.9      7,562
==============================================================  ================  ==========

In route-4 the ``rx_`` capture registers hung on several leaves of the tree and spread over 90 ps among themselves at SS,
while the ``ch_`` output registers sat together at the tree's latest arrivals. Three further causes showed in the
trials. The tree builder copied buffers that were placed ahead of it and split their groups (trial 1). A group buffer
placed beside a distant tree buffer drove a wire long enough for repair to split it, and one register then sat
behind a repair buffer 170 ps late (trial 2). Sign-off counts each scan chain's first flip-flop among the scan_in
ports' registers, and three of those sat behind clock gates (trial 4).

The flow now takes the port registers off before the tree, in groups of at most 14 registers that span at most 40 um
of their edge and one group for each chain's first flip-flop. Each chain starts at a flip-flop on an ungated clock.
After the tree each group's buffer stands at the group and is fed from the tree level whose arrival comes nearest the
mean of the dsp_clk registers. Trim buffers of about 24 ps at SS level the groups after the tree and again on the
routed wires in the ECO stage::

    clock_port_ch_0_buffer      524.2 ps at the slow corner, 84.6 ps before the latest, 4 trim buffers
    clock_port_scan_2_buffer    608.8 ps at the slow corner, 0.0 ps before the latest, 0 trim buffers

These figures measure the port registers against their own mean. Sign-off measures them against the mean arrival of
all the clock's registers, and a partial sign-off run on trial 8 (run signoff-5a, ``--only clocks,slack,ir,electrical``)
read::

    fail port_skew/func/SS/dsp_clk: 0.07828 ns (at most 0.05), u_capture.sample_i[6]$_DFF_P_/CLK at 0.524, mean
    0.6023; 74 of 74 port registers over
    fail port_skew/func/TT/dsp_clk: 0.052279 ns (at most 0.05), u_capture.sample_i[6]$_DFF_P_/CLK at 0.3606, mean
    0.4129; 23 of 74 port registers over

The groups came out together, but 78 ps ahead of the registers' mean at SS. After the tree they aimed at that mean as
the estimated wires gave it, 525 ps, and the routed tree reached its registers about 80 ps later than estimated,
while the groups' short wires came out as estimated. ``make port_clocks`` now reports the distance from the mean of
all registers too, and read 75.7 and 50.7 ps on the same layout. An eleventh trial aimed the groups 80 ps past the
estimated mean and read 24.9, 16.1 and 11.9 ps at SS, TT and FF, with setup +34.7 ps in the flow's report. In it,
though, hold repair put buffers on 152 FFT read paths, which then passed seven cells, so that trial was not taken and
the port skew stays open in this layout.

hclk's port registers read 41.1, 26.7 and 18.8 ps at SS, TT and FF in trial 9, against 37.4, 25.6 and 19.0 ps on
route-4. Their groups are left to the tree.

Hold buffers
------------

``make hold_classes`` counts each hold buffer under the class of the endpoints that it feeds, and the endpoints under
the flow's hold margin of 15 ps on the database after the tree, before any repair. The functional and shift modes
gave the same endpoints, because the flow times the scan path in the functional mode with scan_en left free, and
FF asked for most.

=====================  =============  =============  ==================  ==================
Class                  Endpoints SS   Endpoints FF   Buffers, route-4    Buffers, trial 9
=====================  =============  =============  ==================  ==================
SRAM inputs            488            1,195          4,779               838
scan shift (SI)        663            1,335          4,095               4,473
functional, dsp_clk    66             115            541                 1,678
functional, hclk       0              0              3                   7
ports                                                0                   293
lockup latch                                         0                   1
several classes                                      577                 254
total                                                9,995               7,544
=====================  =============  =============  ==================  ==================

The SRAM inputs were the largest class. At the registers' depth an SRAM was clocked 46 to 115 ps after the
registers that launch into it, at SS, and its 55 ps of derated hold time does not shrink at FF. The SRAM input paths
had 296 to 780 ps of setup slack at SS, so each SRAM is now clocked 60 ps ahead of its launching registers' mean,
within 40 ps ahead of that aim and 10 ps past it. Its read data then reaches the registers earlier, which moved
about 1,070 buffers into the functional class. Trial 7, with no lower bound on the SRAMs' arrival, took 25 buffers on
the SRAM inputs and 2,121 on functional paths. The scan shift class, now the largest, is left for a later change of
the stitch order against the tree's leaves.

The port class grew from 0 to 293 buffers, most on the ``ch_`` outputs. The flow times both corners in one session, and
the output delay's reference register then takes the slow corner's latency at the fast corner too, so the flow repairs
a hold miss that sign-off, one corner a session, does not see. The ``ch_`` outputs' setup slack at SS fell to 25.9 ps in a
session with SS alone, and the flow's own two-corner report reads 1.9 ps.

A session with FF alone and scan_en held at 0, as sign-off's functional mode holds it, found -21.9 ps of hold on four
MAC registers of the FFT lanes in trial 8, where the flow's report read +14.6 ps. The flow leaves scan_en free so that
shift paths get hold repair, and with it free the timer read these D-pin holds 36 ps better. Stage 6_2_fast_hold now
repairs hold once more with scan_en at 0 and FF alone, before the ECO stage. In trial 9 it found -21.2 ps and left
+14.6 ps with ten more buffers.

Static drop
-----------

The FFT banks now have M5 straps of their own at a 1.35 um pitch across their M4 supply stripes, and three VSS straps
run between the last bundle and the short leg's right edge. The figures are from an own grid model (OpenROAD's
static analysis, uniform switching activity of 0.2, the bumps as sources), which read 2.84% on VSS where sign-off read
3.02% on the same layout. They are not sign-off figures.

=================================  =======  =======  =========================
Layout                             VDD      VSS      M7 tracks taken
=================================  =======  =======  =========================
route-4 rebuilt                    1.97%    2.84%    21.2%
trial 4, bank straps               1.84%    2.57%    21.2%
trial 6, bank and edge straps      1.83%    2.11%    21.8%
trial 8                            2.50%    2.40%    21.8%
=================================  =======  =======  =========================

In trial 8 the worst VDD point lies at a cluster of clock repeaters near FFT bank 1, which the SRAM clock buffers'
longer wires brought in. Sign-off (run signoff-5a) read the drop of trial 8 at 2.05% (14.3 mV) on VDD at that cluster
and 2.47% (17.3 mV) on VSS at FFT bank 5, against 1.91% and 3.02% in run signoff-4::

    drop/VDD  pass  2.0487 % (at most 3), 14.3 mV at wire11042 (288.198, 113.13)
    drop/VSS  pass  2.465 % (at most 3), 17.3 mV at u_fft_mem.u_bank_5.u_macro (351.064, 101.904)

The same run passed slack in both modes at SS, TT and FF (36 of 36, worst setup +4.4 ps at SS on a path from an ``rx_``
capture register), the electrical checks, the clock-pin slew (30.5 ps at TT against 60) and hclk's port skew
(41.9 ps at SS against 200).

FFT read rule
-------------

The RTL changes after the review (commit bbe8f4f) moved the placement, and timing repair in placement then buffered
the wire from the 8:1 selection to the read registers of bits 23 and 29 with four repeaters each. Sixteen read paths
came out seven cells deep against the rule's six (``fft_read_rule`` on trial 9). Holding the read nets against
buffering from global placement on (a trial that reached global routing only) moved the whole placement, and global
routing stopped at -33.8 ps on a path from the Farrow into bin_select. The ECO stage now moves each such register's
input back onto the net ahead of the repeaters, puts one BUFx12f halfway along the wire, removes the repeaters left
without loads and holds the read nets. Trial 10 passes::

    u_fft_mem._2913_/A1 moves from net12394 to u_fft_mem._0859_
    u_fft_mem._2943_/A1 moves from net11746 to u_fft_mem._0889_
    FFT read rule: 2 read register inputs moved ahead of their repeaters, 12 repeaters removed, 1348 read nets held
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 6 cells deep (limit 6); 224 bits unread

Without the halfway repeater, the moved input saw 460 ps of slew against the library's 320 ps.

Timing and size
---------------

Trial 10, as the flow reports it after the ECO stage, in ps::

    corner      setup_wns      setup_tns     hold_wns       hold_tns
    slow              2.5            0.0         40.7            0.0
    fast            259.2            0.0         14.6            0.0

    l_utilization: PASS L utilization 49.7% (band 44% to 52%; cells 17,009.2 um2 + macros 16,822 um2 over the L's
    68,047 um2); 114,236 placed standard cells against 105,000 planned, ceiling 157,500
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%

The picture is of trial 8. Trials 9 and 10 add about a hundred buffers to it and move no macro.

.. image:: images/route_5.png
   :width: 600
