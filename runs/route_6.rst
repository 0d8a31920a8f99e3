Sixth routed design
===================

Run route-6 closes the port skew of dsp_clk at its cause, times hold at the ports as sign-off times it, and reads the
setup margin again. It started from a rebuild of commit 04aae26, the layout of route-5, which came out identical (ECO
stage: setup +2.5 ps at SS, hold +14.6 ps at FF). The trial is a whole flow from synthesis to the last stage with the
thread counts of ``flow/settings.tcl``, on the flow of commit 6711b29. A second whole run after the estimate setting
had moved into the hook of ``tools/`` gave the same layout and the same figures. All figures on this page come from
the project's own reports (``make tree_correlation``, ``make port_clocks``, ``make hold_classes``,
``make worst_setup``), one corner a session, on the routed layout with its extraction; the sign-off figures of this
layout are in the record of run signoff-6.

Estimated tree against routed tree
----------------------------------

``make tree_correlation`` follows the dsp_clk tree from the clock port and reports, level by level, the mean late
arrival at the inputs of the tree cells found in both layouts: once on the clock tree stage's database with estimated
wires, once on the routed layout with the extraction. Its last line is the mean over all 17,567 register and SRAM
clock pins.

On route-5 (rebuilt at 04aae26), at SS, with the estimate as the flow made it then::

    depth  cells   in_est    in_rt    diff cell_est  cell_rt load_est  load_rt    hpwl routed_um  vias
        1      2     69.7     69.1    -0.6     29.9     28.4     6.81     5.62    35.1      35.2   9.5
        4      7    189.7    184.3    -5.4     54.1     52.4     6.98     5.86    37.9      37.9  12.0
        7     21    320.6    300.8   -19.8     44.1     41.6     5.70     4.87    29.0      29.0  11.0
       10     42    447.1    417.4   -29.7     39.3     37.0     6.26     5.40    29.4      29.6  11.5
       13    198    600.9    560.8   -40.1     57.3     55.5    22.61    21.56    27.5      51.9  85.6
       16     22    714.0    666.0   -48.0     63.0     60.4    17.86    16.75    26.4      43.3  68.9
    registers: 17567 estimated, mean 686.1 ps; 17567 routed, mean 645.6 ps; routed less estimated -40.5 ps
    (FF: 345.5 ps estimated, 326.1 ps routed, -19.4 ps)

The routed tree was not later than the estimate: it was 40 ps earlier at SS. The 80 ps lay elsewhere, in two causes.

* The tree stage took the registers' mean once, right after the tree was built (525.3 ps at SS in route-5's log), and
  the port groups aimed at it. After that, the repair of long clock wires (``repair_clock_nets -max_wire_length 50``)
  put 59, 69, 23, 10 and 18 buffers into the tree in its five calls, most of them on the trunk: levels 1 to 3 of the
  routed tree are such buffers. The registers' mean on the same estimate was 686.1 ps at the end of the stage, 161 ps
  after the aim, while the groups' own arrivals were measured after the repairs and met the stale aim.
* The estimate took its wire values from the LEF. Every tree net's load read about 1 fF above the extraction (the trunk
  runs mostly on M6 and M7), and ``set_wire_rc -clock -layer`` had no effect
  on it: M4, M5, M6 and M7 all read 686.1 ps. With the extraction rules given to the estimate, the same database read
  647.3 ps.

Both are fixed at the cause. The estimate now forecasts the extraction from its rules (``estimate_from_rules`` in
``flow/closure.tcl``), and the port groups aim at the registers' mean taken again before each choice of level and
before the trims. The tree stage's log shows how far the mean moves after the tree is built::

    dsp_clk registers: mean late arrival 479.6 ps at the slow corner, as the tree was built
    dsp_clk registers: mean late arrival 575.4 ps at the slow corner; port groups aim at 565.4 ps
    dsp_clk registers: mean late arrival 584.8 ps at the slow corner; port groups aim at 574.8 ps
    port groups: 80.3 ps apart at the slow corner, 8 trims added
    port groups: 24.5 ps apart at the slow corner, 0 trims added
    dsp_clk registers: mean late arrival 584.9 ps at the slow corner after the groups and trims

On route-6, at SS::

    depth  cells   in_est    in_rt    diff cell_est  cell_rt load_est  load_rt    hpwl routed_um  vias
        1      1     93.7     99.1     5.4     44.8     46.5     8.26     8.74    40.2      41.2  15.0
        4      7    221.6    227.1     5.5     38.0     35.1     5.23     4.50    30.3      30.4   9.0
        7     29    349.1    349.7     0.6     43.6     43.5     6.54     6.48    38.9      40.8  13.7
       10    309    499.1    502.6     3.5     51.1     51.0    13.60    13.61    20.7      32.7  52.2
       13     40    597.3    593.3    -4.0     46.7     46.5    12.92    12.92    18.4      31.7  55.2
    registers: 17567 estimated, mean 585.2 ps; 17567 routed, mean 588.8 ps; routed less estimated +3.6 ps
    (FF: 288.4 ps estimated, 290.9 ps routed, +2.4 ps)

