Eighth routed design
====================

Run route-8 is the layout of release 1.3: a dsp_clk tree of LVT buffers without repeaters between its levels, spare
cell groups for metal-only ECOs, and scan chains that all end on dsp_clk. It is a whole flow from synthesis to the
last stage on the flow of commit a0e88bb, with the thread counts of ``flow/settings.tcl``. The clean build of release
commit ffea866 in run signoff-8 wrote the same final DEF (SHA-256 5b0d69410faa...). All figures on this page come from
the flow's logs and the project's own reports (``make tree_report``, ``make tree_budget``, ``make port_clocks``,
``make hold_classes``, ``make hold_stages``, ``make output_hold``, ``make worst_setup``, ``make spare_cells``, the own
checks), one corner a session, on the routed layout with its extraction. The sign-off figures are in the record of
run signoff-8.

Clock tree
----------

In route-7 the tree builder put the dsp_clk registers at 507 ps at SS, and the repair of every clock wire over 50 um
that followed added 65 buffers between the trunk's levels and moved them to 643 ps. The same call ran again after each
round of group moves. The tree is now built of LVT buffers (BUFx4, BUFx8, BUFx12), and only a clock net whose pins
see more than 75 ps at SS gets repeaters. On a tree net the repeater drives only the groups' heads and feeds, so the
tree's own buffers keep their depth. The leaves may gather registers from up to 60 um. The tree stage's log::

    [INFO CTS-0100]  Leaf buffers 531
    [INFO CTS-0102]  Path depth 7 - 8
    [INFO CTS-0901]  Latency 328.6 - 335.0 ps, skew 6.4 ps, largest slew at a register 41.8 ps, wire 29356 um
    dsp_clk registers: mean late arrival 374.9 ps at the slow corner, as the tree was built
    dsp_clk registers: mean late arrival 390.1 ps at the slow corner after the groups and trims

Three attempts led there, each judged at the tree stage. LVT buffers alone, with the blanket repair gone, put the
registers at 378 ps as built, against 507 in RVT. Hanging the groups' heads on the port's own net then loaded the
clock input and drew repeaters ahead of the root, which put the mean at 474 ps, so the heads now hang no higher than
the root buffer's output. On the candidate layout of commit 184fe1e the review found repeaters inside branches that the
heads had loaded, 1,845 registers 29 ps late, and the spare groups had split the leaves into 979 clusters of 14 to 16
registers (DR-18). Both are fixed here.

``make tree_budget`` expects 389.1, 308.8 and 263.3 ps at SS, TT and FF (*Architecture*, Clock tree). Register
arrivals from ``make tree_report``, route-7's measured again on release 1.2's build:

=======  ======  =======  =====  =====  =====  =====  =====  =====
Clock    Corner  Run      Mean   Late   Min    p5     p95    Max
=======  ======  =======  =====  =====  =====  =====  =====  =====
dsp_clk  SS      route-7  611.1  652.9  611.2  613.9  744.1  787.2
dsp_clk  SS      route-8  362.6  389.2  376.1  383.6  400.0  405.0
dsp_clk  TT      route-7  417.1  445.2  417.8  419.9  506.3  533.3
dsp_clk  TT      route-8  263.4  282.6  274.0  277.4  291.7  297.4
dsp_clk  FF      route-7  307.3  327.7  307.1  309.6  372.1  389.5
dsp_clk  FF      route-8  207.6  222.3  214.0  217.6  231.0  236.3
hclk     SS      route-7  338.7  361.4  358.1  358.6  361.4  436.0
hclk     SS      route-8  208.3  222.0  218.2  219.1  225.5  226.6
hclk     TT      route-7  232.2  247.7  244.4  245.1  248.2  296.4
hclk     TT      route-8  152.4  162.3  159.2  160.0  165.6  166.4
hclk     FF      route-7  172.2  183.5  180.4  181.1  184.5  217.9
hclk     FF      route-8  120.4  128.1  125.2  125.9  131.7  132.5
=======  ======  =======  =====  =====  =====  =====  =====  =====

The mean is that of early and late arrivals, the rest are late arrivals, in ps. Route-7's tail of late arrivals above 700 ps at SS was not traced. Clock-pin slew at TT
is at most 31.3 ps at the registers and 49.2 ps at the SRAMs (limit 60 ps); at SS the SRAM pins read 77.7 ps, driven
by their gates 2 um away (DR-19). ``make port_clocks`` puts dsp_clk's port registers within 12.5, 9.1 and 7.0 ps of the
registers' mean at SS, TT and FF (route-7: 15.9, 10.2, 9.8), and hclk's within 4.3, 4.0 and 4.3 ps (route-7: 71.3,
46.6, 32.9). The SRAM groups ended the tree stage between 30.7 ps ahead of and 21.2 ps past their aims. Only ``clock_macro_0``
lies outside the window of 40 ps ahead and 10 ps past (DR-23), and the SRAM inputs took one hold buffer in all.

