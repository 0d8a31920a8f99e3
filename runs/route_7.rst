Seventh routed design
=====================

Run route-7 is the layout of release 1.2: each SRAM clocked through a gate of its own, the scan chains ordered again
after the clock tree, and hold repaired to margins taken from the flow's correlation with sign-off. It is a whole flow
from synthesis to the last stage on the flow of commit 1b4253b (the RTL of commit 3b69771), with the thread counts of
``flow/settings.tcl``. The clean build of release commit fd8784b in run signoff-7 wrote the same final DEF (SHA-256
71baa5d5568b...), and the own reports below, run again on that build, gave the same figures. All figures on this page
come from the flow's logs and the project's own reports (``make hold_classes``, ``make port_clocks``,
``make tree_correlation``, ``make worst_setup``, ``make scan-shift``, the own checks), one corner a session, on the
routed layout with its extraction. The sign-off figures are in the record of run signoff-7.

SRAM clock gates
----------------

The first trial hung each SRAM's clock gate as the RTL gives it, an ICGx1, right beside the macro's clock pin. The
gate drove the pin with 287 ps of slew at SS and added about 195 ps, so every SRAM group climbed to the top of the
tree and still came out late::

    u_fft_mem.u_bank_0.u_macro   gate ICGx1_ASAP7_75t_R  clkarr 352.5  sram 548.3 slew 291.8

The clock tree stage now sizes each SRAM's gate to ICGx4. A second trial showed the older fault that the record of
route-6 had left open: the SRAMs aimed at their launching registers' mean as the tree was built (482 ps), while the
repair of the tree's long wires moved that mean to 653 ps, so the groups hung at the root, loaded the trunk and pushed
the registers' mean to 779 ps. The SRAMs' aims are now taken again before each choice of level, as the port groups'
are, and the lead is set to 95 ps, where route-6 came out with 108 hold buffers on the SRAM inputs::

    dsp_clk registers: mean late arrival 507.1 ps at the slow corner, as the tree was built
    dsp_clk registers: mean late arrival 652.5 ps at the slow corner after the groups and trims
    clock_macro_0          late  571.9 ps at the slow corner (aim  580.2), early  248.7 ps at the fast one

On the routed layout the macros' clock pins see 47.8 to 49.3 ps of slew at TT, against sign-off's 60 ps. The worst
setup path into a gate's enable, from the channel state's sweep flag, has +134.5 ps at SS before detailed routing
(``5_1_sram_gate_enable.rpt``).

The tree is deeper than route-6's: the registers' mean arrival is 652.9 ps at SS against 588.8 ps. The repair of long
clock wires put BUFx3 and BUFx6f repeaters between most trunk levels. That was read and left as it is.
``make tree_correlation`` still finds the estimate within 1 ps of the routed tree::

    registers: 17567 estimated, mean 653.7 ps; 17567 routed, mean 652.9 ps; routed less estimated -0.8 ps
    registers: 17567 estimated, mean 327.5 ps; 17567 routed, mean 327.7 ps; routed less estimated +0.1 ps

Scan order
----------

The new stage ``4_1_scan_order`` reads the chains as stitched, groups the flops by the cell that drives their clock,
and stitches them again. Its log::

    before: 1 lockup latches, 7407 neighbours on different clock drivers, 66588 um between neighbours,
      875 shift pins under 8 ps of hold (worst -131.4 ps)
    51 links over 30.0 um buffered
    after: 1 lockup latches, 779 neighbours on different clock drivers, 39682 um between neighbours,
      91 shift pins under 8 ps of hold (worst -110.0 ps)

The eight chains hold 2,234 or 2,235 flops, as before, with the same first flops and the one lockup latch of chain 7.
``make scan-shift`` passes on the final netlist, and the equivalence proof of the final netlist with scan_en at 0
ended EQUIVALENT. The worst shift pin, ``u_fft_mem.returning_sel``, is clocked about 200 ps after its neighbours
whatever the order, and hold repair covers it.