The routed mean now lies 3.6 ps from the tree stage's estimate at SS and 2.4 ps at FF. The tree is also shallower
(15 levels against 17), because the tree builder now sees the wires as they will be routed.

Port groups against the registers' mean
---------------------------------------

The ECO stage now levels each port group of dsp_clk (two of ``rx_``, four of ``ch_``, one for each chain's first
flip-flop) against the mean arrival of all dsp_clk registers, the quantity of sign-off's check, at SS and FF. Each
group takes the number of trim buffers (BUFx2, 24 ps at SS and 14 ps at FF) that brings it nearest the mean at both
corners, or gives back trims of the tree stage where it came out past the mean. Nothing else in the tree changes. On
this layout no group was more than half a trim away, so none changed::

    dsp_clk registers: 17567, mean 592.9 ps late at the slow corner, 256.4 ps early at the fast one
    clock_port_rx_0_buffer      -10.8 ps from the mean at the slow corner,   -4.9 at the fast one, +0 trim buffers
    clock_port_ch_0_buffer      +14.6 ps from the mean at the slow corner,   +9.9 at the fast one, +0 trim buffers
    clock_port_scan_5_buffer    -11.8 ps from the mean at the slow corner,   -2.9 at the fast one, +0 trim buffers

``make port_clocks``, arrivals midway between early and late, in ps:

=======  =======  ==========  =====  ======  ======  ======  =====================================
Corner   Clock    Group       Regs   Min     Mean    Max     Farthest from the registers' mean
=======  =======  ==========  =====  ======  ======  ======  =====================================
SS       dsp_clk  rx          25     538.4   542.0   544.7
SS       dsp_clk  ch          41     535.9   548.4   554.4
SS       dsp_clk  scan        8      530.0   539.9   550.8
SS       dsp_clk  registers   17567          551.1           21.0 (route-5: 76.0)
SS       hclk     host_in     314    328.9   354.8   368.0
SS       hclk     host_out    36     328.9   330.0   331.4
SS       hclk     registers   321            354.4           25.4 (route-5: 41.0)
TT       dsp_clk  rx          25     362.6   365.8   368.2
TT       dsp_clk  ch          41     364.1   372.3   376.1
TT       dsp_clk  scan        8      358.3   366.3   373.5
TT       dsp_clk  registers   17567          372.8           14.5 (route-5: 51.0)
TT       hclk     host_in     314    226.9   244.3   253.6
TT       hclk     host_out    36     226.9   227.8   228.8
TT       hclk     registers   321            244.1           17.3 (route-5: 26.6)
FF       dsp_clk  rx          25     263.6   266.5   268.5
FF       dsp_clk  ch          41     267.3   273.1   275.8
FF       dsp_clk  scan        8      261.7   268.5   273.1
FF       dsp_clk  registers   17567          272.7           11.1 (route-5: 37.7)
FF       hclk     host_in     314    168.6   181.4   188.4
FF       hclk     host_out    36     168.6   169.5   170.2
FF       hclk     registers   321            181.3           12.7 (route-5: 18.8)
=======  =======  ==========  =====  ======  ======  ======  =====================================

The farthest dsp_clk port register is a chain's first flip-flop, ``u_ahb_slave.response[7]``, 21.0 ps ahead of the
mean at SS. The limit is 50 ps for dsp_clk and 200 ps for hclk. hclk's groups are left to the tree.

Hold
----

``make hold_classes`` counts each hold buffer under the class of the endpoints that it feeds, in ps; the last column
of each row is the count at FF in the functional mode (the other mode and corner give the same counts):

=====================  ==================  ==================
Class                  Buffers, route-5    Buffers, route-6
=====================  ==================  ==================
SRAM inputs            849                 108
scan shift (SI)        4,476               4,307
functional, dsp_clk    1,682               709
functional, hclk       7                   0
ports                  293                 55
lockup latch           1                   0
several classes        254                 86
total                  7,562               5,265
=====================  ==================  ==================

Two endpoints of the scan shift class stand at +14.6 ps at FF, under the report's margin of 15 ps and over the
ECO stage's 10 ps.

* The move of the port groups takes away the hold that the early clock needed on paths out of the ``rx_`` registers.
  Route-5's worst setup path, from an ``rx_`` capture register into ``lanes[65]`` at +4.9 ps in sign-off, carried 16
  hold buffers; on route-6 the worst setup path out of ``u_capture`` reads +178.1 ps at SS, and the one into
  ``lanes[65]`` reads +62.9 ps. The flow places the groups before any hold repair, so those buffers are never put in,
  and no stage has to take them out.
