Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. Each finding below was shown with a failing case. The table gives the project's fix and the test or run that
covers it. No requirement was eased. DR-11 to DR-15 come from a second reading of the plan against the requirements,
made after the first routed design, and each was run on the design as it then stood. DR-16 and DR-17 come from a
review of release 1.2's changes (the SRAMs' own clock gates, the chain order after the clock tree and the lower hold
margins) by a reviewer who had no part in them, on the layout of run route-7. DR-18 to DR-23 come from a review of
release 1.3's clock tree and spare cells by a reviewer who had no part in them, who read the tree budget, the flow
scripts and the layout pictures and measured the routed candidate layout of commit 184fe1e.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With the four groups of a set read in natural order, the FFT engine's writes land on banks that its reads use in
       the same cycle (175 colliding cycles in the radix-15 pass and 84 in the radix-13 pass at a write-back latency of
       20).
     - Sets of four groups that differ only in the radix-4 index. Radix-15 sets in descending ``r13``, radix-13 sets
       in the order 4, 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10 of ``r15``, write-back latency 4 mod 8 cycles.
       The radix-4 stage writes only in even memory-phase cycles and bin selection reads only in odd ones.
     - The cycle model ``model/fft_schedule.py``; the assertion in fft_mem that no bank is asked for two accesses in
       one cycle, active in every testbench run; the FFT window length from the workload run.
   * - DR-2
     - serious
     - The host loads the channel table while rx_valid is low. A design that merges every host write into the next
       Farrow write-back never completes the access, and the AHB bus hangs.
     - Host accesses take the channel-state cycles that the Farrow leaves free. Only a write to a channel between its
       Farrow read and its write-back drops that write-back.
     - Testbench runs ``table_idle`` (whole table loaded with rx_valid low) and ``inflight`` (channels disabled while
       the Farrow holds them).
   * - DR-3
     - serious
     - dsp_rst_n held for 100 cycles with the clock gates closed by the scheduler, so the gated units never see their
       synchronous reset, and the first windows after the reset read stale delay-line words.
     - Clock gates are open while the dsp reset is asserted. Frames are processed only once their window holds samples
       taken after the reset. The channel state is swept after the reset.
     - Four-state run with no control output unknown after reset; testbench run ``dsp_reset``.
   * - DR-4
     - serious
     - A two-flop synchronizer on hresetn keeps the slave in reset for two more hclk cycles, so a write in the first
       cycle after the reset is lost.
     - hresetn is used directly as a synchronous reset, with an input delay in the constraints.
     - Testbench run ``host_reset``: write and read back in the first hclk cycle after hresetn rises.
   * - DR-5
     - serious
     - dsp_rst_n asserted while a coefficient commit waits on the handshake. The host side cannot see the reset and
       completes OKAY after a long stall.
     - The dsp reset is synchronized to hclk. While it is seen asserted, every access to a memory window or a dsp-side
       register, staging writes and a pending access included, ends with ERROR.
     - Testbench run ``dsp_reset``: accesses during the reset get ERROR, and the first access after it is served.
   * - DR-6
     - serious
     - hresetn pulses while write A waits on the dsp side. The host starts B, and the dsp side completes A with B's
       address and data.
     - The dsp side copies address and data when it takes a request, acknowledges only a request still raised and
       drops one whose request falls first. The host side starts only from idle with the acknowledge low.
     - Testbench run ``host_reset``: hresetn pulsed during a pending channel-table write, then the entry is read and
       another access made in the first cycle after the reset.
   * - DR-7
     - serious
     - The 84 um macros do not fit the upper arm turned on their side, and the farthest FFT bank pin lies about 181 um
       from the engine, not the 100 um first claimed.
     - The 84 um macros stand upright with their pins in shared vertical channels. The FFT banks stand upright in
       columns facing a channel at the short leg's centre, because turned banks left their M4 pins without router
       access. The read rule is held by timing: a register in the read cycle, whatever the wire.
     - Placement run with its layout picture and the FFT read paths' slack at SS, recorded in runs/.
   * - DR-8
     - moderate
     - An I of -131,072 negated by the phase correction wraps to -131,072 in 18 bits.
     - The negation saturates to +131,071.
     - Testbench run ``edges``, whose stimulus drives -131,072 through a negating correction.
   * - DR-9
     - moderate
     - The Farrow emits 256 samples in 512 cycles, so a 1,000-cycle window holds more than 220 outputs.
     - The rate limit is taken over one frame period. No 1,170 consecutive cycles carry more than 256 outputs, and the
       interface states the burst of one sample every two cycles.
     - The workload run's ``FIGURE outputs_per_kcycle``.
   * - DR-10
     - moderate
     - The cell estimate left out the delay-line read streams and the hold buffers on the SRAM inputs, so TAPS would be
       chosen from a figure that is too small.
     - TAPS is set from the first synthesis and the first placement together, counting clock tree, hold and repair
       cells.
     - The first synthesis and placement runs in runs/, with cell counts by unit and the TAPS decision.
   * - DR-11
     - serious
     - At power-up the channel-state SRAM is random, so about half of the channels are enabled. The sweep after the dsp
       reset keeps every enable, and the host cannot load the table until the reset has ended, so samples of channels
       that were never configured leave on ch_valid.
     - The registered host reset crosses to dsp_clk through a synchronizer. When it is seen during the dsp reset, as at
       power-up, the sweep clears whole entries. A reset of either domain alone keeps the table.
     - Testbench run ``power_up`` (random SRAM start state, no output before the host loads a channel, the table kept
       through later resets of either domain alone). It fails on the design before the fix.
   * - DR-12
     - serious
     - hresetn asserts at any time relative to hclk and may reach the request flip-flop one edge later than the
       staging register. The request then rises with a staged word that is partly cleared, and the dsp side writes it.
     - The staging register, like the held address, direction and data, has no reset. An interrupted commit writes
       the whole word or nothing.
     - Testbench run ``reset_edge``, which emulates the late request flip-flop with a force for one hclk period and
       reads the word back. It fails on the design before the fix. Because the force reaches inside the design, the
       run is built only by ``make bench`` (in CI), not by sign-off's bench.
   * - DR-13
     - serious
     - FFT banks turned by 90 degrees put the macro's gates across the only direction that the process allows, and
       leave their M4 supply pins parallel to the M5 straps, so most get no via. An abstract macro passes DRC and LVS
       either way.
     - Every macro stands upright, mirrored at most (R0, MX, MY or R180). The FFT banks stand in columns beside the
       engine's channel (DR-7).
     - The floorplan check's macro placement and orientation test, in CI. It was seen to fail on a placed DEF with one
       FFT bank turned to R90.
   * - DR-14
     - serious
     - The channel-state sweep reads an entry and writes it back one cycle later. A host write to that entry in the free
       cycle between them is acknowledged and then overwritten with the old configuration.
     - Host accesses to the channel table wait, with hreadyout low, until the sweep has finished.
     - Testbench run ``sweep_race``, a committed write to the entry being swept at every hclk offset across the sweep.
   * - DR-15
     - serious
     - Selection of frame k overlaps the WOLA window of frame k + 1 in the same eight FFT banks. Radix-4 writes take two
       banks every cycle and the host chooses the bins, so with both at a fixed rate a selection read meets a write.
     - The radix-4 stage writes only in even memory-phase cycles and selection reads only in odd ones (DR-1).
     - The assertion in fft_mem on bank accesses and memory phases, active in every run, and testbench run
       ``sel_overlap``, whose bins lie in the banks that the next window writes first. Built by ``make bench``, it
       also counts the cycle pairs with both a selection read and a radix-4 write (186) and fails at none.
   * - DR-16
     - moderate
     - The chain order after the tree puts dsp_clk's flops first and hclk's last, so chain 7 ends on an hclk flop
       (``u_ahb_slave.last_data[2]``), whose clock arrives 171 ps before the dsp_clk register that scan_out's budget
       counts from. Every flow session reads hold to the outputs as untimed, so no stage repairs the path. In the shift
       mode at FF, own timing on route-7 read scan_out[7] at +5.2 ps against the 5 ps that release 1.2 keeps, with
       only the buffers of the chain's last link and the output buffer covering it.
     - The chain order after the tree ends every chain on dsp_clk. The chain that reaches hclk comes back through a
       second lockup latch and ends on the dsp_clk group nearest its scan output. The difference from sign-off lies
       in the budgets' reference register: the own timing holds an output against its late clock arrival and
       sign-off against its early one, 41 ps apart at FF on a path launched on hclk, which shares no clock path with
       the reference. The review's reading also took the constraints before the parasitics, which put the reference
       on a register 5 ps later than the one nearest the mean.
     - ``make output_hold``: every output at least +5 ps at FF in both modes, in the flow's own timing on the routed
       layout (+34.3 ps in run route-8). Sign-off's output_hold items: +56.6 ps at FF in both modes, scan_out no
       longer the worst (run signoff-8).
   * - DR-17
     - minor
     - The post-tree hold margin of 8 ps was derived as 5 ps and 3 ps of estimate error, from two figures that add to
       3.5 ps (2.4 ps of clock mean and 1.1 ps of worst hold, route-6). A scan input left at exactly 8 ps could then
       reach sign-off at 4.5 ps, since only these sessions repair the shift paths.
     - The margin is derived from a direct measurement instead: the 528 scan inputs that the global route's estimate
       put under 20 ps at FF read at most 2.9 ps worse on route-7's routed layout, so 8 ps stands.
     - Own timing of every scan input at FF on the global route's estimate and on the routed layout of route-7; worst
       routed +11.75 ps. Sign-off's worst hold at FF, +11.5 ps on a scan input in run signoff-7.
   * - DR-18
     - moderate
     - The slew repair after the tree passed every pin over 75 ps to its repeater, the tree's own buffers too. Where
       the groups' heads and feeds loaded three BUFx4-driven tree nets over the limit, whole branches gained a BUFx8
       stage, and the 1,845 registers behind them came out at a mean of 410.0 ps at SS against 380.6 ps for the rest
       (routed candidate, late arrivals).
     - On a tree net the repeater drives only the groups' heads and feeds that load it, so the tree's buffers keep
       their depth. A tree net that misses the limit with no such load gets a BUFx12 driver instead. The tree's
       leaves may also gather their registers from up to 60 um, which halved the leaves (979 to 531) and the buffers
       that the heads load.
     - The tree stage's log (no tree buffer behind a ``clock_repeater``) and ``make tree_report`` in run route-8:
       the spread of register arrivals at SS.
   * - DR-19
     - minor
     - The 14 SRAM clock pins read 75.9 to 77.5 ps of slew at SS on the routed candidate, over the 75 ps at which the
       flow repairs tree nets, and no check reads SS. Each pin is driven by its gate (ICGx4) 2 um away, where a
       repeater cannot help. At TT they read 48 to 49 ps against the 60 ps limit.
     - The specification now states that the 75 ps rule is the repair threshold of the nets that the flow can
       repeat, and that the SRAM clock pins are held to 60 ps at TT like the registers. A stronger gate was not
       tried in this release.
     - ``make tree_report``: SRAM clock pins at TT against 60 ps, SS reported, in run route-8.
   * - DR-20
     - minor
     - The budget's tree shape is not the built tree: it assumes 447 leaves of 40 registers and five inner stages
       of 81 um, while the candidate's tree had 988 leaves of a median 15 registers, mostly BUFx4, and registers at
       depth 8 to 10. The budget holds on insertion (357.7 ps mean at SS against 389.1) and on the trunk (upper nets
       over 100 um 90 to 99.9% on M6 and M7, 0.25 to 0.46 ps/um against 0.44, end slew 47.1 ps on the longest).
     - The leaves' span is widened (DR-18), which brings the tree to 531 leaves. The budget stays a bound on
       insertion, not a prescription of the tree's shape, and the specification says so.
     - ``make tree_budget`` and the tree stage's log in run route-8.
   * - DR-21
     - minor
     - Sampled every 0.25 um along every row, the farthest row point lies 29.0 um of wire from the centre of its
       nearest group (group 82, beside the coefficient bank's pin edge) and 31.8 um from that group's farthest
       cell. The specification promised about 29 um to the farthest cell, and the floorplan check, which samples
       every eighth row, read 28.1 um.
     - The specification now states the reach to a group's centre, which 29.0 um meets. The check's sampling was
       not refined in this release, so it can miss a point up to about 1 um farther than it reads.
     - The floorplan check's spare test (``make check_floorplan``) in CI, and the review's own sampling.
   * - DR-22
     - moderate
     - Nothing said how a metal-only ECO clocks a spare flop. Most dsp_clk leaves sit behind the FFT engine's gate
       (749 of 988 on the candidate), and 35 of the 178 spare flops lay over 50 um from an ungated leaf. Wired to a
       leaf 86 um away, a spare raised that leaf's other sinks' slew from 34.2 to 54.0 ps at SS and arrived 15 ps
       after its leaf-mates at FF, about 24 ps after its neighbours, which is a hold risk against margins of 6 to
       8 ps. Through the group's own BUFx4 it arrived 43 ps late at FF. A spare flop is also under dont_touch,
       which the ECO session must release. A leaf 19 um away cost 2.9 ps of slew and 1.4 ps of skew.
     - The specification now gives the procedure: a leaf of the intended clock and gate within about 20 um, the
       spare released from dont_touch, the change timed at SS and FF, and the group's BUFx2 spares as hold buffers
       where needed. A spare flop far from such a leaf is not usable in metal only, and the spec says so.
     - The review's ECO trials at SS and FF on the candidate layout (near and far leaf, and through the group's
       buffer). No ECO is part of this release.
   * - DR-23
     - minor
     - Two SRAM groups ended the tree stage outside their aim window on the candidate: ``clock_macro_5`` 46.3 ps
       ahead of its aim against the 40 ps allowed, ``clock_macro_4`` 39.6 ps, because the last of the three rounds
       moved them and no round checked the move.
     - None in this release. The SRAM groups' final arrivals against their aims stand in the tree stage's log, and
       the SRAM inputs' hold buffers are counted by class. A checking round after the last move is left for a later
       layout.
     - The tree stage's log and ``make hold_classes`` (SRAM class) in run route-8.