Hold
----

``make hold_classes`` at FF in the functional mode (the other mode and corner give the same counts); no endpoint
lies under the report's margin of 6 ps at SS or FF in either mode:

=====================  ==================  ==================
Class                  Buffers, route-6    Buffers, route-7
=====================  ==================  ==================
SRAM inputs            108                 4
scan shift (SI)        4,307               422
functional, dsp_clk    709                 1,211
functional, hclk       0                   0
ports                  55                  12
lockup latch           0                   0
several classes        86                  6
total                  5,265               1,655
=====================  ==================  ==================

The functional class grew. The post-tree sessions, with both corners and scan_en free, again read the D-pin hold of
many registers better than the stage with FF alone, which found -29.5 ps and 515.4 ps of total miss and added 167
buffers. The rest of the growth was not traced path by path. A control run by the same flow on release 1.1's tree and
chain order, with the new margins, gave 3,761 scan shift buffers and 4,638 in all, so the chain order accounts for most
of the scan class's fall.

The post-tree margin of 8 ps is the only hold repair that the scan inputs get, so its estimate was checked against
the routed layout. Own timing at FF with scan_en at 1 read every scan input on the global route's estimate (stage
5_1, both corners loaded, as the flow reads it) and on the routed layout with its extraction (FF alone). Of the 528
inputs that the estimate put under 20 ps, none read more than 2.9 ps worse once routed, and the worst routed input
holds by +11.75 ps::

    17864 scan inputs: estimated less routed from -14.90 to +12.79 ps, mean -0.14 ps
    528 under 20 ps estimated: estimated less routed from -14.90 to +2.92 ps
    worst routed +11.75 ps (u_fft_engine.lanes[1].booth[7]), worst estimated +9.36 ps

No flow session times hold to the outputs. In the shift mode at FF, own timing read scan_out[7] at +5.2 ps: the
chain order ends chain 7 on an hclk flop, whose clock runs 171 ps ahead of the dsp_clk register that scan_out's budget
counts from, and only the buffers of the last link and the output cover it. Sign-off read the same path at +43.1 ps
(run signoff-7), and the difference was not traced. It is listed as DR-16 in the design review.

Timing and size
---------------

As the flow reports it, in ps::

    5_2_detail_route    corner      setup_wns      setup_tns     hold_wns       hold_tns
                        slow             30.3            0.0         23.6            0.0
                        fast            342.2            0.0          9.6            0.0
    6_2_fast_hold_before fast           336.2            0.0        -29.5         -515.4
    7_2_eco_fast_hold   fast            329.7            0.0         11.8            0.0

``make worst_setup`` reads +30.3 ps at SS in the functional mode, from ``u_farrow.a_bin[0]`` to
``u_bin_select.sel_bank[2]`` through 25 cells with no hold buffer; the next nine lie between +31.8 and +36.0 ps in the
WOLA multipliers and the Farrow. ``make port_clocks`` puts dsp_clk's port registers within 15.9, 10.2 and 9.8 ps of
the registers' mean at SS, TT and FF (route-6: 21.0, 14.5, 11.1), and hclk's within 71.3, 46.6 and 32.9 ps (limit
200 ps). hclk's spread comes from a few ``hrdata`` registers on a late branch, which the tree stage leaves to the tree
builder.

The own checks on the final netlist and DEF::

    l_utilization: PASS L utilization 48.9% (band 44% to 52%; cells 16,422.1 um2 + macros 16,822 um2 over the L's
    68,047 um2); 107,288 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread

The read rule reads five cells on the placed netlist too, where route-6's had one path at seven, because placement's
repair now leaves the read nets alone. Placed standard cells fell from 111,556 to 107,288. The router and antenna
checks of every stage found no violation.

Not checked on this build: the GDS and its stack check, and sign-off, which ran on the release build (run signoff-7).

.. image:: images/route_7.png
   :width: 600