* Ports: the flow's sessions with SS and FF loaded together gave the reference register of the port budgets
  (``-reference_pin``) the slow corner's latency at FF, so hold repair buffered the ``ch_`` outputs for a miss that
  sign-off does not see. Those sessions now leave the ports' hold alone (``set_false_path -hold`` from the data
  inputs and to the outputs, in the flow only, with its reason in ``flow/closure.tcl``). Stage 6_2_fast_hold, and the
  new last stage 7_2_eco_fast_hold after the ECO's trims, repair hold with FF alone loaded and scan_en at 0, as
  sign-off times the functional mode. Port-class buffers fell from 293 to 55. The last stage found no miss and padded
  156 endpoints that met hold too narrowly, with 136 buffers.
* SRAM inputs and functional paths: with the estimate forecasting the extraction, the tree came out shallower, and
  the SRAMs' clocks now arrive 94.5 ps ahead of the registers' mean at SS (44.2 ps at FF). The SRAMs still aim at
  their launching registers' mean less 60 ps, with that mean taken as the tree was built, as before; that part of the
  tree stage was not changed.
* FFT read paths: ``fft_read_rule`` passes on the routed netlist at six cells, so no hold buffer lengthened a read
  path past the rule (the hold buffers on these paths were not counted one by one), and the ECO stage moved one read
  register input ahead of its repeaters::

      FFT read rule: 1 read register inputs moved ahead of their repeaters, 9 repeaters removed, 1334 read nets held
      fft_read_rule: PASS 288 rd_out bits of 8 banks into 144 registers, at most 6 cells deep (limit 6); 224 bits unread

  The 152 read paths that took hold buffers in route-5's trial 11 did not come back; that trial's cause was not read
  further. The placed netlist that CI checks still has one read path at seven cells (bit 29 of bank 5), which
  ``signoff/pending`` lists for CI.

Setup margin
------------

``make worst_setup``, the ten worst setup paths at SS in each mode on the routed layout, in ps (cells count the start
and end registers):

=====  ======  =====  =====  ==================================================================================
Mode   Slack   Cells  Holds  Path
=====  ======  =====  =====  ==================================================================================
func   18.9    26     0      u_farrow.a_bin[0] -> u_bin_select.sel_bank[2]
func   21.1    27     0      u_farrow.c_x2[1] -> u_farrow.u_horner.p_part3[20]
func   22.4    26     0      u_fft_engine.item_pair[1] -> u_fft_engine.u_coeff.correction[12]
func   23.4    20     0      u_wola.g_tap[0].operand[15] -> u_wola.g_tap[0].u_first_q.product_low[21]
func   24.2    21     0      u_farrow.e_mu[9] -> u_farrow.u_horner.m2_high[26]
func   24.4    26     0      u_fft_engine.item_pair[1] -> u_fft_engine.u_coeff.correction[13]
func   24.7    22     0      u_wola.g_tap[2].operand[38] -> u_wola.g_tap[2].u_second_q.product_low[21]
func   24.8    22     0      u_wola.g_tap[2].operand[38] -> u_wola.g_tap[2].u_second_q.product_low[20]
func   24.8    20     0      u_farrow.d_mu[12] -> u_farrow.u_horner.m1_high[27]
func   25.0    26     0      u_farrow.c_x2[1] -> u_farrow.u_horner.p_part3[16]
shift  773.4   3      0      dsp_rst_n -> u_dsp_reset_sync.u_sync.stage1
shift  850.8   2      0      dsp_rst_n -> u_ahb_slave.u_sync_dsp_reset.stage1
shift  4409.5  3      0      scan_lockup_7_0 -> u_ahb_slave.hrdata[29] (SI)
shift  4709.1  4      0      u_capture.sample_q[11] -> scan_lockup_7_0
shift  7353.7  13     0      haddr[7] -> u_ahb_slave.state[1]
=====  ======  =====  =====  ==================================================================================

The shift mode's next five lie between 7,357 and 7,467 ps. No path reads under +15 ps in this report; the worst are
deep arithmetic paths of 20 to 27 cells with no hold buffer on them. The flow's own two-corner report after the ECO
stage read +18.9 ps at SS too. Sign-off read +26.8 ps at SS on the same layout (run signoff-6).

Timing and size
---------------

As the flow reports it, in ps, after the ECO stage (both corners) and after the last stage (FF alone)::

    7_eco               corner      setup_wns      setup_tns     hold_wns       hold_tns
                        slow             18.9            0.0         25.7            0.0
                        fast            335.8            0.0         14.6            0.0
    7_2_eco_fast_hold   fast            344.3            0.0         14.6            0.0

    l_utilization: PASS L utilization 49.4% (band 44% to 52%; cells 16,770.0 um2 + macros 16,822 um2 over the L's
    68,047 um2); 111,556 placed standard cells against 105,000 planned, ceiling 157,500
    strap_share: PASS tracks taken by straps over the core: M3 2.7%, M4 5.4%, M5 12.8%, M6 15.9%, M7 21.8%
    router violations 0, antenna violations 0

Placed standard cells fell from 114,236 to 111,556, with 2,297 fewer hold buffers.

The clean checkout of run signoff-6 rebuilt this layout with the same final DEF (SHA-256 78d3318a79e7...), and the
picture is of that build.

.. image:: images/signoff_6.png
   :width: 600
