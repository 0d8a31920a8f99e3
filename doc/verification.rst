Verification
============

The design is verified against the bit-exact reference model (``model/chnl_model.py``), which computes the function of
*Function and numeric formats* in Python integers and is itself checked against a double-precision channelizer by
``make model-check``. Its worst error there is 0.77 output LSB against a bound of 2.16 LSB derived from the rounding
steps. ``model/gen_cases.py`` writes the stimulus and the expected outputs of each testbench run to ``tests/cases/``.

Testbench
---------

The top-level testbench (``tb/colobus_chnl_tb.sv``) was written from the specification, not from the RTL. It loads the
coefficients and the channel table through the host map, drives the samples with their gaps, compares every channel
output with the model in order and checks that ch_i, ch_q and ch_num are zero while ch_valid is low. Each run ends on
BENCH PASS or BENCH FAIL and has a watchdog.

===========  ====================================================================================
Run          What it covers
===========  ====================================================================================
workload     full input rate, all 256 channels, TAPS as built, every output, the frame, latency and
             rate figures (DR-9), FRAME_COUNT
dsp_reset    dsp_rst_n in mid-traffic, ERROR on host accesses during it (DR-5), the first sample at
             edge E3 after it, the sweep of phase and history, outputs before and after (DR-3)
host_reset   hresetn during a pending channel-table write (DR-6), a write and read-back in the first
             hclk cycle after it (DR-4), outputs unaffected, and a lane-7 write after hresetn that
             commits the lanes staged before it, because the staging register has no reset
table_idle   whole channel table loaded and read back with rx_valid low (DR-2)
inflight     channels disabled while the Farrow holds them (DR-2)
coef         coefficient load, read-back, rewrites during a WOLA window, then a dsp reset and the
             fold_rounding case with its own coefficients and channel table, every output compared
early        early frames, EARLY_COUNT, FRAME_COUNT, IRQ_STATUS, irq and its enable
edges        bins 0 and 779, steps 1.0, 255.99998 and below 1.0, -131,072 through a negating phase
             correction (DR-8)
power_up     random SRAM start state (``+sram_random``) and both resets, as at power-up, then
             full-rate frames with no output while the whole table reads disabled. Three channels
             loaded in mid-stream give outputs of those channel numbers alone. A dsp reset alone
             and then hresetn alone keep their configuration, with every output after the dsp reset
             compared (DR-11)
reset_edge   hresetn at the edge where a channel-table or coefficient commit raises its request, or
             one edge later, with the late request flip-flop emulated by forcing it high for one more
             hclk period. The word read back is the old or the new one, never a mix (DR-12)
sweep_race   a dsp reset for each hclk offset from H3 to past the end of the sweep, and a commit of a
             whole entry (phase and history included) at that offset to the channel the sweep is
             about to reach, read back after the sweep (DR-14)
sel_overlap  full input rate with all 256 channels, bins of channels 128 to 255 in FFT banks 0 and 1
             and the rest in every bank, every output compared, and the count of selection reads in
             the cycle after a radix-4 write (``FIGURE sel_r4_pairs``), which must not be zero in the
             probe build (DR-15)
hready_low   another slave on the bus whose wait states hold hready low for 1 to 7 cycles (mostly 1,
             2, 3 and 7) while this slave's address phase is on the bus: reads and writes of ID,
             IRQ_ENABLE, IRQ_STATUS, FRAME_COUNT, EARLY_COUNT and an unmapped register, lane writes,
             commits and lane reads of both windows. Each transfer's response and read data are
             checked as it completes, every written word and register is read back exactly, and the
             sentinel words beside them and the decoy targets below keep their contents. Commits are
             also issued while hready is low, after selected IDLE writes to a sentinel word in the
             first waited cycles (IDLE to NONSEQ, as AHB-Lite allows). During a dsp reset, accesses
             held behind the wait states get one two-cycle ERROR each and have no effect (the lanes
             staged before the reset are committed after it), and a write on the bus in the first
             ERROR cycle, which the master cancels, is not taken. Checks that ID, IRQ_ENABLE,
             IRQ_STATUS and lanes 0 to 6 answer with no wait state and dsp-side accesses with at
             least one, and that hreadyout is high, hresp low and hrdata zero whenever the data
             phase is not this slave's. Counts what was held (``FIGURE hl_held_*``) and fails if a
             window, a direction, one cycle or several cycles of hready low went untested