Spare cells and scan order
--------------------------

The spare stage placed 89 groups, each of 25 cells::

    spare cells: 89 groups at a pitch of 27.0 um, 2047 gates and tie cells, 178 flops, 262.1 um2, 1.63% of 16113.7
      um2 of standard cells

``make spare_cells`` finds all 89 groups of 25 cells in the final DEF. The floorplan check passes its spare test on
the placed design and fails on the copy without group 40. Every chain now ends on dsp_clk: chain 7 reaches hclk and
comes back through a second lockup latch::

    chain 7 ends on the 20 flops of clkbuf_leaf_71_dsp_clk after u_ahb_slave.last_data\[4\]$_DFFE_PP_
    after: 2 lockup latches, 554 neighbours on different clock drivers, 39196 um between neighbours,
      39 shift pins under 8 ps of hold (worst -21.6 ps)

``make output_hold`` reads every output at FF at +34.3 ps or more in both modes (``ch_i[13]``). The scan shift
simulation passes on the final netlist, with the 178 spare flops counted apart as flops with a tied clock.

Hold
----

``make hold_stages`` counts each hold buffer at the stage that added it (functional mode, FF):

===================  ==========  ==============  =====  =====  =====
Stage                Scan shift  Functional dsp  SRAM   Ports  Total
===================  ==========  ==============  =====  =====  =====
4_2_cts_repair       65          1               0      0      66
5_1_global_route     94          26              0      0      120
6_2_fast_hold        17          63              1      2      83
7_2_eco_fast_hold    0           0               0      0      0
all                  176         90              1      2      269
===================  ==========  ==============  =====  =====  =====

Route-7 had 1,655, of which 1,211 functional. There the post-tree stage added 947 functional buffers, nearly all on
registers that capture the delay line's read data: the SRAMs were clocked 95 ps ahead of the registers that launch
into them, but the capturing registers sat 20 to 61 ps later in the deep tree, and the SRAMs' clock-to-output, from
typical views only, does not scale with the corner, so those paths missed hold at SS. In the flat tree the capturing
registers sit with the launching ones, and the post-tree stage adds one. The stage that now adds the most functional
buffers is the one with FF alone after routing: 59 of its 63 sit on the 25 ``u_capture`` registers fed straight from
the ``rx_`` inputs, whose hold only the one-corner sessions time, as in route-7. The global route stage started its
repair for one scan input at 7.2 ps against its 8 ps margin, and the repair then padded endpoints that met hold
narrowly, 120 buffers in all.

Timing and size
---------------

As the flow reports it, in ps::

    5_2_detail_route    corner      setup_wns      setup_tns     hold_wns       hold_tns
                        slow             34.3            0.0         33.6            0.0
                        fast            323.2            0.0         10.3            0.0
    6_2_fast_hold_before fast           326.0            0.0        -22.8         -222.6
    7_2_eco_fast_hold   fast            324.3            0.0         11.1            0.0

``make worst_setup`` reads +34.3 ps at SS in the functional mode, from ``u_farrow.a_bin[4]`` to
``u_bin_select.sel_bank[2]`` through 27 cells with no hold buffer (route-7: +30.3 ps on the same path from
``a_bin[0]``). The own checks on the final netlist and DEF::

    l_utilization: PASS L utilization 49.0% (band 44% to 52%; cells 16,524.3 um2 + macros 16,822 um2 over the L's
    68,047 um2); 107,609 placed standard cells against 105,000 planned, ceiling 157,500
    fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 5 cells deep (limit 6); 224 bits unread

Placed standard cells rose from 107,288 to 107,609 with the 2,225 spares: the tree has 693 clock buffers and the
hold repair 269 buffers, against 1,655 hold buffers in route-7. The router and antenna checks of every stage found
no violation.

Not checked on this build: the GDS and its stack check, and sign-off, which ran on the release build (run signoff-8).

.. image:: images/route_8.png
   :width: 600

The routed tree nets (green) and the groups' branches to the SRAM gates and port registers (yellow):

.. image:: images/route_8_clock.png
   :width: 600
