Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. Each finding below was shown with a failing case. The table gives the project's fix and the test or run that
covers it. No requirement was eased. DR-11 to DR-15 come from a second reading of the plan against the requirements,
made after the first routed design, and each was run on the design as it then stood. DR-16 and DR-17 come from a
review of release 1.2's changes (the SRAMs' own clock gates, the chain order after the clock tree and the lower hold
margins) by a reviewer who had no part in them, on the layout of run route-7. DR-18 to DR-23 come from a review of
release 1.3's clock tree and spare cells by a reviewer who had no part in them, who read the tree budget, the flow
scripts and the layout pictures and measured the routed candidate layout of commit 184fe1e. DR-24 to DR-36 come from
a reading of revision B's ECO plan by a reviewer who had no part in it: the function and its specification text, the
cone derivation and spare mapping, hold on the new paths and the frozen table. The plan was read after a first trial
layout of the ECO had been made in the working build (commit 974d251), whose mapping and timing reports the
reviewer measured. DR-37 to DR-43 come from the same reviewer's second reading, of the ECO layout of run eco-2 (the
layout that run signoff-9 rebuilt) in the flow's own timing, in the layout picture and with the kit's DRC deck on
clips of both revisions' GDS.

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
   * - DR-24
     - moderate
     - The trial mapping spread the 30 patch gates over five spare groups, three of them about 27 um from the two
       groups beside the change, so five new nets rose above the 100 ps transition that the spare pitch is derived
       for (``eco_rev_b__01_`` 160.5 ps at SS on 54 um of wire) and a tap net went from 21.7 to 140.1 ps. The map
       had no substitute that keeps its base ties (AOI22 as NAND2, OAI22 as NOR2), and it placed the flops after
       the gates.
     - The map places the new flops first, then each gate at the least cost, with the substitutes that keep their
       ties, a cost for a tie that must move and 20 um for a group not yet used. A tap takes, of the equal nets, the
       one nearest its readers with a weak driver counted as farther. The gates now use groups 43 and 57 alone, and
       64 nets are routed again (68 before).
     - ``make eco_rev_b`` (spare map report) and ``make eco_new_paths`` (slowest transition on the rerouted nets)
       in run signoff-9.
   * - DR-25
     - moderate
     - With the new flops off the chains and unknown at capture, scan can no longer detect irq stuck-at-1 nor the
       faults on the inputs that carry the old irq_enable and irq_status terms, which release 1.3's chains covered.
       The specification named only the faults seen through the new flops, and no list existed.
     - The specification gives the untested faults by class with counts, and the test program may hold hresetn
       low in the last shift cycle so that both flops load 0 through their synchronous reset, which makes the
       output stuck-at-0 faults and most of the irq path testable.
     - ``make eco_scan_faults`` (listing, both cases) and ``make eco_scan_faults-bad``.
   * - DR-26
     - moderate
     - The map step's checksum covered only the patch and the synthesis script, so a change of the mapping script
       left the stale connections in place. The route step's checksum left out the splice script and the layers.
     - Each step's checksum covers its scripts and a settings file of the make variables it takes (layers, spare
       kinds, libraries), written again only when they change.
     - The ECO's make steps; a changed mapping script ran the map again in the working build.
   * - DR-27
     - moderate
     - The ECO and the frozen table started from whatever the build's routed files held, so a later flow change
       would derive revision B on another base without notice.
     - The ECO checks release 1.3's final DEF, database and netlist against their SHA-256 sums before its first
       and its connection steps (``eco_rev_b_start``).
     - ``make eco_rev_b`` in run signoff-9.
   * - DR-28
     - minor
     - Four cut points rest on 89 to 113 patterns of 16,384 in which they differ from the rest, so a coincidental
       match would show only at sign-off's equivalence check, after routing.
     - None. Synthesis proves the mapping onto spare kinds equal to the patch, and sign-off's equiv check proves the
       routed netlist equal to the patched RTL's synthesis. The reviewer's own proof of the five cones agreed.
     - The equiv check of revision B in run signoff-9.
   * - DR-29
     - minor
     - The whole hclk leaf ``clknet_leaf_13_hclk`` is routed again to reach the two spare flops. On the layout of
       eco-2 it grows from 32.9 to 44.9 um of wire, the slew at its sinks from about 31 to 38.1 ps at SS, and its 23
       other sinks arrive 1.3 to 4.8 ps later at SS and 0.3 to 3.9 ps later at FF.
     - None needed. The leaf lies within DR-22's 20 um, and the new flops arrive within the hclk port registers'
       spread at every corner.
     - ``make eco_port_clocks`` in run signoff-9.
   * - DR-30
     - minor
     - The frozen table's exception ``spare_*_sdfh*`` matched all 178 spare flops, so a third flop wrongly clocked
       would pass.
     - The exception names the two flops that the ECO clocks.
     - The frozen check of revision B in run signoff-9.
   * - DR-31
     - minor
     - Revision B's database, read back from the spliced DEF, held no dont_touch mark (1,311 FFT read nets held in
       release 1.3), so a later ECO on it could buffer those nets.
     - The connection step writes the marks, and the database from the spliced DEF sets them again, apart from the
       spares that the ECO uses.
     - The ECO's last step's log (2,193 cells, 1,311 nets).
   * - DR-32
     - minor
     - The specification said an AOI22 or OAI22 becomes a NAND2 or NOR2 when only some inputs are reconnected, but
       reconnecting A1 and B1 alone gives a constant.
     - The text says which input or pair is reconnected, and which ties move for the substitutes that need it.
     - *Architecture*, section Spare cells; the tie rows of the spare map.
   * - DR-33
     - minor
     - The specification did not say what becomes of the old gates that drove the roots' inputs (six here).
     - They stay in place with their inputs joined and drive nothing, or only other such gates. The run record
       lists them.
     - Run signoff-9 record.
   * - DR-34
     - minor
     - The host map read as if IRQ_STATUS bit 1 followed the reset's level, and the reset table left bit 1 out.
     - The host map says the bit stays set until cleared, and the reset table gives bit 1 for a dsp reset alone and
       for both resets.
     - Testbench runs ``reset_status`` and ``reset_clear`` on revision B.
   * - DR-35
     - minor
     - A clean checkout of the trial's commit could not make revision B's copies, because the bench patch was not
       yet committed.
     - The patch and its make include are committed, and CI applies both patches to copies.
     - CI stage rev-b-patches.
   * - DR-36
     - minor
     - The held-via test matched only the kit's own via names (VIA56, VIA67), so a generated via on V5 or V6 would
       not mark its net as held.
     - The DEF's own via definitions are read, and a via is held by its name or by the layers it names.
     - ``make eco_rev_b`` (6,494 held nets, as before) and the mask list (V5 and V6 unchanged).
   * - DR-37
     - moderate
     - Five spare outputs read above the 100 ps transition at SS that the spare pitch is derived for (up to 109.3 ps
       at ``spare_43_inv_0``), on nets that cross the 27 um between groups 43 and 57 with slow inputs (136 ps on the
       tap ``net1034``). The new-path report showed only the slowest pin of all, on a tap net, and hid them.
     - The report lists every spare output above 100 ps at SS. The 100 ps aim is a tenth of dsp_clk's period, and
       these paths are on hclk, whose tenth is 400 ps, with over 600 ps of setup slack, so the layout stays as it
       is. A map that counts crossings between groups is left for a later ECO.
     - ``make eco_new_paths`` in run signoff-9.
   * - DR-38
     - moderate
     - The tap nets are routed again whole, so timing outside the ECO moves: the block's worst setup at SS in the
       flow's own timing falls from +34.3 to +33.2 ps (``u_bin_select.sel_bank[2]``, coupled to the rerouted
       ``net5528``), tap drivers' transitions rise (``net8369`` 40 to 128 ps, ``net9416`` 43 to 119 ps at SS),
       and no own report compares the revisions.
     - None in this revision. Every target holds (setup at least +15 ps at SS, hold at least +5 ps at FF) and
       sign-off's slack and electrical checks pass. The run record gives both revisions' worst paths.
     - The flow's own timing of both revisions and sign-off's slack check of revision B in run signoff-9.
   * - DR-39
     - minor
     - DR-29 counted 22 other sinks on the leaf and the specification's trial figures (1.4 ps of skew, 2.9 ps of
       slew) described a branch added to the leaf, not the whole leaf routed again.
     - DR-29 and the run record give eco-2's figures for the whole leaf.
     - Run signoff-9 record.
   * - DR-40
     - minor
     - ``make eco_port_clocks`` counted the new flops among hclk's port registers and then compared them with a
       spread that they widened: at FF the widest was one of the new flops itself.
     - The new flops are left out of the port groups and measured from the mean of all hclk registers against
       sign-off's hclk port-register figures of release 1.3 (7.0, 7.0 and 6.9 ps). From the port registers' own
       mean they lie 4.4 ps away at FF, where the others reach 4.2 ps, and the report gives both.
     - ``make eco_port_clocks`` and ``make eco_port_clocks-bad`` on the build of run signoff-9.
   * - DR-41
     - minor
     - The kit's DRC deck on clips around the ECO finds one more marker of rule M4.S.5 (a 1 nm parallel run between
       ``u_ahb_slave._1612_`` and a gated dsp_clk leaf) and one moved onto ``clknet_leaf_13_hclk``.
     - None. M4.S.5 is among the rules that stock blocks break too, which sign-off's DRC check does not judge.
     - Sign-off's drc check of revision B in run signoff-9.
   * - DR-42
     - minor
     - The ECO record wrote "antenna violations 0", but the reduced stack and the cells carry no antenna rule, so
       the check judges nothing.
     - The records say that the kit has no antenna rules and that sign-off reports the antenna check as not
       applicable, for both revisions.
     - Run records eco-1 and signoff-9.
   * - DR-43
     - minor
     - The ECO picture was framed on the ECO's cells, so the two longest tap nets left it towards their drivers
       (``net9416`` from the hwdata[1] port buffer at the die's edge).
     - The frame takes in every pin of the rerouted nets.
     - ``make eco_image``; the picture in run signoff-9's record.