===========  ====================================================================================

Sign-off runs the testbench with the run list of ``design.json``, on the RTL and again on the synthesized and the final
netlists. These netlists are flat, so the testbench it builds must not refer to any signal inside the design. The two
probes that do are compiled only with the ``BENCH_PROBES`` define, which ``make bench`` and ``make bench-4state`` set:

- ``reset_edge`` forces the request flip-flop of the host interface. It is left out of ``design.json`` and runs only in
  the probe build. Without the define it ends on BENCH FAIL, because its check cannot be made.
- ``sel_overlap`` takes the FFT memory's selection-read and radix-4 write strobes for its pair count. Sign-off runs it
  as well, and there it compares the outputs alone.

Sign-off therefore runs twelve of the thirteen runs, all except ``reset_edge``.

The FFT memory asserts in every run that no bank is asked for two accesses in one cycle (DR-1). The schedule behind it
is checked by ``model/fft_schedule.py``, a cycle model of both passes that fails at a write-back latency of 27.

The thirteen runs of ``make bench`` take about 3 s of Verilator together (3.16 s in the last run, ``coef`` 0.56 s and
``hready_low`` 0.05 s). All thirteen also pass in the four-state simulator (``make bench-4state``, on the testbench of
commit 612011f). The SRAM models take an optional random start state (``+sram_random=SEED``), which only ``power_up``
uses. Its seed is given with the run's arguments in ``design.json``.

Revision B
----------

Revision B's bench is revision A's with a patch (``eco/rev_b/bench.patch``) that make applies, with the RTL's, to
copies under ``build/rev_b/``. The locked files of the project stay as they are. The patch changes only the
expectations that revision B changes, keeps every run of revision A, and adds six directed runs. They were written
from *Interface*, section Revisions, by an engineer who did not write the RTL patch.

=====================================================  ===========  ======================================
Expectation                                            Revision A   Revision B
=====================================================  ===========  ======================================
ID bits 7:0, at start-up in every run, in table_idle   0x01         0x02
and during the dsp reset in dsp_reset
IRQ_STATUS in workload with no early frame, and in     0            0x2, bit 1 set from power-up
early before traffic
IRQ_STATUS in early after an early frame, with the     0x1          0x3
interrupt disabled, and after writing 0
IRQ_STATUS in early after writing 1                    0            0x2, a write to bit 0 leaves bit 1
=====================================================  ===========  ======================================

==============  ==========================================================================================
Run             What it covers
==============  ==========================================================================================
reset_status    bit 1 at power-up, after a dsp reset alone (12 ns and longer), after hresetn alone (both
                new bits clear) and after both resets, with hresetn ending before, after and during the dsp
                reset
reset_clear     clears while the reset is seen leave the bit set; at the release, a clear ending at H2
                leaves it set and one ending at H3 clears it, at three offsets; a clear long after
reset_timing    reads at H1 to H4 after dsp_rst_n falls return 0, 0, 1, 1, and irq rises after H3
irq_enables     irq for IRQ_ENABLE 1, 2, 3 and 0 with each bit pending alone and both, clears in both
                orders, a dsp reset keeps bit 0
irq_readback    both registers return bits 1:0 with bits 31:2 zero for eight patterns, in the cycle after
                the write and later, at every byte address and size
id_revision     ID bits 7:0 read 0x02 at every byte address and size, after power-up, after hresetn and
                during a dsp reset
==============  ==========================================================================================

``make rev_b_bench`` runs all 19 runs on revision B's RTL, and CI runs it beside revision A's bench. The bench takes
twelve runs at most, so revision B's sign-off configuration keeps revision A's twelve as its bench and takes the six
directed runs as an extra bench, which counts for coverage and mutants but not at a release. Coverage of revision B's
RTL is 98.3% of lines and 97.7% of branches, and the mutants reach 27 of 30 and 19 of 20 in control logic, as revision
A's. None of the 50 drawn mutants lands in the new logic, so 17 mutants of the new logic were also made by hand (set
and clear swapped, read-backs a cycle late, irq without bit 1, bit 1 without its reset, the set an edge early, and
others) and run once in the four-state simulator with scripts that the project does not keep: the six runs catch
the 16 that change an output, and revision A's runs alone miss six of them.

Coverage and mutants
--------------------

Over all runs the RTL's lines are 98.3% covered and its branches 97.6%. What is left is unreachable at TAPS 3:

- the saturation of the fold and of the radix-4 stage, since a fold output is at most 98,304 at TAPS 3,
- the second entry of the delay line's write queue, which only TAPS 5 fills,
- constants of the FFT coefficient tables that the fixed schedule never selects,
- the default state of the host interface's state machine.

Sign-off draws 50 mutants. The last run (``--only lock,design,bench,coverage,mutants`` on commit 3b69771, with the
SRAMs' own clock gates) caught 27 of the 30 drawn over all modules and 19 of the 20 in control logic, against bars of
26 and 14. The SRAM gates moved the draw of four mutants onto their wrappers' pins and gates (a chip enable
inverted, a gated clock stuck at 1, a gate's clock inverted, a write data bit stuck at 0), and the bench caught all
four. The earlier survivor on the WOLA clock gate's test enable is no longer drawn. Before the SRAM gates, the draw
caught 26 and 19. One mutant of the FFT coefficient logic was proved to change
no output and one of the delay line's queue was set aside by rule, and both were redrawn. The ``coef`` run catches the
inverted low sum bit of the WOLA's last tap with the ``fold_rounding`` case (see *Rounding of the fold*). No legal input
reveals the survivors:

- ``pending_wait != 0`` stuck at 1 in frame_sched matters only when a WOLA start is blocked as the wait ends, which the
  schedule never allows (measured windows end 1,398 cycles after a frame, against 1,170 between processed frames plus
  the WOLA's 16-cycle delay),
- a queue entry of the delay line loaded while the queue's head is empty is dead until it is written again,
- the WOLA clock gate's test enable stuck at 1 keeps the WOLA clock running, which changes only power (drawn before
  the SRAM gates),
- an inversion of one Q bit of the Farrow's second history register, as the mutant tool builds it, also flips the
  register's hold path, so the bit reads right in every cycle that uses it,
- ``lead_count + 0`` in the WOLA adds coefficient reads at the end of a window that nothing uses.

A second draw (``--seed 2``) found that the reset sweep of the last channel entries went unchecked, and the dsp_reset
run now checks it. Its survivors at the time were a carry-save bit of the FFT adder trees that data reveals only about
once in 256 occurrences, a WOLA start seven cycles early (the specification bounds the latency but does not fix it), and
logic that the fixed schedule never exercises.

Rounding of the fold
--------------------

The fold rounds each sum with ``rnd(v, 11)``, and the WOLA's last tap computes only the sum bits that the fold keeps. An
error of one LSB in the sum therefore reaches the fold output only when it carries across bit 11, which random data does
in about one sum of 2,048. No other case carried such an error to an output, so an inverted low bit of the last tap's
adder survived the mutant check. The ``fold_rounding`` case, which the ``coef`` run loads after its own case, aims at
that step. Its taps are random over the full 16-bit range and its samples random at full scale, except that the
generator chooses the newest sample of each fold sum so that the sum lies one LSB below a rounding step, where it rounds
down, or exactly on it, where it rounds up.

============================  =========================================================================
Property                      fold_rounding
============================  =========================================================================
channels                      all 256, at step 1.0 with a fractional phase, random bins
processed frames              6 (5,265 samples at the full input rate), 1,536 outputs
sums one LSB below a step     2,766 of 9,360 (I and Q)
sums exactly on a step        3,495 of 9,360
sums not aimed                the 195 points of each later frame whose newest sample an earlier frame
                              chose, and about half of the points whose newest tap is a multiple of 4
============================  =========================================================================

A sum one LSB too high then rounds up at a point of the first kind, and one LSB too low rounds down at a point of the
second. The error still has to pass the FFT's roundings and the Farrow, so it changes few outputs. With the last tap's
bit 0 inverted in the I sum of its first multiplier (the mutant that this case answers), the ``coef`` run fails at
output 327 of the case, in its second processed frame.

Known gaps
----------

- ``hready_low`` drives hready low from one other slave's single transfers, 1 to 7 cycles at a time, with the datapath
  idle. It has no longer waits, no bursts (SEQ, BUSY), no hready low while the Farrow or WOLA window makes this
  slave's own accesses wait, and none around hresetn or in the hclk edges H1 to H3 after a dsp reset. AHB-Lite has one
  data phase at a time, so another slave cannot hold hready low while this slave is still inserting wait states; the
  run covers only the adjacent cases, this slave's waited transfer with the other slave's address phase behind it, then
  the other slave's wait states with this slave's next address phase behind them.
- A transfer taken twice with the same data leaves nothing to see at the pins (the same word or register written
  twice, the same word read twice). ``hready_low`` sees a repeat only when it carries other data (the other slave's
  write data, which is junk) or shows as hreadyout, hresp or hrdata outside this slave's data phase. IRQ_STATUS is
  never set in the run, so a repeated or junk write-one-to-clear to it would not show.
- The check that hreadyout is high outside this slave's data phases is read from *Interface* (hreadyout is the slave's
  ready and goes low while an access waits), not stated there; AHB-Lite lets the multiplexor ignore a slave's
  HREADYOUT outside its data phase. ``+hl_no_idle_checks`` leaves out this check and the one on hresp.
  A scratch copy of the RTL whose slave takes the address phase regardless of hready fails the run with it
  (hreadyout low in the other slave's data phase) and without it (an ERROR response without its first cycle). With
  further checks left out in a scratch copy of the testbench, the words read back carry the other slave's data.
- The FFT adder-tree mutant above needs a long full-scale case that the testbench does not have.
- ``fold_rounding`` aims only the newest sample of each fold sum, so 195 of the 780 points of each later frame, and
  about half of those whose newest tap is a multiple of 4, are not at a rounding step. An error that moves a fold output
  by one LSB reaches a channel output only through the FFT's and the Farrow's roundings, and the case has six processed
  frames, so an error confined to a few points could still pass. The ``coef`` run has not been run in the four-state
  simulator with this case.
- The channel that ``sweep_race`` writes at each offset, 12 to 14 channels ahead of the sweep, was chosen from the
  RTL's sweep timing, because the specification does not give how long a request takes to cross to dsp_clk.
- In ``power_up`` the checks after the channels are loaded were never seen to fail, because the design before the fix
  fails the run earlier.
- The four-state reset check keeps its watchdog margin although the host now writes 64 words, so a slow but working
  bus could fail it.
- The gate-level runs of sign-off and the four-state reset check start from random or unknown states. The RTL runs of
  the testbench start from zero, except for the SRAM contents in ``power_up``.

Own checks
----------

Short scripts check what sign-off does not measure. Each fails on its own bad input under ``tests/cases/``.

===================  =====================================================================
Script               Target
===================  =====================================================================
slvt_share           SLVT cells at most 35% of all cells
strap_share          power straps on at most 25% of the tracks of each layer from M3 to M7
stack_shapes         no shape on M8, M9, V7 or V8 in the GDS and the abstract
l_utilization        utilization of the L and the placed cell count against the plan
fft_read_rule        every FFT bank output reaches a register through the 8:1 selection
scan-shift           a pattern flushed through every chain in shift mode on the netlist
xcheck               no control output unknown after reset, in the four-state simulator
check_floorplan      outline, utilization, keep-outs, pin sides, macros, chains, spare groups, layers
output_hold          hold at every output at least +5 ps at FF in both modes, in own timing
tree_report          clock-pin slew at the registers and the SRAMs at most 60 ps at TT
eco_masks_check      revision B: no base layer, cell instance, V5, M6, V6 or M7 shape differs
                     from revision A's GDS
spare_cells          the spares that an ECO uses, and those left by kind
eco_port_clocks      revision B: the new flops within hclk's port registers' widest distance
                     from their mean, at SS, TT and FF
eco_new_paths        revision B: the worst setup and hold through the ECO's cells, in each mode
                     at SS and FF, and the slowest transition on the nets routed again
eco_scan_faults      revision B: the stuck-at faults on the ECO's cells that scan leaves untested
===================  =====================================================================

The ECO's checks have bad inputs of their own: ``make eco_masks-bad`` (a missing, cut, empty and shapeless GDS,
one M6 shape added, two cells moved), ``make spare_cells-bad`` (hand-made DEFs), ``make eco_scan_faults-bad``,
``make eco_scan_shift-bad`` (a chained flop named as off the chains) and ``make rev_b_patch-bad`` (an RTL patch whose
context no longer matches).

``output_hold`` and ``tree_report`` read the routed layout, so their bad inputs are a tighter limit on the same
reports rather than a file under ``tests/cases/``: ``make output_hold-bad`` and ``make tree_report-bad`` pass only
when the check misses. Both were run on the layout of route-8.
